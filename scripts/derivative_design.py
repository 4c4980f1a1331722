#!/usr/bin/env python3
import argparse
import json
from pathlib import PurePosixPath


def moved(path, folder, into):
    if PurePosixPath(path).parent == PurePosixPath(folder):
        return str(PurePosixPath(into) / PurePosixPath(path).name)
    return path


def main():
    parser = argparse.ArgumentParser(description="Design description of a derivative built from copies of the RTL and bench.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", required=True, help="folder of the copied RTL")
    parser.add_argument("--tb", required=True, help="folder of the copied bench")
    parser.add_argument("--cases", help="folder of the cases that every bench run reads")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, "rtl", args.rtl) for path in design["files"]]
    design["bench"]["files"] = [moved(path, "tb", args.tb) for path in design["bench"]["files"]]
    if args.cases:
        design["bench"]["plusargs"] = [f"{run} +cases={args.cases}" for run in design["bench"]["plusargs"]]
        design["bench"]["data"] = [args.cases]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
