source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage final
read_spef $level_dir/final_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARTITION CLOCK PINS
foreach partition [lsort [lmap inst [find_insts sam_partition] {$inst getName}]] {
  set pin [sta::find_pin $partition/clk]
  puts [format "ARRIVAL %s %s/clk rise %.3f ns, slew %.3f ns" $corner $partition \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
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
  puts [format "REGISTERS %s %s: %d pins, mean %.3f ns, earliest %.3f ns, latest %.3f ns, spread %.3f ns" \
    $corner $clock [llength $arrivals] $mean [lindex $sorted 0] [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
