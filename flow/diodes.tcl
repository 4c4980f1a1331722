source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage patch
set_routing [top_signal_layer]
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# EDGE DIODES AFTER REPAIR
# The global route stage gave each gate behind a block edge a diode of its own, but the ECO and patch
# stages then put hold and fan-out cells on those nets. A diode protects a gate only from the metal
# layer that joins them, and in build r47 the partition joined its pin diodes over Metal4, so the
# ECO's hold cell on bc_data[1] saw the top's Metal3 wire with no diode (ratio 1424 in u_part2).
# Each gate behind a block edge with no diode on its net within diode_reach gets one beside it, and
# each input pin of an SRAM or a partition whose net has no diode gets one at the pin.
set diode_reach [ord::microns_to_dbu 10.0]
set added 0

proc signal_net {term} {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

proc net_diodes {net} {
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes [$iterm getInst]
    }
  }
  return $diodes
}

proc add_diode {net x y reason} {
  global block diode_master added
  set diode [odb::dbInst_create $block $diode_master antenna_edge_$added]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts "DIODES antenna_edge_$added on [$net getName]: $reason"
  incr added
}

proc near_diode {net x y} {
  global diode_reach
  foreach diode [net_diodes $net] {
    lassign [$diode getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $diode_reach} {
      return 1
    }
  }
  return 0
}

# Each gate of a standard cell on NET without a diode in reach gets one at the cell's origin.
proc add_gate_diodes {net} {
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [$inst getMaster]
    if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![near_diode $net $x $y]} {
      add_diode $net $x $y "gate [$inst getName]/[[$load getMTerm] getName]"
    }
  }
}

global_route -start_incremental
set edge_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[llength [net_diodes $net]] == 0} {
        set box [$iterm getBBox]
        add_diode $net [$box xMin] [$box yMin] "pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    } elseif {[$master getName] eq "sam_partition"} {
      lappend edge_nets $net
    }
  }
}
if {$level eq "sam_partition"} {
  foreach bterm [$block getBTerms] {
    set net [signal_net $bterm]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      lappend edge_nets $net
    }
  }
}
foreach net $edge_nets {
  add_gate_diodes $net
}
puts "DIODES: $added diodes added on [llength $edge_nets] nets behind block edges and at macro pins"

if {$added == 0} {
  foreach suffix {.odb .def} {
    file copy -force $level_dir/patch$suffix $level_dir/diodes$suffix
  }
  exit
}

# LEGALIZATION
# Only the new diodes move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_edge_* [$inst getName]]} {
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
# Every signal wire is removed and the level is routed again from its guides, as in the patch stage.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# In build r48 the top's incremental global route stopped on congestion (GRT-0232), as the ECO
# stage's can. The level is then routed globally in full.
if {[catch {global_route -end_incremental} message]} {
  puts "DIODES: the incremental global route stopped: $message"
  route_globally diodes_reroute -allow_congestion -congestion_iterations 50 -verbose
}
set route_args [list -output_drc $level_dir/diodes_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set rounds 0
while {[check_antennas -report_file $level_dir/diodes_antenna.rpt] > 0 && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route {*}$route_args
  incr rounds
}
puts "ANTENNA diodes: [check_antennas -report_file $level_dir/diodes_antenna.rpt] nets after $rounds rounds of repair"

# CHECKS
global_connect
check_placement -verbose
check_supplies
check_routed
save_stage diodes

# REPORTS
report_markers diodes $level_dir/diodes_drc.rpt
extract_corners diodes
report_corners diodes
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -scenes slow
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -scenes fast
