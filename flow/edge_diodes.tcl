# EDGE DIODES AFTER REPAIR
# The global route stage gives each gate behind a block edge a diode, but the ECO and patch stages
# then put hold and fan-out cells on those nets, and a diode protects a gate only from the metal
# layer that joins them. Each stage therefore gives a diode to each gate behind a block edge that
# has none on its net within 10 um and none placed for it, and to each input pin of an SRAM or a
# partition whose net has none, ahead of its own legalization and reroute.

proc edge_signal_net {term} {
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

# The detailed placer can move a diode well beyond that reach in a crowded row, so a diode also
# serves the gate that it was placed for, which its property edge_gate names.
proc served {net inst} {
  set reach [ord::microns_to_dbu 10.0]
  lassign [$inst getLocation] x y
  foreach diode [net_diodes $net] {
    lassign [$diode getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
    set gate [odb::dbStringProperty_find $diode edge_gate]
    if {$gate ne "NULL" && [$gate getValue] eq [$inst getName]} {
      return 1
    }
  }
  return 0
}

proc place_diode {name net x y reason {gate ""}} {
  set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  if {$gate ne ""} {
    odb::dbStringProperty_create $diode edge_gate $gate
  }
  puts "DIODES $name on [$net getName]: $reason"
  return $diode
}

# Adds the missing diodes, named PREFIX and a count, and returns them.
proc add_edge_diodes {prefix} {
  global level
  set block [ord::get_db_block]
  set added {}

  # Block input pins, and the nets that a partition drives
  set edge_nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [edge_signal_net $iterm]
      if {$net eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {[llength [net_diodes $net]] == 0} {
          set box [$iterm getBBox]
          set reason "pin [$inst getName]/[[$iterm getMTerm] getName]"
          lappend added [place_diode $prefix[llength $added] $net [$box xMin] [$box yMin] $reason]
        }
      } elseif {[[$inst getMaster] getName] eq "sam_partition"} {
        lappend edge_nets $net
      }
    }
  }

  # The partition's input ports
  if {$level eq "sam_partition"} {
    foreach bterm [$block getBTerms] {
      set net [edge_signal_net $bterm]
      if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
        lappend edge_nets $net
      }
    }
  }

  # Gates on those nets
  foreach net $edge_nets {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set cell [$inst getMaster]
      if {![$load isInputSignal] || [$cell isBlock] || [$cell getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {![served $net $inst]} {
        lassign [$inst getLocation] x y
        set reason "gate [$inst getName]/[[$load getMTerm] getName]"
        lappend added [place_diode $prefix[llength $added] $net $x $y $reason [$inst getName]]
      }
    }
  }
  puts "DIODES: [llength $added] diodes added on [llength $edge_nets] nets behind block edges and at block pins"
  return $added
}
