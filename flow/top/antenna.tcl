# PARTITION EDGE ANTENNAS
# The partitions' abstract has no antenna areas, so the checker sees neither the gates behind their
# inputs nor the gates that their outputs drive. Each input pin gets a diode beside it, which the
# detailed placer moves to the nearest row since the channels have none, and each gate of the top
# that a partition drives gets one beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

foreach partition [find_insts sam_partition] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "ANTENNA partition edges: $diodes diodes"
global_connect
detailed_placement
check_placement -verbose
