source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage fill

# OPEN WIRES
# The nets that the fill stage found open in extraction get their wires written again in reverse
# order. The same shapes stay, so the layout does not change. The extraction below shows every net as
# one tree, or the stage stops.
mend_open_wires $level_dir/fill_open_wires.txt

# HAND-OFF FILES
# The constraints are copied, not written out, because they measure the tree's arrivals when read.
save_stage final
write_verilog $level_dir/final.v
file copy -force $::env(FLOW_DIR)/sdc/$level.sdc $level_dir/final.sdc

# CHECKS
check_macros
check_supplies
check_endpoints
puts "ANTENNA final: [check_antennas -report_file $level_dir/final_antenna.rpt] nets"

# REPORTS
extract_corners final
flow_check parasitics [lmap name [partial_parasitic_nets] {string cat "$name extracts open"}]
report_corners final
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -scenes slow
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_tree final
