include = ["signoff/tropea_sam.limits.toml", "signoff/tropea_sam_common.toml"]
name = "tropea_sam-revision_02"

# The revision's RTL, bench and layout are made in the build folder by make revision-02 from the
# patches in eco/, and the released build is named with -D released.
design = "$build/revision_02/design.json"

[vars]
partition = "build/sam_partition"
build = "build"
released = "build"

[files]
synth = "$build/revision_02/synth/synth.v"
odb = "$build/revision_02/tropea_sam/final.odb"
gds = "$build/revision_02/tropea_sam/final.gds"

# A metal revision keeps every cell where it stood and the clock tree as it was. The start is the
# released database.
[frozen]
start = "$released/tropea_sam/final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "revision 0x02 connects spare cells and moves revision ties in metal and vias only, on the released layout"
