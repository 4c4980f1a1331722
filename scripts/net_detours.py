"""Nets of a level that detour: every clock net, and every signal net with pins on both sides of a
macro, against a limit of twice its pins' half-perimeter plus an allowance.

Run with OpenROAD's Python on a database:

    openroad -exit -no_init -python scripts/net_detours.py LEVEL_DIR STAGE [--allowance UM] [--judge]

A net has pins on both sides of a macro (an SRAM or a partition) where one pin lies at or beyond
the macro's north edge and another at or beyond its south edge, both within its x span, or one at
or beyond its west edge and another at or beyond its east edge, both within its y span. The
straight path between them is then blocked by the macro.

A net's length is that of its routed wire at a routed stage. At global route, where a net has only
guides, it is the number of routing cells that its guides cover, less one, times the cell pitch,
which is marked as an estimate. A net that should be measured and has neither wire nor guides is
listed as unmeasured, and counts as a miss.

Every net over the limit is listed. With --judge the script exits 1 when any net is over the limit
or unmeasured, and 0 otherwise; without it the figures are printed for comparison and it exits 0.
"""
import argparse
import os
import sys

import odb


def parse():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level_dir")
    parser.add_argument("stage")
    parser.add_argument("--allowance", type=float, default=100.0, help="um over twice the half-perimeter")
    parser.add_argument("--judge", action="store_true", help="exit 1 on any net over the limit")
    return parser.parse_args(sys.argv[1:])


def pin_points(net):
    points = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return points


def blocked_by(points, box):
    """True where the net has pins on two opposite sides of the box, within its span."""
    north = any(y >= box.yMax() and box.xMin() < x < box.xMax() for x, y in points)
    south = any(y <= box.yMin() and box.xMin() < x < box.xMax() for x, y in points)
    west = any(x <= box.xMin() and box.yMin() < y < box.yMax() for x, y in points)
    east = any(x >= box.xMax() and box.yMin() < y < box.yMax() for x, y in points)
    return (north and south) or (west and east)


def guide_length(net):
    """Cells covered by the guides, less one, times the pitch; the pitch is the guides' smallest side."""
    boxes = [guide.getBox() for guide in net.getGuides()]
    if not boxes:
        return None
    pitch = min(min(b.dx(), b.dy()) for b in boxes)
    if pitch <= 0:
        return None
    cells = set()
    for b in boxes:
        for i in range(b.xMin() // pitch, (b.xMax() - 1) // pitch + 1):
            for j in range(b.yMin() // pitch, (b.yMax() - 1) // pitch + 1):
                cells.add((i, j))
    return (len(cells) - 1) * pitch


def main():
    args = parse()
    path = os.path.join(args.level_dir, args.stage + ".odb")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None:
        print(f"DETOURS FAIL: cannot read {path}")
        sys.exit(1)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")
    source = "routed wire" if routed else "global route guides (estimate)"

    crossing = {inst.getName(): 0 for inst in macros}
    measured = 0
    over = []
    twice = 0
    unmeasured = []
    for net in block.getNets():
        kind = net.getSigType()
        if kind in ("POWER", "GROUND") or net.isSpecial():
            continue
        points = pin_points(net)
        if len(points) < 2:
            continue
        blocking = [inst.getName() for inst in macros if blocked_by(points, inst.getBBox())]
        for name in blocking:
            crossing[name] += 1
        if kind != "CLOCK" and not blocking:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        hpwl = (max(xs) - min(xs)) + (max(ys) - min(ys))
        if routed:
            wire = net.getWire()
            length = wire.getLength() if wire is not None else None
        else:
            length = guide_length(net)
        if length is None:
            unmeasured.append(net.getName())
            continue
        measured += 1
        if length > 2 * hpwl:
            twice += 1
        limit = 2 * hpwl + args.allowance * dbu
        if length > limit:
            over.append((length / dbu, hpwl / dbu, kind, net.getName(), blocking))

    print(f"DETOURS {block.getName()} {args.stage}: lengths from {source}")
    for name in sorted(crossing):
        print(f"CROSSING {name}: {crossing[name]} nets with pins on both sides")
    print(f"DETOURS measured {measured} nets (clock nets, and signal nets with pins on both sides of a macro)")
    print(f"DETOURS {twice} nets longer than twice their half-perimeter")
    for length, hpwl, kind, name, blocking in sorted(over, reverse=True):
        across = ", ".join(blocking) if blocking else "no macro"
        print(f"OVER {kind.lower()} {name}: {length:.1f} um, half-perimeter {hpwl:.1f} um, limit "
              f"{2 * hpwl + args.allowance:.1f} um, across {across}")
    for name in unmeasured:
        print(f"UNMEASURED {name}: no wire and no guides")
    verdict = "PASS" if not over and not unmeasured else "FAIL"
    print(f"DETOURS {verdict}: {len(over)} nets over twice the half-perimeter plus {args.allowance:.0f} um, "
          f"{len(unmeasured)} unmeasured")
    if args.judge and verdict != "PASS":
        sys.exit(1)


main()
