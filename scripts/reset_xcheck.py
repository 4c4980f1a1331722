#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from scan_flush import ROOT, run, simulation_models

HARNESS = ROOT / "tests" / "xcheck" / "reset_xcheck_tb.sv"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the top in Icarus.")
    parser.add_argument("netlists", nargs="+", help="the top's netlist, then the partition's")
    parser.add_argument("--work", required=True, help="folder for generated files and logs")
    args = parser.parse_args()
    netlists = [str(Path(netlist).resolve()) for netlist in args.netlists]
    for netlist in netlists:
        if not Path(netlist).is_file():
            raise SystemExit(f"XCHECK FAIL: {netlist} is missing")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    files = simulation_models(netlists, work) + netlists + [str(HARNESS)]
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(work / "reset_xcheck.vvp")] + files,
        work / "compile.log")
    run(["vvp", "-n", str(work / "reset_xcheck.vvp")], work / "simulation.log")

    report = (work / "simulation.log").read_text()
    for line in report.splitlines():
        if line.startswith("XCHECK"):
            print(line)
    passed = "XCHECK PASS" in report and "FAIL" not in report
    print(f"RESET XCHECK {'PASS' if passed else 'FAIL'}: {' '.join(args.netlists)}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
