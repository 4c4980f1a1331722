source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
load_stage $stage
if {$stage eq "final"} {
  read_spef $level_dir/final_$corner.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARTITION CLOCK PINS
set failed 0
set pin_arrivals {}
foreach partition [lsort [lmap inst [find_insts sam_partition] {$inst getName}]] {
  set pin [sta::find_pin $partition/clk]
  lappend pin_arrivals [get_property $pin arrival_max_rise]
  puts [format "ARRIVAL %s %s/clk rise %.3f ns, slew %.3f ns" $corner $partition \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
# Release target: the partition clock pins within 0.1 ns of each other at each corner.
if {[llength $pin_arrivals] != 4} {
  puts "SPREAD FAIL $corner partition clock pins: [llength $pin_arrivals] found, four expected"
  set failed 1
} else {
  set pin_spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
  set status [expr {$pin_spread <= 0.1 ? "PASS" : "FAIL"}]
  # Judged on the final layout only. The estimate gives the far pair's unbuffered branches in the
  # spine 0.64 ns of slew against 0.36 ns routed, and at the fast corner a spread of 0.12 ns where
  # the routed tree of Release 1.4 gave 0.049 ns.
  if {$stage ne "final"} {
    set status "ESTIMATE"
  }
  puts [format "SPREAD %s %s partition clock pins: %.3f ns, target at most 0.100 ns" $status $corner $pin_spread]
  if {$status eq "FAIL"} {
    set failed 1
  }
}

# REGISTER CLOCK PINS
# Latest rising arrival at each clock pin of the level's own registers and SRAMs, by clock. The
# partitions' pins are left out; their registers follow at the view's own insertion delay.
foreach clock {clk pclk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match "u_part*" [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register clock pins on $clock"
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$clock eq "clk"} {
    set clk_spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  }
  puts [format "REGISTERS %s %s: %d pins, mean %.3f ns, earliest %.3f ns, latest %.3f ns, spread %.3f ns" \
    $corner $clock [llength $arrivals] $mean [lindex $sorted 0] [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Release target: the top's own registers and SRAMs on clk within 0.25 ns of each other.
if {$clk_spread > 0.25} {
  set failed 1
}
puts [format "SPREAD %s %s top registers on clk: %.3f ns, target at most 0.250 ns" \
  [expr {$clk_spread <= 0.25 ? "PASS" : "FAIL"}] $corner $clk_spread]
puts "CLOCK ARRIVALS [expr {$failed ? "FAIL" : "PASS"}] $corner, $stage"
exit $failed
