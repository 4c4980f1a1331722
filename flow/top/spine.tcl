# SPINE CONGESTION
# Global routes that enter the spine at its mouth, by layer, against the tracks across the channel.
set block [ord::get_db_block]
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_insts sam_partition]]
set lower [[lindex $partitions 0] getBBox]
set upper [[lindex $partitions 1] getBBox]
set mouth_x [expr {[$lower xMin] + [ord::microns_to_dbu 1.0]}]
set spine_low [$lower yMax]
set spine_high [$upper yMin]
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] <= $mouth_x && [$box xMax] > $mouth_x && [$box yMax] > $spine_low && [$box yMin] < $spine_high} {
      dict set layers [[$guide getLayer] getName] 1
    }
  }
  foreach layer [dict keys $layers] {
    dict incr crossings $layer
  }
}
set total_nets 0
set total_tracks 0
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set tracks 0
  if {[$tech_layer getDirection] eq "HORIZONTAL" && $grid ne "NULL"} {
    foreach y [$grid getGridY] {
      if {$y > $spine_low && $y < $spine_high} {
        incr tracks
      }
    }
  }
  set nets [expr {[dict exists $crossings $layer] ? [dict get $crossings $layer] : 0}]
  incr total_nets $nets
  incr total_tracks $tracks
  puts "SPINE $layer: $nets nets on $tracks tracks"
}
puts [format "SPINE mouth: %d nets on %d horizontal tracks (%.0f%%)" $total_nets $total_tracks \
  [expr {100.0 * $total_nets / max(1, $total_tracks)}]]
