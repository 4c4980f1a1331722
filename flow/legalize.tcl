source $::env(FLOW_DIR)/common.tcl
set stage $::env(STAGE)
if {$stage eq "cts"} {
  set ::clock_tree_built 1
}

# The database is read by its bare name from its own folder, because the mirroring pass below
# depends on the heap's layout and the length of the path changes it. From a LEVEL_DIR of 39 to 54
# characters the top's tree stage mirrored hold12982 the other way.
set start [pwd]
cd $level_dir
read_db ${stage}_repaired.odb
cd $start
read_constraints
source $platform/setRC.tcl
if {$stage eq "cts"} {
  set_propagated_clock [all_clocks]
}

# DETAILED PLACEMENT
# In a session of its own, from the repaired database read afresh. In the session that built the
# top's tree and repaired it, the mirroring pass left other cells mirrored from one run to the next,
# from equal placements. Read afresh, it came out the same in every run.
detailed_placement
optimize_mirroring

# Spare cells and revision ties stay where placement legalized them, as whole clusters beside
# their registers, while the tree and the repairs add cells round them.
if {$stage eq "place"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || [string match {u_apb.u_revision.*} [string map {\\ {}} [$inst getName]]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies
check_endpoints

# REPORTS
estimate_parasitics -placement
if {$stage eq "cts"} {
  report_corners cts
  report_design_area
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -scenes slow
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -scenes fast
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_tree cts
} else {
  report_setup place
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
save_stage $stage
