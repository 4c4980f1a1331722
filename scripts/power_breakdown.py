#!/usr/bin/env python3
import argparse
import json
import re
from collections import defaultdict

GROUPS = ("clock", "registers", "logic", "repair and ports", "macros", "other")


def group_of(kind):
    if kind.startswith("clock"):
        return "clock"
    if kind == "registers":
        return "registers"
    if kind == "logic":
        return "logic"
    if kind in ("design repair", "hold repair", "port buffers"):
        return "repair and ports"
    if kind in ("SRAMs", "partitions"):
        return "macros"
    return "other"


def read_build(spec):
    label, level, instances, units, report = spec.split(",")
    kinds = {}
    with open(units) as handle:
        next(handle)
        for line in handle:
            name, kind, detail = line.rstrip("\n").split("\t")
            kinds[name] = (kind, detail)
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    unknown = []
    with open(instances) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            if name not in kinds:
                unknown.append(name)
                continue
            kind, detail = kinds[name]
            if kind.startswith("clock") or kind == "clock gates":
                detail = ""
            if kind in ("design repair", "hold repair", "port buffers", "physical and tie cells", "spare cells"):
                detail = ""
            row = rows[(kind, detail)]
            row[0] += 1
            row[1] += float(internal) * 1e3
            row[2] += float(switching) * 1e3
            row[3] += float(leakage) * 1e3
    if unknown:
        raise SystemExit(f"{label}: {len(unknown)} instances of the power table have no kind, first {unknown[0]}")
    with open(report) as handle:
        figures = json.load(handle)["checks"]["power"]["figures"]
    return level, label, rows, {name: value["value"] for name, value in figures.items()}


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(level, builds):
    labels = [label for label, _, _ in builds]
    out = [level, "-" * len(level), ""]

    # Sign-off groups
    header = ["sign-off figure (mW)"] + labels
    names = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
             "internal_power_mw", "switching_power_mw", "leakage_power_mw")
    rows = [[name.replace("_mw", "")] + [f"{figures[name]:.2f}" for _, _, figures in builds] for name in names]
    out += ["The power check's own figures:", "", table(header, rows), ""]

    # Groups of our classification
    header = ["group"] + [f"{label} {part}" for label in labels for part in ("cells", "internal", "switching", "leakage", "total")]
    rows = []
    for group in GROUPS:
        row = [group]
        for _, data, _ in builds:
            members = [value for key, value in data.items() if group_of(key[0]) == group]
            cells = sum(value[0] for value in members)
            parts = [sum(value[i] for value in members) for i in (1, 2, 3)]
            parts = [0.0 if abs(part) < 5e-4 else part for part in parts]
            row += [cells] + [f"{part:.3f}" for part in parts] + [f"{sum(parts):.3f}"]
        rows.append(row)
    out += ["By group, in mW:", "", table(header, rows), ""]

    # Kinds and units
    keys = sorted({key for _, data, _ in builds for key in data}, key=order)
    header = ["kind", "unit or cell"] + [f"{label} {part}" for label in labels for part in ("cells", "mW")]
    rows = []
    for key in keys:
        row = [key[0], key[1] or "-"]
        for _, data, _ in builds:
            value = data.get(key, [0, 0.0, 0.0, 0.0])
            row += [value[0], f"{value[1] + value[2] + value[3]:.3f}"]
        rows.append(row)
    out += ["By kind and unit, in mW (internal, switching and leakage together):", "", table(header, rows), ""]
    return out


def order(key):
    kind, detail = key
    stage = re.search(r"stage (\d+)$", kind)
    return (GROUPS.index(group_of(kind)), re.sub(r"stage \d+$", "stage", kind), int(stage.group(1)) if stage else 0, detail)


def main():
    parser = argparse.ArgumentParser(description="Power by group, kind and unit from sign-off power tables.")
    parser.add_argument("--build", action="append", required=True,
                        help="LABEL,LEVEL,INSTANCES_TSV,UNITS_TSV,REPORT_JSON for each build and level, oldest first")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="how the inputs were made, for the file's first paragraph")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    levels = {}
    for spec in args.build:
        level, label, rows, figures = read_build(spec)
        levels.setdefault(level, []).append((label, rows, figures))
    out = [args.title, "=" * len(args.title), "", "Generated by scripts/power_breakdown.py. " + args.source, ""]
    for level, builds in levels.items():
        out += section(level, builds)

    with open(args.output, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
