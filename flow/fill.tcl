source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage patch

# FILL
# Plain fill only, since the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies
report_design_area
save_stage fill

# OPEN WIRES
# Nets that the extractor reads as unconnected parts, for the final stage to write again.
list_open_wires $level_dir/fill_open_wires.txt
