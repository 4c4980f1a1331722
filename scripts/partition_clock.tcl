source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage final
read_spef $level_dir/final_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# DRIVER ON THE CLOCK PIN
# As the timer holds it after the constraints, from its own SDC written to a scratch file.
set handle [file tempfile sdc_file partition_clock.sdc]
close $handle
write_sdc $sdc_file
set handle [open $sdc_file]
set sdc [read $handle]
close $handle
file delete $sdc_file
if {![regexp -line {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{?clk\}?\]$} $sdc -> driver]} {
  set driver none
}
puts [format "DRIVER %s clk: %s from the partition's constraints (flow/sdc/%s.sdc), pin arrival %.3f ns, slew %.3f ns;\
  the figures below are with this driver, while the top drives the pin from a sg13g2_buf_16 branch" \
  $corner $driver $level [get_property [sta::find_pin clk] arrival_max_rise] [get_property [sta::find_pin clk] slew_max_rise]]

# REGISTER CLOCK PINS
# Latest rising arrival at each register and SRAM clock pin. Every register must be on one of the
# clocks, and pclk is measured only where it exists.
set failed 0
set clocks [lmap clock [all_clocks] {get_name $clock}]
set clocked 0
foreach clock {clk pclk} {
  if {$clock ni $clocks} {
    set ports [llength [get_ports -quiet $clock]]
    puts "INSERTION $corner $clock: no such clock in the partition's constraints, $ports port named $clock"
    continue
  }
  set arrivals {}
  set macros 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "no arrival on [get_full_name $pin]"
    }
    lappend arrivals $arrival
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr macros
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register clock pins on $clock"
  }
  incr clocked [llength $arrivals]
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock $mean
  puts [format "INSERTION %s %s: %d pins (%d SRAM), mean %.3f ns, earliest %.3f ns, latest %.3f ns, from the pin driven by %s" \
    $corner $clock [llength $arrivals] $macros $mean [lindex $sorted 0] [lindex $sorted end] $driver]
}
set registers [llength [all_registers -clock_pins]]
if {$clocked != $registers} {
  puts "INSERTION FAIL $corner: $clocked of $registers register clock pins on clk and pclk"
  set failed 1
}

# Insertion target of the partition: a mean of at most 2.0 ns on clk at the slow corner.
if {$corner eq "slow"} {
  if {![dict exists $means clk]} {
    error "no insertion on clk"
  }
  set mean [dict get $means clk]
  set status [expr {$mean <= 2.0 ? "PASS" : "FAIL"}]
  puts [format "INSERTION %s slow clk mean %.3f ns, target at most 2.000 ns" $status $mean]
  if {$status eq "FAIL"} {
    set failed 1
  }
}
puts "PARTITION CLOCK [expr {$failed ? "FAIL" : "PASS"}] $corner"
exit $failed
