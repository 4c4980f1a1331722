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
