"""Judge the report of the strict antenna deck (make antenna-strict) on one level's GDS.

The kit's antenna deck, made strict at run time by the Makefile, counts a diode or a driver only for
the metal and via layers from the one that joins it to the gate on, where the kit's deck counts it on
every layer once any layer joins it. Each marker of the report is a gate polygon of a net over a
ratio, with every ratio of that net as values. Markers with the same values are one net.

Judged: a cumulative metal ratio (Ant.b) over 220 fails; one from the limit of 200 up to 220 stands
and is listed, under the allowance of 'signoff help closing' for this deck. Every other marker (the
via ratios Ant.d at their limit of 20, poly, contact, diode size and well rules) fails. A report that
is missing, unreadable, holds an unknown rule or a marker without its ratio fails.

With --odb, each net is named from the level's final database: the cell under its first gate
polygon, and inside a partition the partition's database (--partition-odb) and the top net on the
partition's pin. Run it so under `openroad -exit -no_init -python`; without --odb, plain Python.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METAL_LIMIT = 200.0
METAL_STANDS = 220.0
METAL_STEPS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_STEPS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def read_report(path):
    """Items of the report as (rule, cell, points, values)."""
    root = ET.parse(path).getroot()
    categories = {c.findtext("name").strip("'") for c in root.iter("category") if c.findtext("name")}
    items = []
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        points, values = None, {}
        for value in item.iter("value"):
            text = value.text or ""
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                points = [tuple(float(v) for v in p.split(",")) for p in match.group(1).split(";")]
                continue
            raise ValueError(f"unparsed value in {rule}: {text}")
        if points is None:
            raise ValueError(f"marker of {rule} without a polygon")
        items.append((rule, cell, points, values))
    return categories, items


class Namer:
    """Names a point of a layout cell from the final databases."""

    def __init__(self, odb_path, partition_path):
        import odb  # noqa: the module of `openroad -python`
        self.odb = odb
        self.block = self._read(odb_path)
        self.partition = self._read(partition_path) if partition_path else None

    def _read(self, path):
        db = self.odb.dbDatabase.create()
        self.odb.read_db(db, path)
        return db.getChip().getBlock()

    @staticmethod
    def _inst_at(block, x, y):
        for inst in block.getInsts():
            box = inst.getBBox()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                yield inst

    @staticmethod
    def _inputs(inst):
        nets = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and net is not None and net.getSigType() not in ("POWER", "GROUND"):
                nets.append(net)
        return nets

    def name(self, cell, point):
        if cell == self.block.getName():
            block, prefix, top_inst = self.block, "", None
        elif self.partition is not None and cell == self.partition.getName():
            block, prefix, top_inst = self.partition, "(any partition)/", None
        else:
            return f"in cell {cell}"
        dbu = block.getDbUnitsPerMicron()
        x, y = round(point[0] * dbu), round(point[1] * dbu)
        found = [i for i in self._inst_at(block, x, y)]
        hard = [i for i in found if i.getMaster().isBlock()]
        if hard and block is self.block and self.partition is not None \
                and hard[0].getMaster().getName() == self.partition.getName():
            top_inst = hard[0]
            inverse = top_inst.getTransform()
            inverse.invert()
            local = self.odb.Point(x, y)
            inverse.apply(local)
            block, prefix = self.partition, top_inst.getName() + "/"
            found = [i for i in self._inst_at(block, local.x(), local.y())]
            hard = [i for i in found if i.getMaster().isBlock()]
        cells = [i for i in found if not i.getMaster().isBlock()]
        if not cells:
            if hard:
                return f"{prefix}{hard[0].getName()} ({hard[0].getMaster().getName()}), gate inside the macro"
            return f"{prefix}? (no cell under the gate)"
        inst = cells[0]
        names = []
        for net in self._inputs(inst):
            name = prefix + net.getName()
            if top_inst is not None:
                bterm = net.get1stBTerm()
                if bterm is not None:
                    iterm = top_inst.findITerm(bterm.getName())
                    if iterm is not None and iterm.getNet() is not None:
                        name += f" (net {iterm.getNet().getName()})"
            names.append(name)
        return f"{prefix}{inst.getName()} ({inst.getMaster().getName()}) on {', '.join(names) or 'no input net'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--partition-odb")
    args = parser.parse_args()

    try:
        categories, items = read_report(args.report)
    except (OSError, ET.ParseError, ValueError) as error:
        print(f"ANTENNA STRICT FAIL {args.level}: report not read: {error}")
        return 1
    if not any(c.startswith("Ant.b_") for c in categories):
        print(f"ANTENNA STRICT FAIL {args.level}: the report has no Ant.b rule; the deck did not run to its end")
        return 1
    namer = Namer(args.odb, args.partition_odb) if args.odb else None

    nets = {}
    others = []
    for rule, cell, points, values in items:
        kind, _, layer = rule.partition("_")
        steps = METAL_STEPS if kind == "Ant.b" else VIA_STEPS if kind == "Ant.d" else None
        if steps is None or layer not in steps:
            others.append((rule, cell, points))
            continue
        if steps[layer] not in values:
            print(f"ANTENNA STRICT FAIL {args.level}: marker of {rule} without {steps[layer]}")
            return 1
        # The cumulative sums grow from rule to rule; a net's own per-layer ratios do not.
        key = (cell, tuple(sorted((k, v) for k, v in values.items() if k.endswith("_ratio"))))
        net = nets.setdefault(key, {"cell": cell, "points": points, "rules": {}})
        net["rules"][rule] = values[steps[layer]]

    misses = stands = 0
    rows = []
    for net in nets.values():
        metal = {r: v for r, v in net["rules"].items() if r.startswith("Ant.b_")}
        vias = {r: v for r, v in net["rules"].items() if r.startswith("Ant.d_")}
        worst_metal = max(metal.items(), key=lambda rv: rv[1]) if metal else None
        if vias or (worst_metal and worst_metal[1] > METAL_STANDS):
            verdict = "MISS"
            misses += 1
        else:
            verdict = "STANDS"
            stands += 1
        worst = worst_metal or max(vias.items(), key=lambda rv: rv[1])
        x = sum(p[0] for p in net["points"]) / len(net["points"])
        y = sum(p[1] for p in net["points"]) / len(net["points"])
        name = namer.name(net["cell"], (x, y)) if namer else f"in cell {net['cell']}"
        rows.append((worst[1], verdict, worst[0], name, x, y, vias))
    for ratio, verdict, rule, name, x, y, vias in sorted(rows, key=lambda r: -r[0]):
        via_text = "; " + ", ".join(f"{r} {v:.1f} against 20" for r, v in sorted(vias.items())) if vias else ""
        print(f"ANTENNA {verdict} {rule} ratio {ratio:.0f} against {METAL_LIMIT:.0f}: {name} at ({x:.2f}, {y:.2f}){via_text}")
    for rule, cell, points in others:
        print(f"ANTENNA MISS {rule} in cell {cell} at {points[0]}")
    failed = misses + len(others)
    verdict = "FAIL" if failed else "PASS"
    print(f"ANTENNA STRICT {verdict} {args.level}: {len(nets)} nets over a ratio limit, {misses} of them missed "
          f"(metal over {METAL_STANDS:.0f} or a via ratio), {stands} standing from {METAL_LIMIT:.0f} up to "
          f"{METAL_STANDS:.0f}; {len(others)} markers of other rules; {len(items)} markers in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
