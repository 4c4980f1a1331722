source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage global_route
set_routing [top_signal_layer]

# DETAILED ROUTE
set route_args [list -output_drc $level_dir/detail_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each round of repair reroutes from the router's first passes, so there are at most three.
set rounds 0
while {[check_antennas -report_file $level_dir/antenna.rpt] > 0 && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route {*}$route_args
  incr rounds
}
puts "ANTENNA detail_route: [check_antennas -report_file $level_dir/antenna.rpt] nets after $rounds rounds of repair"

# CHECKS
global_connect
check_placement -verbose
check_supplies
check_routed

# The router's patches are only in this session's database until it is written, and extraction drops
# them, so the stage is saved first.
save_stage detail_route

# REPORTS
report_markers detail_route $level_dir/detail_route_drc.rpt
extract_corners detail_route
report_corners detail_route
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -scenes slow
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_tree detail_route
