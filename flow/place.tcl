source $::env(FLOW_DIR)/common.tcl
load_stage global_place
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
report_setup repair_design

# SETUP REPAIR
# Hold is repaired after the clock tree, against the built tree.
set setup_margin 0.1
repair_timing -setup -setup_margin $setup_margin -verbose
report_setup repair_timing

# REBUFFER CHAINS
# repair_timing strings single-fanout buffers in series, up to 35 stacked on one spot, which then
# cost more than they gain. Chains of three and more are removed and the paths repaired once more,
# and whatever that strings again goes the same way before a last pass without new buffers.
proc buffer_chains {} {
  set next {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set net [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $net eq "NULL" || [$input getBTermCount] > 0 || [$net getBTermCount] > 0} {
      continue
    }
    if {[$net getITermCount] != 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$sink getMaster] getName]]} {
        dict set next [$inst getName] [$sink getName]
      }
    }
  }
  set sinks [dict values $next]
  set chains {}
  dict for {head tail} $next {
    if {$head in $sinks} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

proc repair_without_chains {stage args} {
  global setup_margin
  set lengths [lsort -integer -decreasing [lmap chain [buffer_chains] {llength $chain}]]
  puts "CHAINS before $stage: [llength $lengths] chains, longest [lrange $lengths 0 9]"
  set chained {}
  foreach chain [buffer_chains] {
    if {[llength $chain] >= 3} {
      lappend chained {*}$chain
    }
  }
  if {[llength $chained] == 0} {
    return
  }
  remove_buffers {*}$chained
  estimate_parasitics -placement
  report_setup "$stage, [llength $chained] chained buffers removed"
  repair_timing -setup -setup_margin $setup_margin {*}$args
  report_setup $stage
}

repair_without_chains second_repair
repair_without_chains last_repair -sequence unbuffer,sizeup,swap,clone,split
set lengths [lsort -integer -decreasing [lmap chain [buffer_chains] {llength $chain}]]
puts "CHAINS left: [llength $lengths] chains, longest [lrange $lengths 0 9]"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies
check_endpoints

# REPORTS
estimate_parasitics -placement
report_setup place
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage place
