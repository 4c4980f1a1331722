import argparse
import datetime
import os
import re
import subprocess
import sys

import klayout.db as db

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
MODE_MEANINGS = {
    "func": "with scan_en and test_mode at 0",
    "shift": "with scan_en and test_mode at 1",
    "flow": "the flow's own with test_mode at 0 and scan_en left free, which the top was built against",
}


# The SDC views are written from the routed layout with these corners' parasitics.
SDC_CORNERS = ("slow", "fast")


def expected_views(level, level_dir, blocks, timing_mode):
    database = os.path.join(level_dir, "final.odb")
    views = [
        dict(name=f"{level}.gds", kind="GDS", source=os.path.join(level_dir, "final.gds"), blocks=blocks),
        dict(name=f"{level}.lef", kind="LEF abstract", source=database),
        dict(name=f"{level}.v", kind="netlist", source=os.path.join(level_dir, "final.v")),
        dict(name=f"{level}_pwr.v", kind="netlist, power pins", source=database),
    ]
    for corner in CORNERS:
        views.append(dict(name=f"{level}_{corner}.lib", kind="Liberty", corner=corner, mode=timing_mode,
                          source=database, parasitics=os.path.join(level_dir, f"final_{corner}.spef")))
    for corner in CORNERS:
        views.append(dict(name=f"{level}_{corner}.spef", kind="SPEF", corner=corner,
                          source=os.path.join(level_dir, f"final_{corner}.spef")))
    for mode in MODES:
        views.append(dict(name=f"{level}_{mode}.sdc", kind="SDC", mode=mode, source=os.path.join(level_dir, "final.sdc"),
                          inputs=[database] + [os.path.join(level_dir, f"final_{corner}.spef") for corner in SDC_CORNERS]))
    for view in views:
        view["level"] = level
    return views


def read_head(path, size=None):
    with open(path, "rb") as handle:
        return handle.read(size).decode("utf-8", "replace")


# CONTENT
# Each view must hold what its format starts with or declares, so that a truncated or misnamed file fails.
def content_problem(path, view):
    level = view["level"]
    name = view["name"]
    if name.endswith(".lef"):
        text = read_head(path)
        if f"MACRO {level}\n" not in text or "END LIBRARY" not in text:
            return f"no complete MACRO {level}"
        if "USE POWER" not in text or "USE GROUND" not in text:
            return "no power or ground pin"
    elif name.endswith(".lib"):
        text = read_head(path)
        if not text.startswith(f"library ({level}_{view['corner']})") or f'cell ("{level}")' not in text:
            return f"no library {level}_{view['corner']} with cell {level}"
    elif name.endswith(".v"):
        text = read_head(path)
        if not re.search(rf"^module {level} \(", text, re.MULTILINE) or not text.rstrip().endswith("endmodule"):
            return f"no complete module {level}"
        if name.endswith("_pwr.v") and not re.search(r"^\s*inout VDD;", text, re.MULTILINE):
            return "no VDD port"
    elif name.endswith(".spef"):
        text = read_head(path, 4096)
        if not text.startswith("*SPEF") or f'*DESIGN "{level}"' not in text:
            return f"no SPEF header for {level}"
    elif name.endswith(".sdc"):
        text = read_head(path)
        case = "1" if view["mode"] == "shift" else "0"
        if f"current_design {level}\n" not in text or "create_clock" not in text:
            return f"no current_design {level} or no clock"
        if f"set_case_analysis {case} [get_ports {{scan_en}}]" not in text:
            return f"scan_en is not at {case} for {view['mode']}"
        if re.search(r"^\s*(source|set|proc)\s|/opt/signoff", text, re.MULTILINE):
            return "sources a file or runs Tcl"
        if "-reference_pin" not in text:
            return "no port delay with a reference pin"
    elif name.endswith(".gds"):
        return None
    return None


# GDS
# A block or macro is merged when its cell in the stream holds layout, and is only referenced when
# the cell is empty.
def gds_contents(path, view):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(view["level"])
    if top is None:
        return f"no top cell {view['level']}", None
    placements = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placements[name] = placements.get(name, 0) + instance.size()
    found = []
    for block in view["blocks"]:
        cell = layout.cell(block)
        if cell is None or block not in placements:
            return f"{block} is not placed", None
        state = "merged" if not cell.is_empty() else "referenced only, no layout"
        found.append((block, placements[block], state, len(list(cell.called_cells()))))
    return None, found


def git_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True)
    changed = [line for line in status.stdout.splitlines() if line.strip()]
    return commit, changed


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-dir", required=True)
    parser.add_argument("--partition-blocks", default="")
    parser.add_argument("--partition-timing-mode", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--top-blocks", default="")
    parser.add_argument("--top-timing-mode", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    views = expected_views(arguments.partition, arguments.partition_dir, arguments.partition_blocks.split(),
                           arguments.partition_timing_mode)
    views += expected_views(arguments.top, arguments.top_dir, arguments.top_blocks.split(), arguments.top_timing_mode)

    # CHECKS
    problems = []
    rows = []
    merges = {}
    for view in views:
        path = os.path.join(arguments.views, view["name"])
        sources = [view["source"]] + ([view["parasitics"]] if "parasitics" in view else []) + view.get("inputs", [])
        missing = [source for source in sources if not os.path.isfile(source)]
        if missing:
            problems.append(f"{view['name']}: source {', '.join(missing)} is missing")
            continue
        if not os.path.isfile(path):
            problems.append(f"{view['name']}: missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            problems.append(f"{view['name']}: empty")
            continue
        newest = max(os.path.getmtime(source) for source in sources)
        if os.path.getmtime(path) < newest:
            problems.append(f"{view['name']}: older than {view['source']}")
            continue
        problem = content_problem(path, view)
        if view["name"].endswith(".gds"):
            problem, merges[view["level"]] = gds_contents(path, view)
        if problem:
            problems.append(f"{view['name']}: {problem}")
            continue
        source = os.path.relpath(view["source"], arguments.build)
        rows.append([view["name"], view["kind"], view.get("corner", ""), view.get("mode", ""), source,
                     stamp(view["source"]), f"{size:,}"])

    for problem in problems:
        print(f"VIEWS ERROR {problem}")
    if problems:
        print(f"VIEWS FAIL: {len(problems)} of {len(views)} views missing, empty or unreadable; no manifest written")
        return 1

    # MANIFEST
    commit, changed = git_state()
    tree = f"with {len(changed)} changed tracked files" if changed else "clean"
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "Hand-off views",
        "==============",
        "",
        f"Generated by scripts/view_manifest.py at {now}, from the final stage of {arguments.build}.",
        "Do not edit it; run ``make views`` again instead.",
        "",
        f"The views were written from commit ``{commit}``,",
        f"working tree {tree}. The databases may come from an earlier commit, so the time of",
        "each source file is listed too.",
        "",
    ]
    lines += table(["View", "Kind", "Corner", "Mode", "Source", "Source time", "Bytes"], rows)

    lines += ["", "Layout", "------", ""]
    for level in (arguments.partition, arguments.top):
        for block, count, state, cells in merges[level]:
            lines.append(f"- ``{level}.gds``: {block}, {count} placement{'s' if count > 1 else ''}, {state} ({cells} cells below it).")
    lines += [
        "",
        "Timing",
        "------",
        "",
        "Every Liberty view was written by flow/views.tcl with write_timing_model, in an OpenROAD session",
        "of its own that loaded only that corner's libraries and parasitics, with the source latency of every",
        "clock set to 0.",
        "",
    ]
    for level, mode in ((arguments.partition, arguments.partition_timing_mode), (arguments.top, arguments.top_timing_mode)):
        meaning = MODE_MEANINGS.get(mode, "a mode the constraints do not name")
        lines.append(f"- {level}: mode ``{mode}``, {meaning}.")
    lines += [
        "",
        "Every SDC view is plain SDC, written by flow/view_sdc.tcl with write_sdc from the final database,",
        f"with the {' and '.join(SDC_CORNERS)} parasitics read before the level's SDC. The clocks are propagated,",
        "and every port delay refers to the register clock pin whose arrival is nearest the mean at both",
        "corners. A change of the clock tree therefore needs new SDC views. The reference pins are:",
        "",
    ]
    for level in (arguments.partition, arguments.top):
        for mode in MODES:
            with open(os.path.join(arguments.views, f"{level}_{mode}.sdc")) as handle:
                pairs = sorted(set(re.findall(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]",
                                              handle.read())))
            found = ", ".join(f"``{clock}`` at ``{pin}``" for clock, pin in pairs)
            lines.append(f"- ``{level}_{mode}.sdc``: {found}.")
    lines += [
        "",
        "Netlists",
        "--------",
        "",
        "The ``.v`` netlists are the final stage's and have no power pins. The ``_pwr.v`` netlists were",
        "written from the same database with write_verilog -include_pwr_gnd and connect VDD and VSS.",
        "",
    ]

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"VIEWS PASS: {len(rows)} views, manifest {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
