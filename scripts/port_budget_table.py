#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile

PARTITION = "sam_partition"
PARTITION_MACROS = ("RM_IHPSG13_1P_256x48_c2_bm_bist",)


def read_budgets(netlist, sdc):
    """Port delays, period and uncertainty as the timer reads the partition's constraints in func."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    libraries = [os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    libraries += [os.path.join(sram, f"{macro}_slow_1p08V_125C.lib") for macro in PARTITION_MACROS]
    for path in libraries + [netlist, sdc]:
        if not os.path.exists(path):
            sys.exit(f"PORT_BUDGETS FAIL: missing {path}")

    with tempfile.TemporaryDirectory() as work:
        written = os.path.join(work, "budgets.sdc")
        script = os.path.join(work, "budgets.tcl")
        with open(script, "w") as handle:
            for library in libraries:
                handle.write(f"read_liberty {library}\n")
            handle.write(f"read_verilog {netlist}\nlink_design {PARTITION}\n")
            handle.write(f"set ::env(SIGNOFF_MODE) func\nread_sdc {sdc}\n")
            handle.write(f"write_sdc -digits 4 {written}\n")
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(written):
            sys.exit(f"PORT_BUDGETS FAIL: sta could not read {sdc}\n{run.stdout}{run.stderr}")
        with open(written) as handle:
            text = handle.read()

    period = float(re.search(r"create_clock -name clk -period (\S+)", text).group(1))
    setup = float(re.search(r"set_clock_uncertainty -setup (\S+) clk", text).group(1))
    hold = float(re.search(r"set_clock_uncertainty -hold (\S+) clk", text).group(1))
    budgets = {}
    pattern = re.compile(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\].*?"
                         r"-(min|max) .*\[get_ports \{(\S+)\}\]")
    for match in pattern.finditer(text):
        _, delay, side, port = match.groups()
        delay = float(delay)
        entry = budgets.setdefault(port, {})
        if side == "max":
            entry["max"] = max(entry.get("max", delay), delay)
        else:
            entry["min"] = min(entry.get("min", delay), delay)
    return period, setup, hold, budgets


def read_ports(path):
    if not os.path.exists(path):
        sys.exit(f"PORT_BUDGETS FAIL: missing {path} (run make flat-timing first)")
    with open(path) as handle:
        return {(row["instance"], row["port"]): row for row in csv.DictReader(handle, delimiter="\t")}


def read_sources(path):
    sources = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("read "):
                sources.append(re.sub(r" \(\d{4}-\d\d-\d\d \d\d:\d\d\)$", "", line[5:].strip()))
    return sources


def build_commit():
    """The checkout's commit, with the tracked files that differ from it."""
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    files = sorted(line[3:].strip() for line in changed if line.strip())
    return f"{commit}, with uncommitted changes to {', '.join(files)}" if files else commit


def port_key(port):
    match = re.match(r"(\w+)(?:\[(\d+)\])?$", port)
    return match.group(1), int(match.group(2) or 0)


def number(value):
    return f"{value:.3f}"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat-dir", default="build/flat")
    parser.add_argument("--netlist", default=f"build/{PARTITION}/final.v")
    parser.add_argument("--sdc", default=f"flow/sdc/{PARTITION}.sdc")
    parser.add_argument("--title", default="Port budgets before the rebudget")
    parser.add_argument("--output", default="runs/port_budgets.rst")
    parser.add_argument("--build", default="build", help="the build folder relative to the checkout, named in the record")
    parser.add_argument("--build-id", default="unnamed", help="the build's name in the run table, such as r31")
    parser.add_argument("--note", default="", help="a sentence on the databases, placed after the sources")
    args = parser.parse_args()

    period, setup, hold, budgets = read_budgets(args.netlist, args.sdc)
    slow = read_ports(os.path.join(args.flat_dir, "ports_slow.tsv"))
    fast = read_ports(os.path.join(args.flat_dir, "ports_fast.tsv"))
    if set(slow) != set(fast):
        sys.exit("PORT_BUDGETS FAIL: the slow and fast reports list different ports")
    sources = read_sources(os.path.join(args.flat_dir, "flat_slow.rpt"))
    sources += [source for source in read_sources(os.path.join(args.flat_dir, "flat_fast.rpt"))
                if source not in sources]

    # ARRIVALS AGAINST BUDGETS
    # An input's budget is the latest and earliest arrival that the top may deliver. An output's
    # arrival is the partition's own part, which ends where the top's budget begins.
    rows = []
    outside = []
    worst = {}
    instances = sorted({instance for instance, _ in slow})
    for key in sorted(slow, key=lambda item: (item[0], slow[item]["direction"], port_key(item[1]))):
        instance, port = key
        late_row, early_row = slow[key], fast[key]
        direction = late_row["direction"]
        kind = late_row["kind"]
        budget = budgets.get(port, {})
        cells = [instance, port, direction[:3]]
        if kind == "clock":
            late = float(late_row["arrival_max"])
            early = float(early_row["arrival_max"])
            cells += ["latency", number(late), "", number(early), ""]
        elif kind == "constant":
            cells += ["constant", "", "", "", ""]
        elif kind != "data" or "max" not in budget or "min" not in budget \
                or "-" in (late_row["arrival_max"], early_row["arrival_min"]):
            cells += ["none" if not budget else f"{budget.get('max', 0):.1f} / {budget.get('min', 0):.1f}",
                      kind, "", "", ""]
            outside.append(f"{instance}/{port}: {kind}, no budget or arrival to compare")
        else:
            late = float(late_row["arrival_max"]) - float(late_row["mean"])
            early = float(early_row["arrival_min"]) - float(early_row["mean"])
            if direction == "input":
                late_limit = budget["max"]
                early_limit = budget["min"]
            else:
                late_limit = period - setup - budget["max"]
                early_limit = hold - budget["min"]
            late_margin = late_limit - late
            early_margin = early - early_limit
            cells += [f"{budget['max']:.1f} / {budget['min']:.1f}", number(late), number(late_margin),
                      number(early), number(early_margin)]
            group = (instance, re.sub(r"\[\d+\]$", "", port))
            previous = worst.get(group, (late_margin, early_margin))
            worst[group] = (min(previous[0], late_margin), min(previous[1], early_margin))
            if late_margin < 0:
                outside.append(f"{instance}/{port}: late arrival {late:.3f} ns, {-late_margin:.3f} ns over")
            if early_margin < 0:
                outside.append(f"{instance}/{port}: early arrival {early:.3f} ns, {-early_margin:.3f} ns under")
        rows.append(cells)

    means = []
    for instance in instances:
        first = next(port for owner, port in slow if owner == instance)
        means.append([instance, number(float(slow[(instance, first)]["mean"])),
                      number(float(fast[(instance, first)]["mean"]))])

    # DOCUMENT
    lines = [
        ".. Generated by scripts/port_budget_table.py (make port-budgets). Do not edit.",
        "",
        args.title,
        "=" * len(args.title),
        "",
        "Every port of the four ``sam_partition`` instances is measured in the flat layout of both",
        "levels, in the ``func`` mode, and held to the partition's own constraint set. This file is",
        "generated by ``scripts/port_budget_table.py`` from the flat timing sessions of",
        f"``scripts/flat_timing.tcl``, one for each corner, of build {args.build_id} (folder ``{args.build}``",
        f"of the checkout) at commit {build_commit()}. The sessions read:",
        "",
    ]
    lines += [f"- ``{source}``" for source in sources]
    if args.note:
        lines += ["", args.note]
    lines += [
        "",
        "Arrivals count from the mean clock arrival at the instance's own registers, as the budgets",
        "do. The late arrival is taken at the slow corner and the early one at the fast corner.",
        "A hierarchical pin has no timing point, so each port is measured at the nearest cell pin on",
        "the partition's side: the port buffer for an input and the output buffer for an output.",
        "",
        "An input's budget is the latest (max) and earliest (min) arrival that the top may deliver.",
        "An output's arrival is the partition's own part. It may be at most the period less the setup",
        f"uncertainty and the max budget ({number(period)} - {number(setup)} - max), and at least the hold",
        f"uncertainty less the min budget ({number(hold)} - min).",
        "A negative margin puts the port outside its budget. The clock rows give the latency at the",
        "first clock buffer inside the instance, against the 1.0 ns that the constraints assume at",
        "the port, and the scan controls are held by case analysis in this mode.",
        "",
        "Mean clock arrival at the registers",
        "-----------------------------------",
        "",
        simple_table(["instance", "slow (ns)", "fast (ns)"], means),
        "",
        "Worst margin by port group",
        "--------------------------",
        "",
        simple_table(["instance", "ports", "late margin (ns)", "early margin (ns)"],
                     [[instance, port, number(late), number(early)]
                      for (instance, port), (late, early) in sorted(worst.items())]),
        "",
        "Every port",
        "----------",
        "",
        simple_table(["instance", "port", "dir", "budget max / min (ns)", "late (ns)", "margin (ns)",
                      "early (ns)", "margin (ns)"], rows),
        "",
        "Result",
        "------",
        "",
    ]
    if outside:
        lines.append(f"{len(outside)} port checks are outside their budgets:")
        lines.append("")
        lines += [f"- {entry}" for entry in outside]
    else:
        lines.append(f"All {len(rows)} ports are within their budgets.")
    lines.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    status = "FAIL" if outside else "PASS"
    print(f"PORT_BUDGETS {status}: {len(rows)} ports, {len(outside)} outside their budgets, {args.output}")
    for entry in outside:
        print(f"  {entry}")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
