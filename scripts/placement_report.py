"""Floorplan and placement figures of a level, read from its database."""
import sys

import odb


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    if not hasattr(box, "xMin"):
        box = box.getBox()
    return tuple(round(microns(block, v), 2) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def pin_side(inst):
    """The edge of the instance nearest the mean of its signal pins."""
    box = inst.getBBox()
    xs = []
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
        ys.append((pin.yMin() + pin.yMax()) / 2)
    if not xs:
        return "none"
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {
        "west": x - box.xMin(),
        "east": box.xMax() - x,
        "south": y - box.yMin(),
        "north": box.yMax() - y,
    }
    return min(distances, key=distances.get)


def main(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())

    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    scan_flops = 0
    flops = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
            macros.append(inst)
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        cells += 1
        cell_area += area
        if master.isSequential() and "gcp" not in master.getName():
            flops += 1
            if master.getName().startswith("sg13g2_sdf"):
                scan_flops += 1

    print(f"design {block.getName()}")
    print(f"die_um {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f}")
    print(f"die_aspect {die.dx() / die.dy():.3f}")
    print(f"core_um {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f}")
    print(f"cells {cells}")
    print(f"cell_area_um2 {cell_area:.0f}")
    print(f"macro_area_um2 {macro_area:.0f}")
    print(f"utilization_pct {100.0 * (cell_area + macro_area) / core_area:.1f}")
    print(f"flops {flops} scan_flops {scan_flops}")

    # MACROS
    for inst in sorted(macros, key=lambda i: i.getName()):
        print(f"macro {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
              f"{inst.getPlacementStatus()} bbox {box_um(block, inst.getBBox())} pins_face {pin_side(inst)}")

    # CHANNELS
    # Gaps between hardened blocks that face each other across a channel.
    blocks = [i for i in macros if not i.getMaster().getName().startswith("RM_IHPSG13")]
    for index, first in enumerate(blocks):
        for second in blocks[index + 1:]:
            a = first.getBBox()
            b = second.getBBox()
            if min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
                gap = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
                axis = "x"
            elif min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()):
                gap = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
                axis = "y"
            else:
                continue
            print(f"channel {first.getName()} {second.getName()} {axis} {microns(block, gap):.2f}")

    # PORTS
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                x = (box.xMin() + box.xMax()) // 2
                y = (box.yMin() + box.yMax()) // 2
                if y >= die.yMax() - 1000:
                    side = "north"
                elif y <= die.yMin() + 1000:
                    side = "south"
                elif x <= die.xMin() + 1000:
                    side = "west"
                else:
                    side = "east"
                sides.setdefault(side, []).append((microns(block, x), microns(block, y), box.getTechLayer().getName()))
    for side, points in sorted(sides.items()):
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        layers = sorted({p[2] for p in points})
        print(f"ports {side} {len(points)} x {min(xs):.1f}-{max(xs):.1f} y {min(ys):.1f}-{max(ys):.1f} layers {','.join(layers)}")

    # ROUTING LAYERS
    tech = block.getTech()
    low = tech.findRoutingLayer(block.getMinRoutingLayer())
    high = tech.findRoutingLayer(block.getMaxRoutingLayer())
    if low and high:
        print(f"signal_layers {low.getName()}-{high.getName()}")

    # SUPPLY STRAPS
    for net in block.getNets():
        if not net.getSigType() in ("POWER", "GROUND"):
            continue
        widths = {}
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                width = min(wire.getDX(), wire.getDY())
                widths.setdefault(layer, set()).add(round(microns(block, width), 2))
        summary = " ".join(f"{layer}:{','.join(str(w) for w in sorted(ws))}" for layer, ws in sorted(widths.items()))
        print(f"straps {net.getName()} {summary}")


if __name__ == "__main__":
    main(sys.argv[1])
