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
