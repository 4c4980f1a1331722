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

# Release 1.8 goal: 10% under Release 1.6's 169.70 mW for the block (build r30)
[[goal]]
figure = "power_mw"
max = 152.7
