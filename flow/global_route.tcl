source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage cts
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set_routing [top_signal_layer]

# BLOCK ANTENNAS
source $::env(FLOW_DIR)/antenna.tcl

# GLOBAL ROUTE
# A few overflows are left to the detailed router, which the stage log counts.
route_globally global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $level_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route

# TIMING REPAIR
# The setup margin covers what detailed routing lost on the first routes, about 0.15 ns, and at the
# top also its setup target of 0.2 ns.
# Wires now follow their routes. New and resized cells are legalized and everything is routed
# again, since the incremental router gave up on congestion that a full run resolves.
# Buffer removal is left out: on routed estimates it took the buffers off the partitions' long
# report nets at the top and left them at 7 ns of slew.
limit_data_slew
repair_design {*}[electrical_margins]
repair_timing -setup -setup_margin [dict get {sam_partition 0.15 tropea_sam 0.35} $level] -skip_buffer_removal
set hold_margin [dict get {sam_partition 0.10 tropea_sam 0.05} $level]
# At the top the hold misses lie on long scan nets to the far pair, which cross the spine where no
# cell can stand. A delay cell there drove up to 482 fF against its limit, so plain buffers serve.
if {$level eq "tropea_sam"} {
  set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}
repair_timing -hold -hold_margin $hold_margin -setup_margin [hold_setup_margin]
repair_design {*}[electrical_margins]
detailed_placement
file delete -force $level_dir/congestion_repair.rpt
route_globally timing_repair -allow_congestion -congestion_iterations 50 -congestion_report_file $level_dir/congestion_repair.rpt -verbose
estimate_parasitics -global_routing
report_corners timing_repair

# ANTENNAS
# Diodes now cost a reroute of their nets only. Detailed routing repairs what is left. Where the
# route kept overflows, repair_antennas drops the global routes (EST-0005 on the next estimate, in
# the derivative's top), so the antennas are left to the detailed route stage.
if {[file exists $level_dir/congestion_repair.rpt]} {
  puts "ANTENNA global_route: the route kept overflows, antennas are left to detailed routing"
} else {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
}
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies
check_endpoints

# REPORTS
if {$level eq "tropea_sam"} {
  source $::env(FLOW_DIR)/top/spine.tcl
}
estimate_parasitics -global_routing
report_corners global_route
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -scenes slow
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_tree global_route
save_stage global_route
