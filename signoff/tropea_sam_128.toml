include = ["signoff/tropea_sam.limits.toml", "signoff/tropea_sam_common.toml", "signoff/tropea_sam_128_power.toml"]
design = "$build/design.json"

# The derivative of 128 templates. Its RTL and bench are made in its build folder by make
# sources-128, and a run in another folder names it and the partition's views with -D.
[vars]
partition = "build/templates_128/sam_partition"
build = "build/templates_128"

[files]
synth = "$build/tropea_sam/synth.v"
odb = "$build/tropea_sam/final.odb"
gds = "$build/tropea_sam/final.gds"

# The derivative's power may not rise above Release 1.7's 201.4 mW (build r29)
[[goal]]
figure = "power_mw"
max = 201.4
