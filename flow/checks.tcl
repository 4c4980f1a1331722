# FLOW CHECKS
# Each check prints one line and stops the stage on a failure, so that make fails there.

proc flow_check {name failures} {
  if {[llength $failures] == 0} {
    puts "FLOW CHECK $name PASS"
    return
  }
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  if {[llength $failures] > 20} {
    puts "  and [expr {[llength $failures] - 20}] more"
  }
  error "FLOW CHECK $name FAIL"
}

# Scan inputs and outputs count as endpoints too, so this runs once the chains are stitched.
proc check_endpoints {} {
  utl::redirectStringBegin
  set clean [check_setup -verbose]
  set text [utl::redirectStringEnd]
  set failures {}
  if {!$clean} {
    set failures [split [string trim $text] "\n"]
  }
  flow_check constrained $failures
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set failures {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name reaches outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend failures "$name origin $x $y is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    lappend failures "no macro found"
  }
  flow_check macros $failures
}

# Before detailed placement the cells are off the rows and miss the rails, so the grid is then
# checked in floorplanning mode, which leaves the cells out. Their supply pins are checked by net.
proc check_supplies {{grid_options {}}} {
  check_power_grid -net VDD {*}$grid_options
  check_power_grid -net VSS {*}$grid_options
  set failures {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  flow_check supplies $failures
}

proc report_setup {stage} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "TIMING %s: worst slack %.3f tns %.2f" $stage $wns $tns]
}

# Setup and hold at each loaded corner, one line each.
proc report_corners {stage} {
  global corners
  foreach name $corners {
    if {[llength $corners] > 1} {
      set scene [sta::find_scene $name]
      set setup [sta::worst_slack_scene $scene max]
      set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
      set hold [sta::worst_slack_scene $scene min]
      set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
    } else {
      set setup [sta::worst_slack_cmd max]
      set setup_tns [sta::total_negative_slack_cmd max]
      set hold [sta::worst_slack_cmd min]
      set hold_tns [sta::total_negative_slack_cmd min]
    }
    puts [format "TIMING %s %s: setup wns %.3f tns %.2f hold wns %.3f tns %.2f" $stage $name \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]
  }
}

# Insertion delay: the mean clock arrival at the registers at the slow corner, without the source
# latency that the partition's constraints assume. This zeroes that latency, so it runs last in a stage.
proc report_clock_tree {stage} {
  global corners
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clkbuf|clkload|delaybuf|clk_)} [$inst getName]]} {
      incr buffers
    }
  }
  set_clock_latency -source 0 [all_clocks]
  report_clock_latency -clocks [get_clocks clk]
  if {[llength $corners] > 1} {
    set insertion [mean_clock_arrival clk slow]
  } else {
    set insertion [mean_clock_arrival clk]
  }
  puts [format "CLOCK %s: insertion delay %.3f ns at slow, %d tree cells" $stage $insertion $buffers]
}

# Global routing with its overflow, read from the router's congestion table (Total row, last column).
proc route_globally {stage args} {
  utl::teeStringBegin
  global_route {*}$args
  set text [utl::teeStringEnd]
  if {[regexp -line {^Total\s.*\s(\d+)\s*$} $text -> overflow]} {
    puts "OVERFLOW $stage: $overflow"
  } else {
    puts "OVERFLOW $stage: no congestion table"
  }
}

# Router violations left, counted in its report.
proc report_markers {stage report} {
  set count 0
  if {[file exists $report]} {
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "DRC $stage: $count markers"
}

# Every signal net with two or more pins has wires.
proc check_routed {} {
  set failures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
      lappend failures "[$net getName] has no wires"
    }
  }
  flow_check routed $failures
}

# WIRES THAT EXTRACT OPEN
# The extractor can read a routed net as two unconnected parts, depending on the order in which the
# router wrote the net's wire paths. In build r38 the top's _10909_ (an o21ai_1 into seven gates)
# extracted so in the flow's and in sign-off's parasitics, while routing, antenna and LVS passed.
# Written again with its paths in reverse order, the same shapes extracted as one tree with the same
# thirteen resistors. These procedures find such nets from the timer's annotation of the extracted
# parasitics, and write their wires again in that order.

# The extractor rewrites the wires that it reads into an ordered form, in memory, so a stage saves its
# database before it extracts, and the wires are written again from a database read afresh: the fill
# stage lists the nets once it has saved, and the final stage writes them again before it saves.
proc list_open_wires {file} {
  global platform level_dir corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $level_dir/open_wires.spef
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $level_dir/open_wires.spef
    } else {
      read_spef $level_dir/open_wires.spef
    }
  }
  file delete $level_dir/open_wires.spef
  set nets [partial_parasitic_nets]
  set handle [open $file w]
  foreach name $nets {
    puts $handle $name
  }
  close $handle
  puts "OPEN WIRES: [llength $nets] nets extract open: $nets"
}

proc mend_open_wires {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "FLOW CHECK parasitics FAIL: listed net $name is not in the database"
    }
    puts "OPEN WIRES $name: [write_wire_reversed $net] paths written again in reverse order"
  }
}

# Nets whose driver has parasitics that reach only some of its loads.
proc partial_parasitic_nets {} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::redirectStringEnd]
  set lines [split $text "\n"]
  set start -1
  set count -1
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} [lindex $lines $i] -> count]} {
      set start $i
      break
    }
  }
  if {$start < 0} {
    error "FLOW CHECK parasitics FAIL: no count of partially annotated drivers in the timer's report"
  }
  set block [ord::get_db_block]
  set nets {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "" && $pin ne "NULL"} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "FLOW CHECK parasitics FAIL: driver $name is neither a pin nor a port"
      }
      set net [$bterm getNet]
    }
    lappend nets [$net getName]
  }
  if {[llength $nets] != $count} {
    error "FLOW CHECK parasitics FAIL: $count partially annotated drivers counted, [llength $nets] read"
  }
  return $nets
}

# Writes a net's wire again with the same paths, points, vias and patches in reverse order. Any other
# element of the wire stops the stage, since it would be lost.
proc write_wire_reversed {net} {
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 {
        if {$path ne ""} {
          lappend paths $path
        }
        set path [list [[$decoder getLayer] getName] [$decoder getWireType] {}]
      }
      4 { lset path 2 end+1 [list point {*}[$decoder getPoint]] }
      7 { lset path 2 end+1 [list via [[$decoder getTechVia] getName]] }
      8 {
        set id [$decoder getJunctionId]
        set deltas {}
        for {set k 0} {$k < 4} {incr k} {
          lappend deltas [$wire getData [expr {$id + $k}]]
        }
        lset path 2 end+1 [list rect {*}$deltas]
      }
      12 { break }
      default { error "FLOW CHECK parasitics FAIL: [$net getName] has wire element $opcode, which is not written again" }
    }
  }
  lappend paths $path
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path [lreverse $paths] {
    lassign $path layer type items
    $encoder newPath [$tech findLayer $layer] $type
    foreach item $items {
      switch [lindex $item 0] {
        point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        via { $encoder addTechVia [$tech findVia [lindex $item 1]] }
        rect { $encoder addRect {*}[lrange $item 1 end] }
      }
    }
  }
  $encoder end
  return [llength $paths]
}
