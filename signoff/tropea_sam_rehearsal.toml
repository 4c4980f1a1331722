include = "signoff/tropea_sam.toml"
name = "tropea_sam-rehearsal"

# The released build folder; the rehearsal's own folder is named with -D build.
[vars]
released = "build"

# A metal-only change keeps every cell where it stood and the clock tree as it was. The start is the
# released database: read from the DEF, the top's core came out as its rows' extent (848.16 um wide)
# against the database's 3,414.24 um.
[frozen]
start = "$released/tropea_sam/final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "the rehearsal connects one spare cell in metal and vias only, on the released layout"
