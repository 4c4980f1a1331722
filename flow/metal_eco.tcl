source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set released_dir $::env(RELEASED_DIR)

# START DATABASE
# A metal-only change is only valid on the released layout, so the stage stops unless the released
# DEF and GDS equal the checksums recorded at the release.
set handle [open $::env(RELEASE_CHECKSUMS)]
set recorded [read $handle]
close $handle
foreach file {final.def final.gds} {
  if {![regexp -line "^(\[0-9a-f\]{64})  $level/$file\$" $recorded -> expected]} {
    error "METAL ECO: no released checksum for $level/$file in $::env(RELEASE_CHECKSUMS)"
  }
  set found [lindex [exec sha256sum $released_dir/$file] 0]
  if {$found ne $expected} {
    error "METAL ECO: $released_dir/$file is not the released one (sha256 $found, released $expected)"
  }
  puts "METAL ECO start $level/$file equals the release, sha256 $expected"
}
read_db $released_dir/final.odb
read_constraints
source $platform/setRC.tcl
set_routing [top_signal_layer]
set block [ord::get_db_block]

# PATCH COMMANDS
# A dont_touch spare or tie is released only while its pins move.
set touched_nets {}
set used_spares {}
set new_nets {}

proc find_pin {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "METAL ECO: pin $name not found"
  }
  return $iterm
}

proc move_pin {iterm net} {
  global touched_nets used_spares
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    lappend used_spares [$inst getName]
  }
  set held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    lappend touched_nets $old
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  lappend touched_nets $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
}

# insert_spare SPARE LOAD: the spare's input joins the load pin's net, and its output drives the
# load pin alone, on a new net.
proc insert_spare {spare_name load_name} {
  set block [ord::get_db_block]
  set spare [$block findInst $spare_name]
  if {$spare eq "NULL" || ![string match spare_* $spare_name]} {
    error "METAL ECO: $spare_name is not a spare cell"
  }
  set load [find_pin $load_name]
  # A partition input at the top has an antenna diode beside it on the old net, which the patch
  # would have to move as well.
  if {[[[$load getInst] getMaster] getName] eq "sam_partition"} {
    error "METAL ECO: $load_name is a partition pin; move its antenna diode with connect_pin in the patch"
  }
  set net [$load getNet]
  set inputs {}
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set output [$spare getFirstOutput]
  if {[llength $inputs] != 1 || $output eq "NULL"} {
    error "METAL ECO: $spare_name is not a buffer or delay cell"
  }
  move_pin [lindex $inputs 0] $net
  set new_net [odb::dbNet_create $block ${spare_name}_out]
  move_pin $output $new_net
  move_pin $load $new_net
  puts "METAL ECO $spare_name ([[$spare getMaster] getName]) now drives $load_name from [$net getName]"
}

# connect_pin PIN NET: moves a pin onto another net, such as a revision bit onto the other tie.
proc connect_pin {pin_name net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "METAL ECO: net $net_name not found"
  }
  move_pin [find_pin $pin_name] $net
  puts "METAL ECO $pin_name now on $net_name"
}

# add_net NAME: a new net for a spare's output.
proc add_net {name} {
  global new_nets
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "METAL ECO: net $name exists already"
  }
  odb::dbNet_create $block $name
  lappend new_nets $name
  puts "METAL ECO new net $name"
}

# The worst setup path at the slow corner and hold path at the fast corner through each new net.
proc report_patch_paths {stage} {
  global new_nets corners
  foreach name $new_nets {
    set net [get_nets $name]
    set line "PATCH PATH $stage $name:"
    foreach {corner delay} {slow max fast min} {
      set scene_args {}
      if {[llength $corners] > 1} {
        set scene_args [list -scenes $corner]
      }
      set path [lindex [find_timing_paths -through $net -path_delay $delay {*}$scene_args] 0]
      if {$path eq ""} {
        append line " $corner $delay unconstrained"
      } else {
        append line [format " %s %s %.3f ns to %s" $corner $delay [sta::time_sta_ui [$path slack]] \
          [get_full_name [$path pin]]]
      }
    }
    puts $line
  }
}

# PATCH
global_route -start_incremental
set placement_before {}
foreach inst [$block getInsts] {
  lappend placement_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
source $::env(ECO_PATCH)
set touched_nets [lsort -unique $touched_nets]
set used_spares [lsort -unique $used_spares]
puts "METAL ECO patch [file tail $::env(ECO_PATCH)]: [llength $used_spares] spare cells connected, [llength $touched_nets] nets touched"
foreach spare $used_spares {
  puts "METAL ECO spare used $spare ([[[$block findInst $spare] getMaster] getName])"
}
foreach net $touched_nets {
  puts "METAL ECO touched net [$net getName] ([$net getITermCount] pins)"
}

# No cell may have moved, changed or come or gone.
set placement_after {}
foreach inst [$block getInsts] {
  lappend placement_after [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
if {$placement_after ne $placement_before} {
  error "METAL ECO: the patch changed the base layers"
}

# REROUTE
# Only the touched nets lose their wires and are routed again.
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# GLOBAL ROUTE
# A patch is judged on its global routes first: with METAL_ECO_STOP=global_route the stage ends
# here with the slack through each new net on the global routes' estimate.
if {[info exists ::env(METAL_ECO_STOP)] && $::env(METAL_ECO_STOP) eq "global_route"} {
  estimate_parasitics -global_routing
  report_corners metal_eco_global_route
  report_patch_paths global_route
  save_stage global_route
  exit
}

# RELEASED WIRES
# The router also takes up nets that the patch did not touch, wherever it reads their released
# routes as breaking a rule, such as the clock branches' double spacing at the top's spine mouth,
# which sign-off holds to the LEF's spacing. In the top's first rehearsal one branch came back open
# at its partition pin. Each untouched net keeps a copy of its released wire as its global wire,
# which the router does not read. After the route, a net that the router changed away from the
# patch gets its copy back. A net whose pins lie within 20 um of the touched nets' pins keeps its
# new wire, since the router may have moved it to make room for them: in the top's rehearsal on
# trial t36 the released wire of such a neighbour shorted the spare's new input wire.
set touched_names [lmap net $touched_nets {$net getName}]
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $touched_names [$net getName]] >= 0} {
    continue
  }
  [odb::dbWire_create $net 1] append [$net getWire]
  lappend held_nets $net
}

set route_args [list -output_drc $level_dir/metal_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

proc same_wire {wire other} {
  if {$wire eq "NULL" || [$wire length] != [$other length]} {
    return 0
  }
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {[$wire getOpcode $index] != [$other getOpcode $index] || [$wire getData $index] != [$other getData $index]} {
      return 0
    }
  }
  return 1
}

# The box of a net's pins, as {x_min y_min x_max y_max} in database units, or empty.
proc pin_box {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points $x $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend points [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  if {$points eq ""} {
    return {}
  }
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set reach [ord::microns_to_dbu 20.0]
set touched_boxes {}
foreach net $touched_nets {
  set box [pin_box $net]
  if {$box ne ""} {
    lassign $box x0 y0 x1 y1
    lappend touched_boxes [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  }
}

proc near_patch {net} {
  global touched_boxes
  set box [pin_box $net]
  if {$box eq ""} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  foreach touched $touched_boxes {
    lassign $touched u0 v0 u1 v1
    if {$x0 <= $u1 && $x1 >= $u0 && $y0 <= $v1 && $y1 >= $v0} {
      return 1
    }
  }
  return 0
}

set restored 0
set neighbours 0
foreach net $held_nets {
  set held [$net getGlobalWire]
  if {![same_wire [$net getWire] $held]} {
    if {[near_patch $net]} {
      incr neighbours
      puts "METAL ECO neighbour keeps its new wire: [$net getName]"
    } else {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      [odb::dbWire_create $net] append $held
      incr restored
      puts "METAL ECO released wire put back: [$net getName]"
    }
  }
  odb::dbWire_destroy $held
}
puts "METAL ECO released wires put back on $restored of [llength $held_nets] untouched nets; $neighbours neighbours of the patch keep their new wires"

# ANTENNAS
# Diodes would change the base layers, and jumpers from repair_antennas left the rerouted nets open,
# so a violation stops the stage for a patch that splits the long wire at a spare.
set antennas [check_antennas -report_file $level_dir/metal_eco_antenna.rpt]
puts "ANTENNA metal_eco: $antennas nets"

# CHECKS
global_connect
check_placement -verbose
check_supplies
check_routed
flow_check antennas [expr {$antennas > 0 ? [list "$antennas nets over the antenna ratio"] : {}}]

# HAND-OFF FILES
save_stage final
write_verilog $level_dir/final.v
file copy -force $::env(FLOW_DIR)/sdc/$level.sdc $level_dir/final.sdc
report_markers metal_eco $level_dir/metal_eco_drc.rpt

# REPORTS
extract_corners final
report_corners metal_eco
report_patch_paths final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -scenes slow
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -scenes fast
# After extraction this report can stop the session (as in the patch stage), so its error is printed.
if {[catch {report_check_types -max_slew -max_capacitance -max_fanout -violators} message]} {
  puts "METAL ECO report_check_types stopped: $message"
}
