include = "signoff/sam_partition_128.limits.toml"
design = "$build/sam_partition.json"

# The derivative of 128 templates. Its RTL and bench are made in its build folder by make
# sources-128, and a run in another folder names it with -D build=FOLDER.
[vars]
build = "build/templates_128"

[files]
synth = "$build/sam_partition/synth.v"
odb = "$build/sam_partition/final.odb"
gds = "$build/sam_partition/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sam_partition.sdc"]
vars = { PORT_BUDGETS = "flow/sdc/sam_partition_128_budgets.tcl" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/sam_partition.sdc"]
vars = { PORT_BUDGETS = "flow/sdc/sam_partition_128_budgets.tcl" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "two scan chains are stitched after global placement on the RTL's own scan ports"

[[retimed]]
registers = ["u_tree.node[39]", "u_tree.node[76]", "u_tree.node[111]", "u_tree.node[112]"]
reason = "each tree pair holds one of two fixed columns (pair 1 column 2 or 3, pair 2 column 4 or 5, pair 3 column 6 or 7), so column bit 1 of pair 1, bit 2 of pair 2 and bits 1 and 2 of pair 3 are 1 after the first load, and synthesis replaces those registers by the constant"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Power from the workload's stream of pixels, without the template load before it
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# The derivative's power may not rise above Release 1.7's 43.1 mW (build r29)
[[goal]]
figure = "power_mw"
max = 43.1

# PORT BUDGETS
# The derivative's budgets, one set for all four placements, as in its constraints' budget table.
# scan_en and test_mode are static in func and have no budget there.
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
