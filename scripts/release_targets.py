"""Release targets of both levels that the sign-off command does not set as its own limits.

    python3 scripts/release_targets.py --report TOP_SIGNOFF_DIR/report.json --netlist TOP_FINAL_V \
        --partition-report PARTITION_SIGNOFF_DIR/report.json --partition-netlist PARTITION_FINAL_V

Reads the setup and hold slack from each level's sign-off report, and counts the cells of the
patch stage (patch_clock_N, patch_buffer_N and patch_hold_N) in each level's final netlist.
Targets (Tropea-SAM Release 1.4): at the top setup slack at least +0.20 ns in every mode and corner
and hold slack at the fast corner at least +0.030 ns in every mode; in the partition at least
+0.060 ns and +0.020 ns; no cell from the patch stage at either level.

Each target prints one line; a missing report, figure or netlist fails. Exits 1 when any fails.
"""
import argparse
import json
import re
import sys

TARGETS = {"top": (0.20, 0.030), "partition": (0.060, 0.020)}  # setup, fast-corner hold (ns)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--partition-netlist", required=True)
    args = parser.parse_args()
    failed = False

    def report(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed |= not ok

    for level, path in (("top", args.report), ("partition", args.partition_report)):
        try:
            with open(path) as handle:
                figures = json.load(handle)["figures"]
        except (OSError, ValueError, KeyError) as error:
            report(f"{level} sign-off report", False, f"cannot read figures from {path}: {error}")
            figures = {}
        setup = {k: v for k, v in figures.items() if re.fullmatch(r"setup_slack_(func|shift)_\w+_ns", k)}
        fast_hold = {k: v for k, v in figures.items() if re.fullmatch(r"hold_slack_(func|shift)_fast\w*_ns", k)}
        setup_target, hold_target = TARGETS[level]
        for name, found, target in (("setup slack", setup, setup_target),
                                    ("fast-corner hold slack", fast_hold, hold_target)):
            if not found:
                report(f"{level} {name}", False, "no figure by mode and corner in the report")
                continue
            worst = min(found, key=found.get)
            report(f"{level} {name}", found[worst] >= target,
                   f"worst {found[worst]:+.3f} ns ({worst}), target at least {target:+.3f} ns")

    for level, path in (("top", args.netlist), ("partition", args.partition_netlist)):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            report(f"{level} patch cells", False, f"cannot read {path}: {error}")
            continue
        if not re.search(r"^\s*module\s", text, re.M):
            report(f"{level} patch cells", False, f"{path} holds no module")
            continue
        names = sorted(set(re.findall(r"\bpatch_(?:clock|buffer|hold)_\d+\b", text)))
        report(f"{level} patch cells", not names,
               f"{len(names)} cells from the patch stage" + (f": {', '.join(names[:5])}" if names else ""))
    print(f"RELEASE TARGETS {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


main()
