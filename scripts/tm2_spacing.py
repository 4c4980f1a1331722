import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

# TopMetal2 drawing, as in the kit's layer map
TM2 = (134, 0)
WIDE = 5.0  # a line wider than this needs the larger space
RUN = 50.0  # parallel run above which the larger space applies
SPACE = 5.0

if "gds" in globals():
    path = gds  # noqa: F821 (set by klayout -rd gds=...)
elif len(sys.argv) > 1:
    path = sys.argv[1]
else:
    print("TM2_SPACING FAIL: no GDS given (klayout -b -r tm2_spacing.py -rd gds=FILE, or python3 tm2_spacing.py FILE)")
    sys.exit(1)

layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print(f"TM2_SPACING FAIL: cannot read {path}: {error}")
    sys.exit(1)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"TM2_SPACING FAIL: {path} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]
dbu = layout.dbu

index = layout.find_layer(*TM2)
metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    print(f"TM2_SPACING FAIL: no TopMetal2 {TM2[0]}/{TM2[1]} in {path}")
    sys.exit(1)

# Only the parts of a line wider than WIDE survive an opening by half of it. Their edges are
# measured against every TopMetal2 edge, straps and rings included, so that a notch between two
# straps of one ring counts as well.
half = round(WIDE / 2 / dbu)
wide = metal.sized(-half).sized(half)
wide_edges = metal.edges() & wide.edges()
pairs = wide_edges.separation_check(metal.edges(), round(SPACE / dbu), False, db.Edges.Projection, None,
                                    round(RUN / dbu) + 1, None)

print(f"TM2_SPACING {path} (top {top.name}): {metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE} um")
violations = set()
for pair in pairs.each():
    box = pair.bbox()
    run = min(pair.first.length(), pair.second.length()) * dbu
    violations.add((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu,
                    pair.distance() * dbu, run))
for left, bottom, right, top_edge, distance, run in sorted(violations):
    print(f"  violation: {distance:.3f} um apart over {run:.1f} um, box ({left:.3f}, {bottom:.3f}) - "
          f"({right:.3f}, {top_edge:.3f})")

if violations:
    print(f"TM2_SPACING FAIL: {len(violations)} places closer than {SPACE} um beside a line wider than "
          f"{WIDE} um over more than {RUN} um")
    sys.exit(1)
print(f"TM2_SPACING PASS: no TopMetal2 closer than {SPACE} um beside a line wider than {WIDE} um "
      f"over more than {RUN} um")
