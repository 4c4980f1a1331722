import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_report import pin_side  # noqa: E402

# TARGETS
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.015  # rows and sites round the core up by less than this
GROWTH = 1.15  # room for the clock tree and repair in the floorplan sizing
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
SRAM_HALO = (5.0, 10.0)
SRAM_SIDE_GAP = 30.0
PORT_FIELD = (20.0, 200.0)
CHANNEL_MAX = 20.0
SIGNAL_LAYERS = {"sam_partition": ("Metal1", "Metal5"), "tropea_sam": ("Metal1", "TopMetal1")}
TOP_WEST_PORTS = ("pix_", "rec_", "clk", "rst_n")
TOP_SOUTH_PORTS = ("apb_", "irq", "pclk", "presetn", "scan_", "test_mode")
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate")
CLOCK_THROUGH = {"sg13g2_slgcp_1": "CLK", "sg13g2_lgcp_1": "CLK"}

results = []


def report(name, ok, detail):
    ok = bool(ok)
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def is_sram(inst):
    return inst.getMaster().getName().startswith("RM_IHPSG13")


def cell_area(block):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            total += area_um2(block, master)
    return total


def macro_area(block):
    return sum(area_um2(block, i.getMaster()) for i in block.getInsts() if i.getMaster().isBlock())


def port_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    distances = {
        "west": x - die.xMin(),
        "east": die.xMax() - x,
        "south": y - die.yMin(),
        "north": die.yMax() - y,
    }
    return min(distances, key=distances.get), um(block, x), um(block, y)


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


# OUTLINE AND UTILIZATION

def check_partition_outline(block, sizing):
    core = sizing.getCoreArea()
    core_area = um(sizing, core.dx()) * um(sizing, core.dy())
    planned = (cell_area(sizing) * GROWTH + macro_area(sizing)) / core_area
    report("utilization at sizing", abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * planned:.1f}% (scan cells x {GROWTH} and SRAMs over core), target "
           f"{100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.1f}%")
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    placed = (cell_area(block) + macro_area(block)) / core_area
    spare_area = sum(area_um2(block, i.getMaster()) for i in block.getInsts() if i.getName().startswith("spare_"))
    print(f"INFO utilization placed: {100 * placed:.1f}%, {100 * (placed - spare_area / core_area):.1f}% without "
          f"the spare cells and their ties ({spare_area:.0f} um2)")
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    report("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
           f"{um(block, die.dx()):.2f} x {um(block, die.dy()):.2f} um, {aspect:.3f}:1")


def check_top_outline(block, sizing):
    # The top region west of the array is sized for 56% as well, but never narrower than its widest
    # SRAM row, so it may come out lower and never higher.
    core = sizing.getCoreArea()
    parts = [i for i in sizing.getInsts() if i.getMaster().getName() == "sam_partition"]
    region_east = min((i.getBBox().xMin() for i in parts), default=core.xMax())
    region = um(sizing, region_east - core.xMin()) * um(sizing, core.dy())
    sram_area = sum(area_um2(sizing, i.getMaster()) for i in sizing.getInsts() if is_sram(i))
    planned = (cell_area(sizing) * GROWTH + sram_area) / region
    limit = UTILIZATION + UTILIZATION_TOLERANCE
    report("top region utilization at sizing", planned <= limit,
           f"{100 * planned:.1f}% (scan cells x {GROWTH} and SRAMs over the region up to the array's "
           f"channel), at most {100 * limit:.1f}%")


# MACROS

def check_partition_srams(block):
    core = block.getCoreArea()
    srams = sorted((i for i in block.getInsts() if is_sram(i)), key=lambda i: i.getBBox().xMin())
    report("SRAM count", len(srams) == 2, f"{len(srams)} SRAMs")
    for inst in srams:
        box = inst.getBBox()
        south = box.yMin() == core.yMin()
        report(f"SRAM {inst.getName()}",
               south and inst.getOrient() == "MX" and pin_side(inst) == "north",
               f"{inst.getOrient()} at y {um(block, box.yMin()):.2f} (core {um(block, core.yMin()):.2f}), "
               f"pins face {pin_side(inst)}")
    if len(srams) == 2:
        west = um(block, srams[0].getBBox().xMin() - core.xMin())
        east = um(block, core.xMax() - srams[1].getBBox().xMax())
        report("SRAM row ends", 0 <= west <= SRAM_SIDE_GAP and 0 <= east <= SRAM_SIDE_GAP,
               f"{west:.2f} um from the west core edge, {east:.2f} um from the east (at most {SRAM_SIDE_GAP})")


def check_top_srams(block):
    # Each SRAM lies on an edge of the top region with its pins facing the logic, so that none
    # stands across it: the votes on the north core edge and the descriptors on the south core edge,
    # lying; the previous-line labels standing (R90) on the west core edge above the west ports, and
    # the pixel buffer and class table standing (R270) at the region's east end, the pixel buffer
    # above the spine's mouth and the class table below it.
    core = block.getCoreArea()
    parts = [i for i in block.getInsts() if i.getMaster().getName() == "sam_partition"]
    region_east = min((i.getBBox().xMin() for i in parts), default=core.xMax())
    spine = min((i.getBBox().yMax() for i in parts), default=core.yMin())
    channel = int(25.0 * block.getDbUnitsPerMicron())
    expected = []
    for inst in block.getInsts():
        if not is_sram(inst):
            continue
        name = inst.getName()
        master = inst.getMaster().getName()
        box = inst.getBBox()
        if "64x64" in master:
            expected.append((inst, "MX", "north", "descriptors on the south edge", box.yMin() == core.yMin()))
        elif "256x64" in master:
            expected.append((inst, "R0", "south", "votes on the north edge", box.yMax() == core.yMax()))
        elif "label" in name:
            expected.append((inst, "R90", "east", "labels standing on the west edge", box.xMin() == core.xMin()))
        elif "pixel" in name:
            expected.append((inst, "R270", "west", "pixel buffer standing east, above the mouth",
                             region_east - channel <= box.xMax() <= region_east and box.yMin() > spine))
        else:
            expected.append((inst, "R270", "west", "class table standing east, below the mouth",
                             region_east - channel <= box.xMax() <= region_east and box.yMax() < spine))
    report("top SRAM count", len(expected) == 5, f"{len(expected)} SRAMs")
    for inst, orient, side, role, placed in expected:
        box = inst.getBBox()
        report(f"SRAM {inst.getName()}", placed and inst.getOrient() == orient and pin_side(inst) == side,
               f"{inst.getOrient()}, pins face {pin_side(inst)}, at ({um(block, box.xMin()):.2f}, "
               f"{um(block, box.yMin()):.2f}) ({role}: {orient}, {side})")


def check_halos(block):
    # No row may reach into an SRAM's keep-out, so no cell can be placed there.
    scale = block.getDbUnitsPerMicron()
    halo_x = int(SRAM_HALO[0] * scale)
    halo_y = int(SRAM_HALO[1] * scale)
    intruders = []
    for inst in block.getInsts():
        if not is_sram(inst):
            continue
        box = inst.getBBox()
        for row in block.getRows():
            r = row.getBBox()
            if (r.xMin() < box.xMax() + halo_x and box.xMin() - halo_x < r.xMax()
                    and r.yMin() < box.yMax() + halo_y and box.yMin() - halo_y < r.yMax()):
                intruders.append(f"{row.getName()} into {inst.getName()}")
    report("SRAM keep-outs", not intruders,
           f"no row within {SRAM_HALO[0]} um beside or {SRAM_HALO[1]} um above and below an SRAM"
           + (f"; {len(intruders)} rows do, first {intruders[0]}" if intruders else ""))


def check_partition_array(block):
    parts = sorted((i for i in block.getInsts() if i.getMaster().getName() == "sam_partition"),
                   key=lambda i: (i.getBBox().xMin(), i.getBBox().yMin()))
    report("partition count", len(parts) == 4, f"{len(parts)} instances")
    if len(parts) != 4:
        return
    near_lower, near_upper, far_lower, far_upper = parts
    xs = {i.getBBox().xMin() for i in parts}
    ys = {i.getBBox().yMin() for i in parts}
    report("2x2 array", len(xs) == 2 and len(ys) == 2,
           f"columns at x {sorted(um(block, x) for x in xs)}, rows at y {sorted(um(block, y) for y in ys)}")
    orients = [i.getOrient() for i in parts]
    report("partition orientation", orients == ["R0", "MX", "R0", "MX"],
           ", ".join(f"{i.getName()} {i.getOrient()}" for i in parts) + " (lower R0, upper MX)")
    report("port fields face the spine",
           [pin_side(i) for i in parts] == ["north", "south", "north", "south"],
           ", ".join(f"{i.getName()} {pin_side(i)}" for i in parts))
    gaps = {
        "spine (near)": near_upper.getBBox().yMin() - near_lower.getBBox().yMax(),
        "spine (far)": far_upper.getBBox().yMin() - far_lower.getBBox().yMax(),
        "between pairs (lower)": far_lower.getBBox().xMin() - near_lower.getBBox().xMax(),
        "between pairs (upper)": far_upper.getBBox().xMin() - near_upper.getBBox().xMax(),
    }
    ok = all(0 < gap <= CHANNEL_MAX * block.getDbUnitsPerMicron() for gap in gaps.values())
    report("channels", ok, ", ".join(f"{k} {um(block, v):.2f} um" for k, v in gaps.items())
           + f" (at most {CHANNEL_MAX})")
    rows_in_channels = []
    west = near_lower.getBBox().xMin()
    for row in block.getRows():
        if row.getBBox().xMax() > west:
            rows_in_channels.append(row.getName())
    report("plain channels", not rows_in_channels, f"{len(rows_in_channels)} rows inside the array")


# PORTS

def check_partition_ports(block):
    wrong = []
    xs = []
    for bterm in signal_bterms(block):
        side, x, _ = port_side(block, bterm)
        xs.append(x)
        if side != "north" or not PORT_FIELD[0] <= x <= PORT_FIELD[1]:
            wrong.append(f"{bterm.getName()} {side} x {x:.1f}")
    report("port field", not wrong and xs,
           f"{len(xs)} ports on the north edge within x {PORT_FIELD[0]}-{PORT_FIELD[1]} um"
           + (f"; {len(wrong)} outside, first {wrong[0]}" if wrong else ""))


def check_top_ports(block):
    parts = [i for i in block.getInsts() if i.getMaster().getName() == "sam_partition"]
    region_east = min((i.getBBox().xMin() for i in parts), default=block.getDieArea().xMax())
    wrong = []
    count = 0
    for bterm in signal_bterms(block):
        name = bterm.getName()
        side, x, y = port_side(block, bterm)
        count += 1
        if name.startswith(TOP_WEST_PORTS):
            if side != "west":
                wrong.append(f"{name} {side}")
        elif name.startswith(TOP_SOUTH_PORTS):
            if side != "south" or x * block.getDbUnitsPerMicron() > region_east:
                wrong.append(f"{name} {side} x {x:.1f}")
        else:
            wrong.append(f"{name} has no planned edge")
    report("port edges", not wrong and count > 0,
           f"{count} ports: pixel, record, clk and rst_n west; APB, pclk, presetn and scan on the south edge "
           f"west of the array" + (f"; {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))


def check_layers(block, level):
    tech = block.getTech()
    low = tech.findRoutingLayer(block.getMinRoutingLayer())
    high = tech.findRoutingLayer(block.getMaxRoutingLayer())
    found = (low.getName() if low else None, high.getName() if high else None)
    report("signal layers", found == SIGNAL_LAYERS[level], f"{found[0]}-{found[1]}, target "
           f"{SIGNAL_LAYERS[level][0]}-{SIGNAL_LAYERS[level][1]}")


# SCAN CHAINS

def is_scan_flop(inst):
    return inst.getMaster().findMTerm("SCD") is not None


def clock_port(net, seen=None):
    """The port that a clock net comes from, through buffers, inverters and clock gates."""
    seen = seen or set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master in CLOCK_THROUGH:
            net = inst.findITerm(CLOCK_THROUGH[master]).getNet()
        elif master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def chain_sinks(net):
    """Chain elements on a net, looking through buffers."""
    found = []
    stack = [net]
    visited = set()
    while stack:
        current = stack.pop()
        if current is None or current.getId() in visited:
            continue
        visited.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName(), None))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SCD":
                found.append(("flop", inst.getName(), inst))
            elif master == "sam_partition" and pin.startswith("scan_in"):
                found.append(("partition", f"{inst.getName()}/{pin}", inst))
            elif master.startswith(PASS_THROUGH):
                stack.extend(it.getNet() for it in inst.getITerms() if it.isOutputSignal())
    return found


def trace_chain(block, index):
    """Elements of the chain from scan_in[index] up to its scan output, or an error text."""
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None or bterm.getNet() is None:
        return None, f"scan_in[{index}] is missing or open"
    net = bterm.getNet()
    elements = []
    for _ in range(100000):
        sinks = chain_sinks(net)
        if len(sinks) != 1:
            return elements, f"{len(sinks)} chain elements after {elements[-1][1] if elements else 'the input'}"
        kind, name, inst = sinks[0]
        elements.append((kind, name, inst))
        if kind == "port":
            return elements, None
        if kind == "flop":
            net = inst.findITerm("Q").getNet()
        else:
            net = inst.findITerm(name.split("/", 1)[1].replace("scan_in", "scan_out")).getNet()
    return elements, "chain does not end"


def is_spare(inst):
    return inst.getName().startswith("spare_")


def is_tied(iterm):
    net = iterm.getNet()
    drivers = [it for it in net.getITerms() if it.isOutputSignal()] if net else []
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName() == "sg13g2_tielo"


def check_chains(block, level):
    # Spare flops are held in reset with their scan inputs tied, so no chain passes them, until a
    # metal revision connects one as a register of its own.
    spares = [i for i in block.getInsts() if is_scan_flop(i) and is_spare(i) and is_tied(i.findITerm("D"))]
    flops = [i for i in block.getInsts() if is_scan_flop(i) and i not in spares]
    plain = [i for i in block.getInsts() if i.getMaster().isSequential() and not i.getMaster().isBlock()
             and not is_scan_flop(i)
             and i.getMaster().getName() not in CLOCK_THROUGH]
    report("scan flops", flops and not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan"
           + (f", first {plain[0].getName()} ({plain[0].getMaster().getName()})" if plain else ""))
    count = 2 if level == "sam_partition" else 6
    inputs = [b.getName() for b in block.getBTerms() if b.getName().startswith("scan_in[")]
    report("chain count", len(inputs) == count, f"{len(inputs)} scan inputs, target {count}")
    covered = set()
    lengths = {}
    for index in range(count):
        elements, error = trace_chain(block, index)
        if error:
            report(f"chain {index}", False, error)
            continue
        chain_flops = [e[2] for e in elements if e[0] == "flop"]
        parts = [e[1] for e in elements if e[0] == "partition"]
        covered.update(f.getName() for f in chain_flops)
        lengths[index] = len(chain_flops)
        clocks = {clock_port(f.findITerm("CLK").getNet()) for f in chain_flops}
        end = elements[-1][1]
        last_stage1 = bool(chain_flops) and "stage1" in chain_flops[-1].getName()
        ok = end == f"scan_out[{index}]" and len(clocks) <= 1 and None not in clocks and not last_stage1
        if level == "tropea_sam" and index < 4:
            ok = ok and not chain_flops and len(parts) == 2
        elif level == "tropea_sam":
            ok = ok and clocks == {("clk", "pclk")[index - 4]}
        detail = f"{len(chain_flops)} flops, clock {','.join(sorted(str(c) for c in clocks)) or 'none'}, ends at {end}"
        if parts:
            detail += ", through " + " ".join(parts)
        if last_stage1:
            detail += ", last flop is a synchronizer's first stage"
        report(f"chain {index}", ok, detail)
    missing = len(flops) - len(covered)
    report("flops on chains", missing == 0, f"{len(covered)} of {len(flops)} scan flops on a chain, "
           f"{len(spares)} spare flops off the chains")
    if level == "sam_partition" and len(lengths) == 2:
        spread = abs(lengths[0] - lengths[1])
        report("chain balance", spread <= 1, f"lengths {lengths[0]} and {lengths[1]}")
    if level == "tropea_sam" and len(lengths) == 6:
        for index in range(4):
            elements, _ = trace_chain(block, index)
            names = [e[1].split("/")[0] for e in elements if e[0] == "partition"]
            ordered = sorted(names, key=lambda n: block.findInst(n).getBBox().yMin())
            pair = {block.findInst(n).getBBox().xMin() for n in names}
            report(f"chain {index} order", names == ordered and len(pair) == 1,
                   f"{' then '.join(names)} (lower then upper of one pair)")


def main():
    if len(sys.argv) not in (2, 3, 4):
        sys.exit("usage: openroad -exit -no_init -python scripts/floorplan_check.py LEVEL_DIR [STAGE [BASE_DIR]]")
    level_dir = sys.argv[1]
    stage = sys.argv[2] if len(sys.argv) > 2 else "global_place"
    # A metal revision's folder has no power grid stage of its own: its sizing is the released level's.
    base_dir = sys.argv[3] if len(sys.argv) > 3 else level_dir
    block = load(os.path.join(level_dir, f"{stage}.odb"))
    sizing = load(os.path.join(base_dir, "pdn.odb"))
    level = block.getName()
    print(f"INFO {level} {stage}")
    if level == "sam_partition":
        check_partition_outline(block, sizing)
        check_partition_srams(block)
        check_partition_ports(block)
    else:
        check_top_outline(block, sizing)
        check_top_srams(block)
        check_partition_array(block)
        check_top_ports(block)
    check_halos(block)
    check_layers(block, level)
    check_chains(block, level)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
