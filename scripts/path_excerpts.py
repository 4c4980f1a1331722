"""Short excerpts of a level's worst setup and hold paths from its sign-off timing reports.

    python3 scripts/path_excerpts.py SIGNOFF_DIR MODE > excerpt.rst

For each corner of the mode, the path with the least slack in setup.rpt and in hold.rpt, with its
start and end points, its path group, the clock arrival at both ends and the cells of its data
path (from the launching clock pin or input port to the endpoint) whose delay is 0.15 ns or more. A report that is missing, or holds no path with a slack,
fails the script.
"""
import os
import re
import sys

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if block.startswith("Startpoint: ") and slack:
            yield float(slack.group(1)), block


ROW = re.compile(r"^\s+(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+) ([\^v]) (\S+) \((\S+)\)", re.M)


def excerpt(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (\S+)", block, re.M).group(1)
    arrival, required = block.split("data arrival time", 1)

    # The data path begins at the launching register's clock pin, or at the input port, and ends at
    # the endpoint. The rows above it are the launch clock's path.
    rows = ROW.findall(arrival)
    first = next((index for index, row in enumerate(rows) if row[3] == start or row[3].startswith(start + "/")), None)
    if first is None:
        sys.exit(f"path excerpts: no row of the start point {start} in its path")
    launch = rows[first][1] if rows[first][3] != start else None
    data = [(delay, pin, cell) for delay, time, edge, pin, cell in rows[first + 1 if launch else first:]
            if float(delay) >= 0.15]
    capture = [time for delay, time, edge, pin, cell in ROW.findall(required) if pin.startswith(end + "/")]

    lines = [f"   {start} -> {end} (group {group})"]
    clocks = ([f"at launch {launch} ns"] if launch else []) + ([f"at capture {capture[-1]} ns"] if capture else [])
    if clocks:
        lines.append(f"   clock {', '.join(clocks)}")
    for delay, pin, cell in data[:12]:
        lines.append(f"   {delay:>7} ns  {pin} ({cell})")
    if len(data) > 12:
        lines.append(f"   ... {len(data) - 12} more cells of 0.15 ns or more")
    return lines


def main():
    folder, mode = sys.argv[1], sys.argv[2]
    out = []
    for corner in CORNERS:
        for check in ("setup", "hold"):
            path = os.path.join(folder, "timing", mode, corner, f"{check}.rpt")
            try:
                with open(path) as handle:
                    found = list(paths(handle.read()))
            except OSError as error:
                sys.exit(f"path excerpts: cannot read {path}: {error}")
            if not found:
                sys.exit(f"path excerpts: no path with a slack in {path}")
            slack, block = min(found, key=lambda item: item[0])
            out.append(f"{check.capitalize()}, {corner}, {mode}: slack {slack:+.4f} ns")
            out.append("")
            out.append("::")
            out.append("")
            out.extend(excerpt(block))
            out.append("")
    print("\n".join(out))


main()
