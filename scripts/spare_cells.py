import os
import re
import sys
from collections import Counter, defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import clock_port  # noqa: E402

# TARGETS
SHARE = 0.01  # spare cells per synthesized cell
REACH = 250.0  # um, Manhattan, from every register to every cell of one cluster
PORT_CLEARANCE = 20.0  # um from a signal pin's shape of the level
MACRO_PIN_CLEARANCE = 15.0  # um from a macro's signal pin
MACRO_HALO = (5.0, 10.0)  # um, the floorplan's keep-out round every macro
TIE_DISTANCE = 50.0  # um from a spare to its own tie cell
CLUSTER_RADIUS = 60.0  # um from the cluster's median to each of its cells
MIX = {
    "sg13g2_sdfrbpq_1": 2,
    "sg13g2_inv_2": 2,
    "sg13g2_buf_2": 1,
    "sg13g2_buf_4": 1,
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_a21oi_1": 2,
    "sg13g2_o21ai_1": 2,
    "sg13g2_mux2_1": 2,
    "sg13g2_xor2_1": 1,
    "sg13g2_xnor2_1": 1,
    "sg13g2_dlygate4sd3_1": 2,
}
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
# The revision wrapper's VALUE parameter: the build's own RTL (REVISION_SOURCE, the derivative's copy
# under DERIVATIVE=128), unless a metal revision names its own.
REVISION_SOURCE = os.environ.get("REVISION_SOURCE", "rtl/sam_apb.sv")
REVISION_NEIGHBOUR = 20.0  # um from a revision tie cell to the logic that its bit feeds

results = []


def report(name, ok, detail):
    ok = bool(ok)
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(block, inst):
    box = inst.getBBox()
    return um(block, (box.xMin() + box.xMax()) / 2), um(block, (box.yMin() + box.yMax()) / 2)


def plain(name):
    return name.replace("\\", "")


def loads(net):
    if net is None:
        return []
    return [it for it in net.getITerms() if it.isInputSignal()] + list(net.getBTerms())


def tie_driven(net):
    if net is None:
        return False
    drivers = [it for it in net.getITerms() if it.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName() in TIES and not net.getBTerms()


def is_register(inst):
    master = inst.getMaster()
    return not master.isBlock() and re.match(r"sg13g2_\w*df", master.getName()) is not None


def clusters_of(block):
    """Spare cells by cluster, from names spare_CLUSTER_CELL_COPY; their tie cells end in _tie."""
    cells = "|".join(name[len("sg13g2_"):] for name in MIX)
    pattern = re.compile(rf"spare_(\w+)_({cells})_(\d+)$")
    found = defaultdict(list)
    for inst in block.getInsts():
        match = pattern.match(inst.getName())
        if match:
            found[match.group(1)].append(inst)
    return found


def is_used(inst):
    """A spare that a metal revision has connected: an input off its tie, or a loaded output."""
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getName() == "CLK":
            continue
        if iterm.isOutputSignal():
            if loads(iterm.getNet()):
                return True
        elif not tie_driven(iterm.getNet()):
            return True
    return False


def check_count(block, clusters, synthesized, used):
    count = sum(len(cells) for cells in clusters.values())
    left = count - len(used)
    needed = SHARE * synthesized
    report("count", left >= needed, f"{left} spare cells left of {count} in {len(clusters)} clusters, "
           f"{100 * left / synthesized:.2f}% of {synthesized} synthesized cells, target at least {100 * SHARE:.0f}%")
    for inst in used:
        print(f"USED {inst.getName()} {inst.getMaster().getName()}")


def check_mix(clusters):
    wrong = []
    for name, cells in sorted(clusters.items()):
        mix = Counter(inst.getMaster().getName() for inst in cells)
        if mix != Counter(MIX):
            wrong.append(f"{name} {dict(mix)}")
    report("mix", clusters and not wrong, f"{len(clusters) - len(wrong)} of {len(clusters)} clusters hold "
           f"{sum(MIX.values())} cells as planned" + (f", first miss {wrong[0]}" if wrong else ""))


def check_ties(block, clusters, used):
    problems = []
    for cells in clusters.values():
        for inst in cells:
            if inst in used:
                continue
            flop = inst.getMaster().isSequential()
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if iterm.isOutputSignal():
                    if loads(net):
                        problems.append(f"{inst.getName()}/{pin} drives {len(loads(net))} loads")
                elif flop and pin == "CLK":
                    if clock_port(net) not in ("clk", "pclk"):
                        problems.append(f"{inst.getName()}/CLK is not on a clock of the level")
                elif not tie_driven(net):
                    problems.append(f"{inst.getName()}/{pin} is not tied")
                elif len(loads(net)) > 4:
                    problems.append(f"{inst.getName()}/{pin} shares its tie with {len(loads(net)) - 1} pins")
            if not flop and not inst.isDoNotTouch():
                problems.append(f"{inst.getName()} is not dont_touch")
    if not clusters:
        problems.append("no spare cells")
    report("ties", not problems, f"{len(problems)} pins or cells off plan"
           + (f", first {problems[0]}" if problems else ", every input of the spares left tied or clocked, "
              "their outputs open, gates dont_touch"))


def keep_outs(block):
    """Macro bodies with their halos, and the channels of the partition array."""
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((inst.getName(), um(block, box.xMin()) - MACRO_HALO[0], um(block, box.yMin()) - MACRO_HALO[1],
                          um(block, box.xMax()) + MACRO_HALO[0], um(block, box.yMax()) + MACRO_HALO[1]))
    parts = [i.getBBox() for i in block.getInsts() if i.getMaster().getName() == "sam_partition"]
    if parts:
        boxes.append(("partition array", um(block, min(b.xMin() for b in parts)), um(block, min(b.yMin() for b in parts)),
                      um(block, max(b.xMax() for b in parts)), um(block, max(b.yMax() for b in parts))))
    return boxes


def pin_boxes(block):
    """Signal pins of the level and of its macros."""
    shapes = []
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            shapes += [(bterm.getName(), bpin.getBBox()) for bpin in bterm.getBPins()]
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            shapes += [(f"{inst.getName()}/{it.getMTerm().getName()}", it.getBBox()) for it in inst.getITerms()
                       if it.getSigType() not in ("POWER", "GROUND")]
    return [(name, um(block, box.xMin()), um(block, box.yMin()), um(block, box.xMax()), um(block, box.yMax()),
             MACRO_PIN_CLEARANCE if "/" in name else PORT_CLEARANCE) for name, box in shapes]


def check_placement(block, clusters):
    problems = []
    blocked = keep_outs(block)
    pins = pin_boxes(block)
    core = block.getCoreArea()
    for cells in clusters.values():
        for inst in cells:
            box = inst.getBBox()
            x0, y0, x1, y1 = (um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if not inst.isPlaced():
                problems.append(f"{inst.getName()} is not placed")
            if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
                problems.append(f"{inst.getName()} lies outside the core")
            for name, bx0, by0, bx1, by1 in blocked:
                if x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1:
                    problems.append(f"{inst.getName()} lies in the keep-out of {name}")
            for name, px0, py0, px1, py1, clearance in pins:
                distance = max(0.0, px0 - x1, x0 - px1) + max(0.0, py0 - y1, y0 - py1)
                if distance < clearance:
                    problems.append(f"{inst.getName()} is {distance:.1f} um from pin {name}")
    if not clusters:
        problems.append("no spare cells")
    report("placement", not problems, f"{len(problems)} misplaced"
           + (f", first {problems[0]}" if problems else f", none over a macro, its halo or the array, none within "
              f"{PORT_CLEARANCE:.0f} um of a port or {MACRO_PIN_CLEARANCE:.0f} um of a macro pin"))


def check_compact(block, clusters):
    problems = []
    for name, cells in sorted(clusters.items()):
        points = [centre(block, inst) for inst in cells]
        mx = sorted(p[0] for p in points)[len(points) // 2]
        my = sorted(p[1] for p in points)[len(points) // 2]
        for inst, (x, y) in zip(cells, points):
            if abs(x - mx) + abs(y - my) > CLUSTER_RADIUS:
                problems.append(f"{inst.getName()} is {abs(x - mx) + abs(y - my):.1f} um from the middle of {name}")
            tie = block.findInst(inst.getName() + "_tie")
            if tie is None:
                problems.append(f"{inst.getName()} has no tie cell")
                continue
            tx, ty = centre(block, tie)
            if abs(x - tx) + abs(y - ty) > TIE_DISTANCE:
                problems.append(f"{inst.getName()} is {abs(x - tx) + abs(y - ty):.1f} um from its tie")
    if not clusters:
        problems.append("no spare cells")
    report("compact", not problems, f"{len(problems)} cells astray" + (f", first {problems[0]}" if problems else
           f", every cell within {CLUSTER_RADIUS:.0f} um of its cluster's middle and {TIE_DISTANCE:.0f} um of its tie"))


def check_reach(block, clusters, used, revision):
    """Every register against the whole clusters whose flops share its clock. In a revision, a cluster
    that lost a cell to it is no longer whole, and the registers left without one are listed."""
    spots = defaultdict(dict)
    for name, cells in clusters.items():
        if any(inst in used for inst in cells):
            continue
        clocks = {clock_port(inst.findITerm("CLK").getNet()) for inst in cells if inst.getMaster().isSequential()}
        for clock in clocks:
            spots[clock][name] = [centre(block, inst) for inst in cells]
    worst = (0.0, None, None)
    missed = []
    registers = [i for i in block.getInsts() if is_register(i) and not i.getName().startswith("spare_")]
    for inst in registers:
        x, y = centre(block, inst)
        best, best_name = float("inf"), None
        for name, points in spots[clock_port(inst.findITerm("CLK").getNet())].items():
            distance = max(abs(x - px) + abs(y - py) for px, py in points)
            if distance < best:
                best, best_name = distance, name
        if best > worst[0]:
            worst = (best, inst.getName(), best_name)
        if best > REACH:
            missed.append(inst.getName())
    detail = (f"{len(registers) - len(missed)} of {len(registers)} registers within {REACH:.0f} um of a whole cluster "
              f"whose flops share their clock, farthest {plain(str(worst[1]))} at {worst[0]:.1f} um from {worst[2]}")
    for name in missed:
        print(f"NO WHOLE CLUSTER {plain(name)}")
    if revision:
        print(f"INFO reach (listed, not judged in a revision): {detail}")
    else:
        report("reach", registers and clusters and not missed, detail)


def rtl_revision(source):
    with open(source) as handle:
        match = re.search(r"sam_revision\s*#\(\s*\.VALUE\s*\(8'h([0-9a-fA-F]{2})\)", handle.read())
    if match is None:
        sys.exit(f"spare_cells: no sam_revision VALUE found in {source}")
    return int(match.group(1), 16)


def check_revision(block, source):
    pairs = defaultdict(dict)
    for inst in block.getInsts():
        match = re.match(r"u_apb\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$", inst.getName())
        if match:
            pairs[int(match.group(1))][match.group(2)] = inst
    problems = []
    value = 0
    for index in range(8):
        pair = pairs.get(index, {})
        if set(pair) != {"high", "low"}:
            problems.append(f"bit {index} has {sorted(pair)}")
            continue
        used = {side: loads(output_net(inst)) for side, inst in pair.items()}
        if bool(used["high"]) == bool(used["low"]):
            problems.append(f"bit {index} is wired to {'both' if used['high'] else 'neither'} tie cells")
            continue
        side = "high" if used["high"] else "low"
        value |= (side == "high") << index
        for inst in pair.values():
            if not inst.isDoNotTouch():
                problems.append(f"{plain(inst.getName())} is not dont_touch")
            x, y = centre(block, inst)
            for load in used[side]:
                if isinstance(load, odb.dbITerm):
                    lx, ly = centre(block, load.getInst())
                    if abs(x - lx) + abs(y - ly) > REVISION_NEIGHBOUR:
                        problems.append(f"{plain(inst.getName())} is {abs(x - lx) + abs(y - ly):.1f} um from its load")
    expected = rtl_revision(source)
    report("revision", not problems and value == expected,
           f"ID revision field reads 0x{value:02x} from 8 tie cell pairs, the RTL's 0x{expected:02x}"
           + (f", {len(problems)} problems, first {problems[0]}" if problems else ""))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: openroad -exit -no_init -python scripts/spare_cells.py LEVEL_DIR STAGE [REVISION_SOURCE]")
    level_dir, stage = sys.argv[1], sys.argv[2]
    revision = len(sys.argv) == 4
    source = sys.argv[3] if revision else REVISION_SOURCE
    database = odb.dbDatabase.create()
    odb.read_db(database, os.path.join(level_dir, f"{stage}.odb"))
    block = database.getChip().getBlock()
    with open(os.path.join(level_dir, "cells.rpt")) as handle:
        synthesized = int(re.search(r"cells_total (\d+)", handle.read()).group(1))
    level = block.getName()
    print(f"INFO {level} {stage}")
    clusters = clusters_of(block)
    used = [inst for cells in clusters.values() for inst in cells if is_used(inst)]
    if used and not revision:
        print(f"FAIL {len(used)} spare cells are connected on a released layout, first {used[0].getName()}")
        results.append(False)
    check_count(block, clusters, synthesized, used)
    check_mix(clusters)
    check_ties(block, clusters, used)
    check_placement(block, clusters)
    check_compact(block, clusters)
    check_reach(block, clusters, used, revision)
    if level == "tropea_sam":
        check_revision(block, source)
    failed = results.count(False)
    print(f"SPARE CELLS {'PASS' if not failed else 'FAIL'}: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
