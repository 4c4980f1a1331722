source $::env(FLOW_DIR)/common.tcl
load_stage pdn
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# Target density: the cells' share of the free rows, plus room for repair.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [master_area $inst]}]
  }
}
set density [expr {min(0.85, $cell_area / $row_area + 0.12)}]
puts "PLACE cells [format %.0f $cell_area] um2 rows [format %.0f $row_area] um2 density [format %.3f $density]"

# The partition's placement is not timing driven, the setting with which scan insertion on IHP is
# known to run. The top's is: wirelength alone spread the pixel input's squarer and the broadcast's
# rounding over 450 um of the region (run records, Top region arrangement).
# The timing-driven passes keep none of their own repairs (-keep_resize_below_overflow 0), since
# buffers on the scan nets stop the stitching that follows.
if {$level eq "tropea_sam"} {
  global_placement -density $density -timing_driven -keep_resize_below_overflow 0
} else {
  global_placement -density $density
}

# SCAN CHAINS
# The chains use the RTL's own scan ports, which synthesis tied off, and are stitched by location.
source $::env(FLOW_DIR)/[dict get {sam_partition partition tropea_sam top} $level]/scan.tcl

# PORT BUFFERS
# No repair step may pick the weakest buffer. Its fan-out trees were the slowest paths of the
# partition (0.8 to 1 ns a stage), and the clock tree sets its own cells later.
set_dont_use sg13g2_buf_1
buffer_ports -buffer_cell sg13g2_buf_2
global_placement -density $density -incremental

# New cells join the supply nets by the rules of the grid stage.
global_connect

# CHECKS
check_macros
check_supplies -floorplanning
check_endpoints
estimate_parasitics -placement
report_setup global_place
save_stage global_place
