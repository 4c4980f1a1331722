include = "signoff/sam_partition.limits.toml"
design = "designs/sam_partition.json"

# The build folder; a run in another one names it with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/sam_partition/synth.v"
odb = "$build/sam_partition/final.odb"
gds = "$build/sam_partition/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sam_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sam_partition.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "two scan chains are stitched after global placement on the RTL's own scan ports"

[[retimed]]
registers = ["u_tree.node[39]", "u_tree.node[76]"]
reason = "each tree pair holds one of two fixed columns (pair 1 column 2 or 3, pair 2 column 4 or 5), so column bit 1 of pair 1 and bit 2 of pair 2 are 1 after the first load, and synthesis replaces those registers by the constant"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Power from the workload's stream of pixels, without the template load before it
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# Release 1.8 goal: 10% under Release 1.6's 35.23 mW (build r30)
[[goal]]
figure = "power_mw"
max = 31.7

# PORT BUDGETS
# The first budgets of the partition, one set for all four placements. scan_en and test_mode are
# static in func and have no budget there.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["rst_n", "bc_*", "cfg_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["rpt_data*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0
