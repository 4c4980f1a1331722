# Times the assertion of the core reset into the SRAMs whose contents a core reset keeps.
# The reset asserts on a clk edge and clears flops through their RESET_B pins, so those
# clear arcs are timed like data: every kept SRAM input must settle inside the cycle.
# One corner a run (CORNER), in the mode that SIGNOFF_MODE names. The final layout is timed
# with its extracted parasitics and propagated clocks, and the run fails without them; an
# earlier stage gets placement estimates and ideal clocks.
source $::env(FLOW_DIR)/common.tcl
set stage $::env(STAGE)
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
load_stage $stage
if {$stage eq "final"} {
  set spef $level_dir/final_$corner.spef
  if {![file exists $spef]} {
    puts "RESET_SRAM FAIL: $spef is missing"
    exit 1
  }
  read_spef $spef
  set_propagated_clock [all_clocks]
  puts "RESET_SRAM $level stage final, corner $corner, extracted parasitics, propagated clocks"
} else {
  estimate_parasitics -placement
  puts "RESET_SRAM $level stage $stage, corner $corner, placement estimates, ideal clocks"
}
set sta_preset_clear_arcs_enabled 1

set kept [dict get {
  sam_partition {u_sram_a.u_macro u_sram_b.u_macro}
  tropea_sam {u_core.u_classify.u_class_table.u_macro}
} $level]
if {[info exists ::env(KEPT_SRAMS)]} {
  set kept $::env(KEPT_SRAMS)
}
set source [dict get {sam_partition rst_n_q* tropea_sam u_core_reset.stage2*} $level]

set pins {}
foreach name $kept {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    lappend pins $pin
  }
}
set clock_pin [get_pins $source/CLK]
if {[llength $pins] == 0 || [llength $clock_pin] != 1} {
  puts "RESET_SRAM FAIL: kept SRAM pins or reset flop not found"
  exit 1
}

set failed 0
foreach side {max min} {
  set paths [find_timing_paths -from $clock_pin -to $pins -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "RESET_SRAM FAIL $side: no timed path from the reset flop to the kept SRAMs"
    set failed 1
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set status [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$slack < 0} {
    set failed 1
  }
  puts [format "RESET_SRAM %s %s %s corner %s slack %.3f ns" $status $level $side $corner $slack]
  report_checks -from $clock_pin -to $pins -path_delay $side
}
exit $failed
