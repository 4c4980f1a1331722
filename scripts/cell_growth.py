"""Cell growth of a level from the synthesized netlist to the final database, by kind."""
import os
import re
import sys

import odb

KINDS = (
    "synthesis logic",
    "flops",
    "scan flops",
    "clock gates",
    "clock tree",
    "setup repair",
    "hold repair",
    "design repair",
    "port buffers",
    "tie cells",
    "antenna diodes",
    "fill",
    "decap",
    "tap",
    "other",
    "macros",
)
PHYSICAL = ("fill", "decap", "tap", "macros")

# INSTANCE NAMES OF THE FLOW
# The top's own trunk, branch, delay and split buffers come from its clock script, the rest from OpenROAD.
PREFIXES = (
    ("clock tree", r"clkbuf_|clkload\d+$|delaybuf_|clk_trunk_\d+$|clk_branch_|clk_delay_\d+$|clk_region_root$"
                   r"|clk_junction$|clk_feed_\d+$|clk_tap_\d+(_delay_\d+)?$|.*_split_\d+_buffer$"),
    ("hold repair", r"hold\d+$"),
    ("setup repair", r"(rebuffer|split|clone)\d+$"),
    ("design repair", r"(fanout|wire|load_slew|max_cap|max_length)\d+$"),
    ("port buffers", r"(input|output)\d+$"),
)
PREFIXES = tuple((kind, re.compile(pattern)) for kind, pattern in PREFIXES)

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE_LINE = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


def load(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no design in {path}")
    return database, chip.getBlock()


def read_netlist(path, module):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    instances = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            match = INSTANCE_LINE.match(line)
            if inside and match and match.group(1) not in VERILOG_KEYWORDS:
                instances.append((plain_name(match.group(2)), match.group(1)))
    if not instances:
        fail(f"no instances of module {module} in {path}")
    return instances


def stat_total(path, module):
    """The cell count, macros included, that Yosys gives for the module."""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    inside = False
    with open(path) as report:
        for line in report:
            if line.strip().startswith("==="):
                inside = line.strip() == f"=== {module} ==="
                continue
            match = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
            if inside and match:
                return int(match.group(1))
    fail(f"no cell total for {module} in {path}")


def classify(name, master, synthesized):
    cell = master.getName()
    if master.isBlock():
        return "macros"
    if master.getType() == "CORE_WELLTAP" or "tap" in cell:
        return "tap"
    if "decap" in cell:
        return "decap"
    if master.getType() == "CORE_SPACER" or cell.startswith("sg13g2_fill"):
        return "fill"
    if master.getType() == "CORE_ANTENNACELL" or "antenna" in cell:
        return "antenna diodes"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    if "gcp" in cell:
        return "clock gates"
    if master.isSequential():
        return "scan flops" if cell.startswith("sg13g2_sdf") else "flops"
    if name in synthesized:
        return "synthesis logic"
    for kind, pattern in PREFIXES:
        if pattern.match(name):
            return kind
    return "other"


def tally(block, pairs, synthesized):
    counts = {kind: 0 for kind in KINDS}
    areas = {kind: 0.0 for kind in KINDS}
    others = []
    for name, master in pairs:
        kind = classify(name, master, synthesized)
        counts[kind] += 1
        areas[kind] += microns(block, master.getWidth()) * microns(block, master.getHeight())
        if kind == "other":
            others.append((name, master.getName()))
    return counts, areas, others


def main():
    if len(sys.argv) != 2:
        fail("usage: openroad -exit -no_init -python scripts/cell_growth.py LEVEL_DIR")
    level_dir = sys.argv[1]
    if not os.path.isdir(level_dir):
        fail(f"cannot read {level_dir}")

    # FINAL DATABASE
    database, block = load(os.path.join(level_dir, "final.odb"))
    level = block.getName()
    final = [(plain_name(inst.getName()), inst.getMaster()) for inst in block.getInsts()]

    # SYNTHESIZED NETLIST
    # Masters are looked up in the final database's libraries, which hold every cell Yosys may map to.
    netlist = read_netlist(os.path.join(level_dir, "synth.v"), level)
    stat = stat_total(os.path.join(level_dir, "synth_stat.rpt"), level)
    if stat != len(netlist):
        fail(f"synth.v has {len(netlist)} instances, synth_stat.rpt counts {stat}")
    synthesis = []
    for name, cell in netlist:
        master = database.findMaster(cell)
        if master is None:
            fail(f"master {cell} of {name} is not in the libraries of final.odb")
        synthesis.append((name, master))
    synthesized = {name for name, _ in netlist}

    # TABLE
    before, before_area, _ = tally(block, synthesis, synthesized)
    after, after_area, others = tally(block, final, synthesized)
    print(f"level {level}")
    print(f"synth.v instances {len(netlist)} (synth_stat.rpt {stat}), "
          f"cells without macros {len(netlist) - before['macros']}")
    print(f"final.odb instances {len(final)}")
    print()
    header = ("kind", "synth", "synth um2", "final", "final um2", "added", "added um2")
    row = "{:<18} {:>7} {:>11} {:>7} {:>11} {:>7} {:>11}"
    print(row.format(*header))
    for kind in KINDS:
        print(row.format(kind, before[kind], f"{before_area[kind]:.0f}", after[kind], f"{after_area[kind]:.0f}",
                         f"{after[kind] - before[kind]:+d}", f"{after_area[kind] - before_area[kind]:+.0f}"))
    for label, kinds in (("cells", [k for k in KINDS if k not in PHYSICAL]), ("all instances", KINDS)):
        count = sum(before[k] for k in kinds)
        area = sum(before_area[k] for k in kinds)
        final_count = sum(after[k] for k in kinds)
        final_area = sum(after_area[k] for k in kinds)
        print(row.format(label, count, f"{area:.0f}", final_count, f"{final_area:.0f}",
                         f"{final_count - count:+d}", f"{final_area - area:+.0f}"))
    print("cells: every kind except fill, decap, tap and macros")

    # UNCLASSIFIED
    print()
    print(f"other {len(others)}")
    for name, cell in others[:20]:
        print(f"other {name} {cell}")


if __name__ == "__main__":
    main()
