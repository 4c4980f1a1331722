include = "signoff/tropea_sam.limits.toml"
design = "design.json"

# The build folder and the partition's views; CI and runs in another folder name them with -D.
[vars]
partition = "build/sam_partition"
build = "build"

[files]
synth = "$build/tropea_sam/synth.v"
odb = "$build/tropea_sam/final.odb"
gds = "$build/tropea_sam/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/tropea_sam.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tropea_sam.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement on the RTL's own scan ports: the top's flops on scan_in[4] (clk) and scan_in[5] (pclk), and the partitions' chains, which the RTL ties off, from scan_in[0] to [3] through the lower and then the upper instance of each pair"

# PORT BUDGETS
# Scan ports carry no data in func and take the pixel budget of their clock domain.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.9]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "sam_partition"
lef = "$partition/sam_partition.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/sam_partition_slow.lib", typical = "$partition/sam_partition_typ.lib", fast = "$partition/sam_partition_fast.lib" }
