source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set mode $::env(SIGNOFF_MODE)
set view $::env(VIEW_DIR)/${level}_$mode.sdc

# LAYOUT AND PARASITICS
# The parasitics are read ahead of the constraints, because at_mean_arrival picks its reference pin
# from the clock arrivals at the time the constraints are read.
read_db $level_dir/final.odb
foreach name $corners {
  read_spef -corner $name $level_dir/final_$name.spef
}

# CONSTRAINTS
read_sdc $level_dir/final.sdc
write_sdc -no_timestamp -digits 6 $view

# CHECKS
# Every line must be a plain SDC command, and every port delay must keep its reference pin.
set sdc_commands {current_design create_clock create_generated_clock set_clock_groups set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_input_delay set_output_delay set_load
  set_driving_cell set_input_transition set_case_analysis set_timing_derate set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout}
set handle [open $view]
set text [read $handle]
close $handle
set problems {}
set required {create_clock set_propagated_clock set_case_analysis set_input_delay set_output_delay set_load set_driving_cell}
set found {}
foreach command $required {
  dict set found $command 0
}
foreach line [split [regsub -all {\\\n\s*} $text " "] \n] {
  if {![regexp {^\s*([^#\s]\S*)} $line -> command]} {
    continue
  }
  if {$command ni $sdc_commands} {
    lappend problems "no SDC command: $line"
    continue
  }
  dict incr found $command
  if {$command in {set_input_delay set_output_delay} && [string first -reference_pin $line] < 0} {
    lappend problems "no reference pin: $line"
  }
}
if {[string first /opt/signoff $text] >= 0} {
  lappend problems "refers to /opt/signoff"
}
foreach command $required {
  if {[dict get $found $command] == 0} {
    lappend problems "no $command"
  }
}
if {[dict get $found create_clock] != [dict get $found set_propagated_clock]} {
  lappend problems "[dict get $found create_clock] clocks, [dict get $found set_propagated_clock] propagated"
}
set scan_value [expr {$mode eq "shift" ? 1 : 0}]
if {[string first "set_case_analysis $scan_value \[get_ports {scan_en}\]" $text] < 0} {
  lappend problems "scan_en is not at $scan_value"
}
if {[llength $problems] > 0} {
  error "VIEW SDC FAIL $view: [join $problems {; }]"
}
puts "VIEW SDC PASS $view: [dict size $found] kinds of command, [tcl::mathop::+ {*}[dict values $found]] commands"
