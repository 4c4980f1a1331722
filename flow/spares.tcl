set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# REVISION TIES
# Each bit of the ID register's metal revision has a tie-high and a tie-low cell, and a revision
# moves the bit's wire from one to the other. Both cells stand beside the read logic that the bit
# feeds, and neither is repaired, shared or replaced by the tie repair that follows. Their nets stay
# free, so that antenna repair can still reach them.
set revision_cells 0
foreach inst [$block getInsts] {
  if {![string match u_apb.u_revision.g_bit*.u_high [plain_name $inst]]} {
    continue
  }
  set prefix [string range [$inst getName] 0 end-6]
  set pair [list $inst [$block findInst ${prefix}u_low]]
  if {[lindex $pair 1] eq "NULL"} {
    error "revision tie-low cell ${prefix}u_low not found"
  }
  set load {}
  foreach cell $pair {
    set net [[$cell getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
      }
    }
  }
  if {$load eq ""} {
    error "revision bit ${prefix} drives nothing"
  }
  lassign [$load getLocation] x y
  set step [[[lindex $pair 0] getMaster] getWidth]
  foreach cell $pair {
    set x [expr {$x - $step}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    incr revision_cells
  }
}
puts "SPARES revision ties: $revision_cells cells"

# SPARE CELLS
# Every cluster holds the same mix, so that one cluster can build a small change alone. Each spare
# input is held by a tie-low cell of its own, and the flops' clock pins join the clock of the unit
# they stand in, so that a change that uses one adds no clock cell.
set spare_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_inv_2 2
  sg13g2_buf_2 1
  sg13g2_buf_4 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 2
  sg13g2_o21ai_1 2
  sg13g2_mux2_1 2
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 1
  sg13g2_dlygate4sd3_1 2
}

# Units by their registers' names: the first expression that matches names the unit, and \1 in a
# unit's name is the expression's first group. Registers that none matches form the unit other.
set spare_units [dict get {
  sam_partition {
    {column_\1} {^g_column\[(\d+)\]\.u_column\.}
    compare {^u_tree\.}
    ports {^(bc_data_q|bc_first_q|bc_valid_q|cfg_op_q|cfg_sel_q|rpt_data|rst_n_q)\M}
  }
  tropea_sam {
    pixel_input {^u_core\.(u_pixel_in|u_rsqrt)\.}
    broadcast {^u_core\.u_broadcast\.}
    classify {^u_core\.(u_merge\.|u_classify\.|rpt_q)}
    record {^u_core\.u_labeler\.u_record\.}
    labeler {^u_core\.u_labeler\.}
    apb {^u_apb\.}
    core_port {^u_core_port\.}
  }
} $level]

# Placement reach: the sign-off target is 250 um from every register to a whole cluster, and the
# legalizer and the cluster's own size take up to 50 um of it.
set spare_reach 200.0
set port_clearance 50.0
set macro_pin_clearances {50.0 40.0}

proc unit_of {name} {
  global spare_units
  foreach {unit expression} $spare_units {
    if {[regexp $expression $name -> group]} {
      return [string map [list {\1} $group] $unit]
    }
  }
  return other
}

# The clock port behind a register, through clock gates and buffers.
proc clock_port_net {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {[$net getBTermCount] > 0} {
      return $net
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return NULL
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# Registers by unit and clock port. A cluster serves the registers of its own clock, whose flops it
# can take without a new clock connection.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match sg13g2_*df* [$master getName]]} {
    continue
  }
  set name [plain_name $inst]
  set clock_net [clock_port_net [[$inst findITerm CLK] getNet]]
  if {$clock_net eq "NULL"} {
    error "SPARES no clock port found behind $name"
  }
  lappend registers [list $name "[unit_of $name] [$clock_net getName]" {*}[centre_of $inst]]
}
set registers [lsort -index 0 $registers]

# Signal pins of the level and of its macros, which a cluster keeps clear of.
proc box_in_microns {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    lappend pins [list port {*}[box_in_microns [$bpin getBBox]]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [list macro {*}[box_in_microns [$iterm getBBox]]]
    }
  }
}

# The band along each die edge that holds ports carries the port paths' wires, so no cluster stands
# in it.
set die [$block getDieArea]
set die_box [box_in_microns $die]
set port_edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [box_in_microns [$bterm getBBox]] x0 y0 x1 y1
  lassign $die_box dx0 dy0 dx1 dy1
  foreach {edge distance} [list west [expr {$x0 - $dx0}] east [expr {$dx1 - $x1}] south [expr {$y0 - $dy0}] north [expr {$dy1 - $y1}]] {
    if {$distance < 1.0 && $edge ni $port_edges} {
      lappend port_edges $edge
    }
  }
}
set edge_band 50.0
puts "SPARES no cluster within [format %.0f $edge_band] um of the port edges: $port_edges"

proc clear_of_pins {x y macro_clearance} {
  global pins port_edges edge_band die_box port_clearance
  lassign $die_box dx0 dy0 dx1 dy1
  foreach {edge distance} [list west [expr {$x - $dx0}] east [expr {$dx1 - $x}] south [expr {$y - $dy0}] north [expr {$dy1 - $y}]] {
    if {$edge in $port_edges && $distance < $edge_band} {
      return 0
    }
  }
  foreach pin $pins {
    lassign $pin kind x0 y0 x1 y1
    set clearance [expr {$kind eq "port" ? $port_clearance : $macro_clearance}]
    set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
    set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
    if {$dx + $dy < $clearance} {
      return 0
    }
  }
  return 1
}

# Row segments by row, to find free sites between the registers. Rows stop at the macros' halos, and
# the top's channels have none.
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# Crowding: the cells' share of the row area in the 60 um square round a site, from the global
# placement.
set bin 20.0
set row_area_bins {}
dict for {row_y segments} $row_segments {
  set y_bin [expr {int(([ord::dbu_to_microns $row_y] + 1.89) / $bin)}]
  foreach segment $segments {
    lassign $segment x0 x1
    for {set x_bin [expr {int($x0 / $bin)}]} {$x_bin <= int($x1 / $bin)} {incr x_bin} {
      set overlap [expr {min($x1, ($x_bin + 1) * $bin) - max($x0, $x_bin * $bin)}]
      if {$overlap > 0} {
        dict incr row_area_bins "$x_bin $y_bin" [expr {round($overlap * 3.78)}]
      }
    }
  }
}
set cell_area_bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [centre_of $inst] x y
  dict incr cell_area_bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" [expr {round([master_area $inst])}]
}

# A site may be no more crowded than three quarters of the level's 20 um bins with rows, so that
# clusters go to the sparser parts of their units and keep out of the densest logic. Where no site
# meets that, nine tenths is allowed, and then any.
set shares {}
dict for {key rows} $row_area_bins {
  if {$rows >= 0.5 * $bin * $bin} {
    lappend shares [expr {[dict exists $cell_area_bins $key] ? double([dict get $cell_area_bins $key]) / $rows : 0.0}]
  }
}
set shares [lsort -real $shares]
set crowded_limits [list [lindex $shares [expr {[llength $shares] * 3 / 4}]] [lindex $shares [expr {[llength $shares] * 9 / 10}]] 1.0]
puts "SPARES sites at most [format %.2f [lindex $crowded_limits 0]] crowded, or [format %.2f [lindex $crowded_limits 1]], or any"

proc crowding {x y} {
  global bin row_area_bins cell_area_bins
  set rows 0
  set cells 0
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key "[expr {int($x / $bin) + $dx}] [expr {int($y / $bin) + $dy}]"
      if {[dict exists $row_area_bins $key]} {
        incr rows [dict get $row_area_bins $key]
      }
      if {[dict exists $cell_area_bins $key]} {
        incr cells [dict get $cell_area_bins $key]
      }
    }
  }
  if {$rows < 0.5 * 9 * $bin * $bin} {
    return 1.0
  }
  return [expr {double($cells) / $rows}]
}

proc in_rows {x y} {
  global row_segments
  dict for {row_y segments} $row_segments {
    set y0 [ord::dbu_to_microns $row_y]
    if {$y < $y0 || $y >= $y0 + 3.78} {
      continue
    }
    foreach segment $segments {
      if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} {
        return 1
      }
    }
  }
  return 0
}

# A cluster stands on the site of one of the group's registers, clear of the pins and with room,
# that reaches at least 90% of the most target registers that any such site reaches, and of those
# on the least crowded. About 200 of the group's sites are tried, and where none of them reaches a
# target, row sites on a 10 um grid round the first target. Macro pins are kept 50 um away, or 40 um
# where a register between two SRAMs leaves no other site in reach.
proc best_site {members targets} {
  global spare_reach crowded_limits macro_pin_clearances
  set step [expr {max(1, [llength $members] / 200)}]
  set sites {}
  for {set index 0} {$index < [llength $members]} {incr index $step} {
    lappend sites [lrange [lindex $members $index] 2 3]
  }
  set grid {}
  lassign [lindex $targets 0] name group tx ty
  for {set dx -$spare_reach} {$dx <= $spare_reach} {set dx [expr {$dx + 10.0}]} {
    set span [expr {$spare_reach - abs($dx)}]
    for {set dy -$span} {$dy <= $span} {set dy [expr {$dy + 10.0}]} {
      if {[in_rows [expr {$tx + $dx}] [expr {$ty + $dy}]]} {
        lappend grid [list [expr {$tx + $dx}] [expr {$ty + $dy}]]
      }
    }
  }
  foreach macro_clearance $macro_pin_clearances {
    foreach crowded_limit $crowded_limits {
      foreach candidates [list $sites $grid] {
        set scored {}
        set most 0
        foreach site $candidates {
          lassign $site cx cy
          set crowd [crowding $cx $cy]
          if {![clear_of_pins $cx $cy $macro_clearance] || $crowd > $crowded_limit} {
            continue
          }
          set count 0
          foreach target $targets {
            if {abs([lindex $target 2] - $cx) + abs([lindex $target 3] - $cy) <= $spare_reach} {
              incr count
            }
          }
          lappend scored [list $cx $cy $count $crowd]
          set most [expr {max($most, $count)}]
        }
        if {$most == 0} {
          continue
        }
        set best {}
        foreach entry $scored {
          lassign $entry cx cy count crowd
          if {$count >= 0.9 * $most && ($best eq "" || $crowd < [lindex $best 3])} {
            set best $entry
          }
        }
        return [lrange $best 0 1]
      }
    }
  }
  error "SPARES no site clear of the pins and with room reaches [lindex $targets 0 0]"
}

proc uncovered {members sites} {
  global spare_reach
  set left {}
  foreach member $members {
    lassign $member name group x y
    set clock [lindex $group 1]
    set reached 0
    foreach site $sites {
      lassign $site cluster sx sy site_group
      if {[lindex $site_group 1] eq $clock && abs($x - $sx) + abs($y - $sy) <= $spare_reach} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend left $member
    }
  }
  return $left
}

# One cluster over each unit and clock, then more in the group with the most registers out of reach,
# placed to reach most of the registers of that clock still out of reach, until every register has
# a cluster of its clock in reach.
set sites {}
foreach group [lsort -unique [lmap register $registers {lindex $register 1}]] {
  set members [lsearch -all -inline -exact -index 1 $registers $group]
  set clusters_so_far [llength [lsearch -all -index 3 $sites "[lindex $group 0] *"]]
  lappend sites [list [lindex $group 0]_$clusters_so_far {*}[best_site $members $members] $group]
}
for {set round 0} {$round < 60} {incr round} {
  set left [uncovered $registers $sites]
  if {[llength $left] == 0} {
    break
  }
  set counts {}
  foreach member $left {
    dict incr counts [lindex $member 1]
  }
  set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set members [lsearch -all -inline -exact -index 1 $left $group]
  set targets {}
  foreach member $left {
    if {[lindex $member 1 1] eq [lindex $group 1]} {
      lappend targets $member
    }
  }
  set clusters_so_far [llength [lsearch -all -index 3 $sites "[lindex $group 0] *"]]
  lappend sites [list [lindex $group 0]_$clusters_so_far {*}[best_site $members $targets] $group]
}
if {[llength [uncovered $registers $sites]] > 0} {
  error "SPARES [llength [uncovered $registers $sites]] registers out of reach after [llength $sites] clusters"
}

# The count target is 1% of the synthesized cells.
set handle [open $level_dir/cells.rpt]
regexp {cells_total (\d+)} [read $handle] -> synthesized
close $handle
set per_cluster 0
foreach {master count} $spare_mix {
  incr per_cluster $count
}
set needed [expr {int(ceil(0.01 * $synthesized))}]
if {[llength $sites] * $per_cluster < $needed} {
  error "SPARES [llength $sites] clusters of $per_cluster cells, $needed needed"
}

# Each cluster is laid out in rows of eight cells centred on its site, a spare and its tie side by
# side, and the detailed placer puts them on the nearest free sites.
set tie_master [$db findMaster sg13g2_tielo]
set row_height 3.78
set column_width 4.8
set spare_count 0
set untouchable {}
foreach site $sites {
  lassign $site cluster x y group
  set clock_name [lindex $group 1]
  set clock_net [$block findNet $clock_name]
  set slot 0
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    set short [string range $master_name 7 end]
    for {set copy 0} {$copy < $count} {incr copy} {
      set spare [odb::dbInst_create $block $master spare_${cluster}_${short}_$copy]
      set tie [odb::dbInst_create $block $tie_master spare_${cluster}_${short}_${copy}_tie]
      set tie_net [odb::dbNet_create $block spare_${cluster}_${short}_${copy}_low]
      [$tie findITerm L_LO] connect $tie_net
      foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      foreach cell [list $spare $tie] {
        set cx [expr {$x + ($slot % 8 - 4) * $column_width}]
        set cy [expr {$y + ($slot / 8 - 2) * $row_height}]
        $cell setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
        $cell setPlacementStatus PLACED
        incr slot
      }
      # The tree builder connects and sizes the clock of a flop, so flops stay free.
      if {![$master isSequential]} {
        lappend untouchable $spare
      }
      lappend untouchable $tie
      incr spare_count
    }
  }
  set members [llength [lsearch -all -exact -index 1 $registers $group]]
  puts "SPARES cluster $cluster at [format %.1f $x] [format %.1f $y] um, $members registers of [lindex $group 0] on $clock_name"
}

# Supplies first, since no connection of a dont_touch cell can change later. The tie nets stay free,
# so that antenna repair can still reach them.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
puts "SPARES [llength $sites] clusters, $spare_count spare cells for $synthesized synthesized cells (at least $needed)"
