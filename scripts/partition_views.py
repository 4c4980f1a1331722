#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
# Inputs that must carry a setup and a hold check against clk, by group; test_mode is held by case analysis.
CHECKED = {"data": ("bc_data", "bc_valid", "bc_first", "cfg_op", "cfg_sel", "rst_n"),
           "scan_in": ("scan_in",), "scan_en": ("scan_en",)}
# As flow/top/clock.tcl reads the slow view.
TOP_READS = r'%s;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)'


def fail(message):
    sys.exit(f"PARTITION VIEWS FAIL {message}")


def tables(text):
    """{(pin, timing_type, table): first value}, and the first index of each output table."""
    found, index = {}, {}
    pin = kind = table = None
    for line in text.splitlines():
        if m := re.search(r'\bpin\("([^"]+)"\)', line):
            pin, kind = m[1], None
        elif re.search(r'\btiming\(\s*\)', line):
            kind = None
        elif m := re.search(r'timing_type\s*:\s*(\w+)', line):
            kind = m[1]
        elif m := re.search(r'\b(cell_rise|cell_fall|rise_constraint|fall_constraint|\w+_transition)\(', line):
            table = m[1]
        elif m := re.search(r'index_1\(\s*"\s*([-0-9.eE+]+)', line):
            index[pin] = float(m[1])
        elif m := re.search(r'values\(\s*"\s*([-0-9.eE+]+)', line):
            if pin is None or kind is None:
                fail(f"values outside a pin's timing group: {line.strip()}")
            found[(pin, kind, table)] = float(m[1])
    return found, index


def span(values):
    return f"{min(values):.3f} to {max(values):.3f} ns"


def view(folder, level, corner):
    path = Path(folder) / f"{level}_{corner}.lib"
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path}: missing or empty")
    text = path.read_text()
    found, index = tables(text)
    name = f"VIEW {corner}"
    print(f"{name} file {path}")

    tree = {}
    for side in ("min", "max"):
        for edge in ("rise", "fall"):
            key = ("clk", f"{side}_clock_tree_path", f"cell_{edge}")
            if key not in found:
                fail(f"{name}: no {side}_clock_tree_path cell_{edge} on clk")
            tree[side, edge] = found[key]
        m = re.search(TOP_READS % f"{side}_clock_tree_path", text)
        if not m or float(m[1]) != tree[side, "rise"]:
            fail(f"{name}: the regexp of flow/top/clock.tcl does not read {side}_clock_tree_path")
    print(f"{name} clock tree path on clk: min {tree['min', 'rise']:.3f} rise, {tree['min', 'fall']:.3f} fall;"
          f" max {tree['max', 'rise']:.3f} rise, {tree['max', 'fall']:.3f} fall ns")

    outputs = sorted({pin for pin, kind, _ in found if pin.startswith("rpt_data[") and kind == "rising_edge"})
    if not outputs:
        fail(f"{name}: no rpt_data clock-to-output")
    loads = sorted({index.get(pin) for pin in outputs}, key=lambda load: -1 if load is None else load)
    if None in loads:
        fail(f"{name}: an rpt_data table without index_1")
    rise = [found.get((pin, "rising_edge", "cell_rise")) for pin in outputs]
    fall = [found.get((pin, "rising_edge", "cell_fall")) for pin in outputs]
    if None in rise or None in fall:
        fail(f"{name}: an rpt_data pin without cell_rise or cell_fall")
    print(f"{name} rpt_data clock-to-output, {len(outputs)} pins at {'/'.join(f'{load:g}' for load in loads)} pF:"
          f" rise {span(rise)}, fall {span(fall)}")

    for check in ("setup", "hold"):
        for group, ports in CHECKED.items():
            every = []
            for port in ports:
                values = [value for (pin, kind, table), value in found.items()
                          if re.fullmatch(rf"{port}(\[\d+\])?", pin) and kind == f"{check}_rising"]
                if len(values) < 2:
                    fail(f"{name}: no {check} rise and fall constraint on {port}")
                every += values
            print(f"{name} {check} {group} ({', '.join(ports)}): {span(every)}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: partition_views.py LEVEL_DIR LEVEL")
    for corner in CORNERS:
        view(sys.argv[1], sys.argv[2], corner)
    print("PARTITION VIEWS PASS")
