"""Prints the [power] sources of the top: both ends of every TopMetal2 strap of each supply net."""
import sys

import odb


def strap_ends(block, net_name):
    ends = []
    net = block.findNet(net_name)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "TopMetal2":
                continue
            if box.getDX() <= box.getDY():
                continue
            y = (box.yMin() + box.yMax()) / 2000
            ends.append(("TopMetal2", box.xMin() / 1000 + 2.5, y))
            ends.append(("TopMetal2", box.xMax() / 1000 - 2.5, y))
    return sorted(set(ends), key=lambda end: (end[2], end[1]))


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    print("# Written by scripts/power_sources.py from the top's power grid stage.")
    print("# The chip's grid feeds the TopMetal2 straps at their west and east ends.")
    print("[power]")
    for net_name in ("VDD", "VSS"):
        ends = strap_ends(block, net_name)
        if not ends:
            sys.exit(f"no TopMetal2 straps on {net_name}")
        points = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in ends)
        print(f"sources.{net_name} = [{points}]")


main()
