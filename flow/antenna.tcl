# ANTENNA DIODES AT BLOCK EDGES
# A diode or a driver protects a gate only from the metal layer that joins it to that gate on. The
# abstract of a hardened partition has no antenna areas, so check_antennas at the top sees neither
# the gates behind a partition input nor the partition's own wire to them, and the top's diodes and
# drivers reach a partition input over the top's wires, which may join it only on Metal4 or above.
# Each gate behind a block edge is therefore given a diode that its own level joins on its lowest
# metals, placed here ahead of global routing so that no later route leaves one out:
# - in the partition, a diode beside each input pin and one beside each gate that the pin drives;
# - at the top, a diode beside each partition input pin (the detailed placer moves it to the nearest
#   row, since the channels have none) and one beside each gate of the top that a partition drives;
# - at both levels, a diode beside each input pin of an SRAM, whose own wire inside the macro counts
#   towards the ratio of the gates behind the pin.
# The detailed placer moves each diode to the nearest free site.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
array set diodes {pin 0 gate 0 sram 0}

proc add_diode {kind net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master antenna_${kind}_$diodes($kind)]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes($kind)
}

proc signal_net {term} {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

# Each gate of a standard cell on NET gets a diode at the cell's origin.
proc add_gate_diodes {net} {
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && ![[$inst getMaster] isBlock]
        && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      lassign [$inst getLocation] x y
      add_diode gate $net $x $y
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set partition [expr {[$master getName] eq "sam_partition"}]
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      add_diode [expr {$partition ? "pin" : "sram"}] $net [$box xMin] [$box yMin]
    } elseif {$partition} {
      add_gate_diodes $net
    }
  }
}

if {$level eq "sam_partition"} {
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    set net [signal_net $bterm]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
    add_diode pin $net $x $y
    add_gate_diodes $net
  }
}

puts "ANTENNA block edges: $diodes(pin) diodes at block pins, $diodes(gate) beside gates, $diodes(sram) at SRAM pins"
global_connect
detailed_placement
check_placement -verbose
