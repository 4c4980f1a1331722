# CHANNEL BLOCKAGES
# Every net to a partition runs in the spine. The die margins around the array and the channels
# between the top region and the pairs, except where they open onto the spine, are blocked on every
# routing layer. The partition's abstract leaves its own margins of 4 to 7 um open, so the blockages
# reach over them. Without this the global router sent a far clock branch under the lower pair along
# the die edge, 2.8 mm against 1.4 mm, with 1 ns of slew at the partition pin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_insts sam_partition]]
set near_lower [[lindex $partitions 0] getBBox]
set near_upper [[lindex $partitions 1] getBBox]
set far_lower [[lindex $partitions 2] getBBox]
set die [$block getDieArea]
set overlap [ord::microns_to_dbu 8.0]
# The blockages keep 2 um from the top region's rows, because a blockage that touches a cell's
# Metal1 and Metal2 pins leaves spacing errors that the detailed router cannot repair.
set west [expr {[$near_lower xMin] - [ord::microns_to_dbu 18.0]}]
set spine_low [$near_lower yMax]
set spine_high [$near_upper yMin]
set boxes {}
# die margins south, north and east of the array
lappend boxes [list $west [$die yMin] [$die xMax] [expr {[$near_lower yMin] + $overlap}]]
lappend boxes [list $west [expr {[$near_upper yMax] - $overlap}] [$die xMax] [$die yMax]]
lappend boxes [list [expr {[$far_lower xMax] - $overlap}] [$die yMin] [$die xMax] [$die yMax]]
# channels west of each pair, below and above the spine
set channels [list [list $west [expr {[$near_lower xMin] + $overlap}]] \
  [list [expr {[$near_lower xMax] - $overlap}] [expr {[$far_lower xMin] + $overlap}]]]
foreach span $channels {
  lassign $span channel_west channel_east
  lappend boxes [list $channel_west [$die yMin] $channel_east $spine_low]
  lappend boxes [list $channel_west $spine_high $channel_east [$die yMax]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  foreach box $boxes {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
  }
}

# SPINE LAYERS
# Between the near pair's pin fields and the far pair's, the spine carries only the far pair's nets,
# about 1.3 mm long. Metal1 is blocked there, so they run on Metal3 and Metal5, and Metal1 serves the
# short hops at the mouth. A far clock branch on Metal1 had 1.4 ns of slew at its pin.
set pin_west 1e12
set pin_east 0
foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_west [expr {min($pin_west, [$box xMin])}]
      set pin_east [expr {max($pin_east, [$box xMax])}]
    }
  }
}
set clearance [ord::microns_to_dbu 20.0]
set through_west [expr {[$near_lower xMin] + $pin_east + $clearance}]
set through_east [expr {[$far_lower xMin] + $pin_west - $clearance}]
odb::dbObstruction_create $block [$tech findLayer Metal1] $through_west $spine_low $through_east $spine_high
puts [format "CHANNELS %d blockages on six layers around the array, Metal1 blocked in the spine from %.1f to %.1f um" \
  [llength $boxes] [ord::dbu_to_microns $through_west] [ord::dbu_to_microns $through_east]]
