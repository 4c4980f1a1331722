source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/edge_diodes.tcl
set ::clock_tree_built 1

# ROUNDS
# The stage runs up to three times, each in a session of its own, because extraction drops the
# router's patches from the session's database. A round repairs on its own extraction of the last
# round's layout and routes the level again, about ten minutes at the top.
set round $::env(PATCH_ROUND)
set input_stage [expr {$round == 1 ? "eco" : "patch"}]
load_stage $input_stage
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set_routing [top_signal_layer]
set block [ord::get_db_block]

# EXTRACTED TIMING
# The ECO stage writes no parasitics when it passes its input on, so each round extracts its own.
extract_corners patch_input_$round
report_corners patch_input_$round

# Pins over the slew or capacitance limit, as the checker lists them.
proc electrical_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  # SRAM pins within 15% of their limits too (0.5952 ns of slew, 64 fF on an output), because each
  # reroute moves wires. Build r11b ended with a label SRAM address at 0.5978 ns and a descriptor
  # output at 64 fF in sign-off.
  set slow [sta::find_scene slow]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sam_partition"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isInputSignal]} {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > 0.85 * 0.5952} {
          lappend pins [get_full_name $pin]
        }
      } elseif {[$iterm isOutputSignal]} {
        if {[sta::Net_capacitance [get_nets -of_objects $pin] $slow max] > 0.85 * 64e-15} {
          lappend pins [get_full_name $pin]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The global router follows the edits from here, and routes the changed nets again at the end.
global_route -start_incremental
set edits 0
set new_nets {}

# ELECTRICAL
# A net over its slew or capacitance limit after routing is long, and its driver is a small gate or
# a flop or an SRAM output. A buf_8 beside the driver takes over all its loads, so the driver sees
# one input pin.
foreach pin_name [electrical_violators] {
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK" || [lsearch $new_nets [$net getName]] >= 0} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    puts "PATCH $pin_name: net [$net getName] has no driving cell, left as it is"
    continue
  }
  # Beside the driving pin, since an SRAM's origin can lie hundreds of microns from its pins.
  lassign [$driver getAvgXY] found x y
  set name patch_buffer_$edits
  # The tool appends a number to the names that it is given.
  set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets -of_objects [sta::find_pin $pin_name]] \
    -buffer_cell sg13g2_buf_8 -buffer_name $name -net_name patch_net_$edits \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
  lappend new_nets [$net getName] [[[$buffer findITerm X] getNet] getName]
  puts "PATCH $pin_name: [$buffer getName] drives the loads of [$net getName] from [[$driver getInst] getName]"
  incr edits
}

# SETUP
# Setup misses left after the ECO stage are listed and left to the next run.
foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0.0 -scenes slow] {
  puts [format "PATCH setup miss at %s: %.3f ns, left as it is" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}

# HOLD
# A buf_8 on a long net can take away the hold that the weak driver's slow edge gave. In build r12
# the buffers on the label SRAM's address nets left -0.091 ns of hold there at the slow corner. Each
# endpoint that misses hold at either corner gets a delay cell right in front of it, where setup at
# the endpoint has 0.6 ns to give. The top keeps 0.04 ns, for its hold target of 0.03 ns at the
# fast corner.
set hold_endpoints {}
set hold_floor [dict get {sam_partition 0.0 tropea_sam 0.04} $level]
foreach scene {slow fast} {
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max $hold_floor -scenes $scene] {
    lappend hold_endpoints [get_full_name [get_property $path endpoint]]
  }
}
foreach endpoint [lsort -unique $hold_endpoints] {
  set pin [sta::find_pin $endpoint]
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] eq "sam_partition"} {
    puts "PATCH hold miss at $endpoint: a partition pin in the channel, left as it is"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < 0.6} {
    puts [format "PATCH hold miss at %s: setup %.3f ns, left as it is" $endpoint $setup]
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name patch_hold_$edits -net_name patch_hold_net_$edits \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
  puts "PATCH [$buffer getName] delays $endpoint, whose setup has [format %.3f $setup] ns"
  incr edits
}

# EDGE DIODES
incr edits [llength [add_edge_diodes patch_diode_${round}_]]

# A round without repairs passes its input on. Only the first round copies it.
if {$edits == 0} {
  puts "PATCH round $round: nothing to repair"
  if {$round == 1} {
    foreach suffix {.odb .def} {
      file copy -force $level_dir/eco$suffix $level_dir/patch$suffix
    }
  }
  foreach suffix {.odb .def} {
    file mtime $level_dir/patch$suffix [clock seconds]
  }
  exit
}

# LEGALIZATION
# Only the new buffers and diodes move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match patch_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# REROUTE
# The detailed router does not take old wires as a start: with them loaded it routes every guide
# again on top of them, and so left the partition clock branches open at the partitions' pins. Every
# signal wire is removed, and the level is routed again from its guides, as in the ECO stage.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args [list -output_drc $level_dir/patch_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set rounds 0
while {[check_antennas -report_file $level_dir/patch_antenna.rpt] > 0 && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route {*}$route_args
  incr rounds
}
puts "ANTENNA patch round $round: [check_antennas -report_file $level_dir/patch_antenna.rpt] nets after $rounds rounds of repair"

# CHECKS
global_connect
check_placement -verbose
check_supplies
check_routed
save_stage patch

# REPORTS
report_markers patch $level_dir/patch_drc.rpt
extract_corners patch
report_corners patch_$round
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -scenes slow
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -scenes fast
# In round 3 of build r11b this report stopped the session with 'invalid command name "-violators"'
# after its slew table, once the database had been saved; the error is printed and the stage goes on.
if {[catch {report_check_types -max_slew -max_capacitance -max_fanout -violators} message]} {
  puts "PATCH report_check_types stopped: $message"
}
