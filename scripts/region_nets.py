"""Signals between the top region's units and its SRAMs, counted from a level's database.

    openroad -exit -no_init -python scripts/region_nets.py LEVEL_DIR STAGE

Registers and SRAMs are grouped by the RTL instance that holds them: the labeler (u_core.u_labeler,
its SRAMs apart), the pipeline (the rest of u_core), the APB side (u_apb, u_core_port, resets and
synchronizers at the top) and the partitions. A signal is a register output, an SRAM output or an
input port. It crosses from one group to another where it reaches, through combinational cells, a
register input, an SRAM input or an output port of the other group. Each signal counts once for
each group that it reaches. Scan paths are left out: a chain's order follows placement, not the
data flow.
"""
import sys
from collections import defaultdict

import odb

sys.setrecursionlimit(100000)

SRAM_NAMES = {
    "u_core.u_labeler.u_vote_ram.u_macro": "votes",
    "u_core.u_labeler.u_descriptor_ram.u_macro": "descriptors",
    "u_core.u_labeler.u_label_ram.u_macro": "labels",
    "u_core.u_pixel_buffer.u_macro": "pixel buffer",
    "u_core.u_classify.u_class_table.u_macro": "class table",
}


def group_of(inst):
    name = inst.getName()
    if name in SRAM_NAMES:
        return SRAM_NAMES[name]
    if name.startswith("u_part"):
        return "partitions"
    if name.startswith("u_core.u_labeler."):
        return "labeler"
    if name.startswith("u_core."):
        return "pipeline"
    return "APB side"


def main():
    level_dir, stage = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    db = odb.read_db(db, f"{level_dir}/{stage}.odb")
    block = db.getChip().getBlock()

    # Start points feeding each net, memoized; a start point is (group, name).
    memo = {}

    def sources(net):
        key = net.getId()
        if key in memo:
            return memo[key]
        memo[key] = frozenset()
        found = set()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                found.add(("ports", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or master.isSequential():
                found.add((group_of(inst), f"{inst.getName()}/{iterm.getMTerm().getName()}"))
                continue
            for pin in inst.getITerms():
                if pin.isInputSignal() and pin.getNet() is not None:
                    found |= sources(pin.getNet())
        memo[key] = frozenset(found)
        return memo[key]

    crossings = defaultdict(set)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not (master.isBlock() or master.isSequential()):
            continue
        target = group_of(inst)
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            if iterm.getNet().getSigType() in ("CLOCK", "POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            if pin in ("SCD", "SCE", "CLK", "RESET_B") or "BIST" in pin:
                continue
            for group, name in sources(iterm.getNet()):
                if group != target:
                    crossings[(group, target)].add(name)
    for bterm in block.getBTerms():
        if bterm.getIoType() != "OUTPUT" or bterm.getNet() is None or bterm.getName().startswith("scan_"):
            continue
        for group, name in sources(bterm.getNet()):
            if group != "ports":
                crossings[(group, "ports")].add(name)

    print(f"REGION NETS {block.getName()} {stage}: signals from one group that reach another")
    for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
        if inst.getName() not in SRAM_NAMES:
            continue
        inputs = outputs = 0
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if net is None or net.getSigType() in ("POWER", "GROUND") or "BIST" in pin or "DLY" in pin:
                continue
            if iterm.isInputSignal():
                drivers = [i for i in net.getITerms() if i.isOutputSignal()]
                if drivers and drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
                    continue
                inputs += 1
            elif iterm.isOutputSignal():
                outputs += 1
        print(f"SRAM {SRAM_NAMES[inst.getName()]}: {inputs} input pins on logic nets, {outputs} outputs used")
    for (source, target), names in sorted(crossings.items()):
        print(f"SIGNALS {source} -> {target}: {len(names)}")


main()
