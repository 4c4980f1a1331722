include = ["signoff/tropea_sam.limits.toml", "signoff/tropea_sam_common.toml", "signoff/tropea_sam_power.toml"]
design = "design.json"

# The build folder and the partition's views; CI and runs in another folder name them with -D.
[vars]
partition = "build/sam_partition"
build = "build"

[files]
synth = "$build/tropea_sam/synth.v"
odb = "$build/tropea_sam/final.odb"
gds = "$build/tropea_sam/final.gds"
