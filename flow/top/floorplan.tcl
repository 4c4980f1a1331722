source $::env(FLOW_DIR)/common.tcl

read_physical_libraries
read_verilog $level_dir/synth.v
link_design $level
read_constraints
source $platform/setRC.tcl

# Buffers from ABC are dropped here; placement and repair size the nets again.
remove_buffers

# SIZES
set block [ord::get_db_block]
set db [ord::get_db]
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_insts sam_partition]]
if {[llength $partitions] != 4} {
  error "expected four partitions in $level, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

proc sram {name} {
  set found [find_insts $name]
  if {[llength $found] != 1} {
    error "expected one $name, found [llength $found]"
  }
  return [lindex $found 0]
}
set descriptors [sram RM_IHPSG13_1P_64x64_c2_bm_bist]
set votes [sram RM_IHPSG13_1P_256x64_c2_bm_bist]
set class_table [sram RM_IHPSG13_1P_256x16_c2_bm_bist]
set two_ports [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_insts RM_IHPSG13_2P_256x16_c2_bm_bist]]
set labels {}
set pixel_buffer {}
foreach inst $two_ports {
  if {[string match *label* [$inst getName]]} {
    lappend labels $inst
  } elseif {[string match *pixel* [$inst getName]]} {
    lappend pixel_buffer $inst
  }
}
if {[llength $labels] != 1 || [llength $pixel_buffer] != 1} {
  error "two-port SRAMs not found by name (labels and pixel buffer): [lmap i $two_ports {$i getName}]"
}

# Top region: its cells after scan replacement with 15% for the tree and repair, and its SRAMs,
# at 56% over the array's height, and never narrower than the widest SRAM with its halos.
set utilization 0.56
set growth 1.15
set plain_flop [$db findMaster sg13g2_dfrbpq_1]
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set scan_extra [expr {([ord::dbu_to_microns [$scan_flop getWidth]] - [ord::dbu_to_microns [$plain_flop getWidth]]) \
  * [ord::dbu_to_microns [$plain_flop getHeight]]}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sam_partition"} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $inst]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $inst]}]
  if {[$master isSequential]} {
    incr flops
  }
}
set site_width 0.48
set row_height 3.78
set channel 20.0
set margin_x [expr {8 * $site_width}]
set margin_y [expr {2 * $row_height}]
set array_height [expr {2 * $partition_height + $channel}]
set region_area [expr {(($cell_area + $flops * $scan_extra) * $growth + $macro_area) / $utilization}]
set region_width [expr {max($region_area / $array_height, 784.48 + 2 * $channel)}]

# The south ports stand west of the descriptors, one every two tracks on Metal2 and Metal4, so the
# region is also never narrower than the descriptors, their halo and that field with 10% to spare.
set south_ports [get_ports {apb_* irq pclk presetn scan_* test_mode}]
set track_pitch [ord::dbu_to_microns [[[$db getTech] findLayer Metal2] getPitch]]
set south_field [expr {1.1 * [llength $south_ports] * $track_pitch}]
set region_width [expr {max($region_width, 784.48 + $site_width + 5.0 + 4.0 + $south_field)}]
set region_width [expr {ceil($region_width / $site_width) * $site_width}]

# The outline is frozen with Release 1.3, so that a change of the RTL keeps the die, the pin table,
# the port budgets and the power sources. The Release 1.3 netlist filled the frozen region at the
# planned 56%, and a later netlist may raise that figure to 57% at most. A derivative with
# TOP_REGION=sized takes its own width at 56%.
set frozen_region_width 844.32
if {[info exists ::env(TOP_REGION)] && $::env(TOP_REGION) eq "sized"} {
  # The rows end on the global router's 7.2 um cell grid, so that the column of routing cells at the
  # spine's mouth holds no row. Rows that ran 2.4 um into it left the mouth 4 tracks over after the
  # timing repair's reroute (trial t40).
  set routing_cell 7.2
  set region_east [expr {ceil(($margin_x + $region_width) / $routing_cell - 1e-6) * $routing_cell}]
  set frozen_region_width [expr {$region_east - $margin_x}]
}
set frozen_utilization [expr {$utilization * $region_width / $frozen_region_width}]
if {$frozen_utilization > 0.57 + 1e-6} {
  error "FLOORPLAN the top region needs [format %.2f $region_width] um at 56%, and the frozen [format %.2f $frozen_region_width] um would hold it at [format %.1f [expr {100 * $frozen_utilization}]]%, over 57%"
}
puts "FLOORPLAN top region sized at [format %.2f $region_width] um, taken at [format %.2f $frozen_region_width] um ([format %.1f [expr {100 * $frozen_utilization}]]% planned)"
set region_width $frozen_region_width
set die_width [expr {2 * $margin_x + $region_width + 2 * $channel + 2 * $partition_width}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {2 * $margin_y + $array_height}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
puts "FLOORPLAN top cells [format %.0f $cell_area] um2 flops $flops srams [format %.0f $macro_area] um2 region [format %.2f $region_width] um wide"
puts "FLOORPLAN die [format %.2f $die_width] x [format %.2f $die_height]"

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set_tracks_and_layers TopMetal1

# PARTITION ARRAY
# 2x2 east of the top region. The lower pair is R0 and the upper pair MX, so that every port field
# faces the spine. Near pair u_part0 (lower) and u_part1 (upper), far pair u_part2 and u_part3.
set region_east [expr {$margin_x + $region_width}]
set near_x [snap [expr {$region_east + $channel}] $site_width]
set far_x [snap [expr {$near_x + $partition_width + $channel}] $site_width]
set lower_y $margin_y
set upper_y [expr {$margin_y + $partition_height + $channel}]
foreach inst $partitions x [list $near_x $near_x $far_x $far_x] y [list $lower_y $upper_y $lower_y $upper_y] \
    orient {R0 MX R0 MX} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
source $::env(FLOW_DIR)/top/channels.tcl

# TOP SRAMS
# No SRAM stands across the region's logic: each lies on an edge with its pins facing the logic.
# The votes take the north edge and the descriptors the south edge, both facing the labeler, which
# lies between them. The descriptors stand flush with the region's east end, so that the APB and
# scan ports keep the south edge's west end. The labels, pixel buffer and class table stand (R90,
# R270), 119 to 137 um wide: lying, the labels and pixel buffer are half the region's width, and
# wherever they lay they stood between the labeler and the record ports or the mouth. The labels
# stand on the west edge above the pixel and record ports, facing east. The pixel buffer stands at
# the region's east end above the spine's mouth, and the class table at the east end just above the
# descriptors, both facing west, so that the merge and broadcast stages keep the strip below the
# mouth. Standing below the mouth, the class table split their nets.
set halo_x 5.0
set halo_y 10.0
set top_y [expr {$die_height - $margin_y}]
set spine_y [expr {$margin_y + $partition_height + $channel / 2}]
set votes_y [expr {$top_y - 118.78}]
place_macro -macro_name [$votes getName] -location [list $margin_x $votes_y] -orientation R0
set descriptors_x [snap [expr {$region_east - 784.48 - $site_width}] $site_width]
place_macro -macro_name [$descriptors getName] -location [list $descriptors_x $margin_y] -orientation MX
set mouth_clearance 50.0
set labels_y [snap [expr {$spine_y + 70.0}] $row_height]
place_macro -macro_name [[lindex $labels 0] getName] -location [list $margin_x $labels_y] -orientation R90
set pixel_x [snap [expr {$region_east - 136.97 - $site_width}] $site_width]
set pixel_y [expr {$spine_y + $mouth_clearance}]
set class_x [snap [expr {$region_east - 118.78 - $site_width}] $site_width]
set class_y [snap [expr {$margin_y + 64.36 + 2 * $halo_y}] $row_height]
place_macro -macro_name [[lindex $pixel_buffer 0] getName] -location [list $pixel_x $pixel_y] -orientation R270
place_macro -macro_name [$class_table getName] -location [list $class_x $class_y] -orientation R270
foreach inst [list $descriptors $votes [lindex $labels 0] [lindex $pixel_buffer 0] $class_table] {
  $inst setPlacementStatus FIRM
}

# ROWS
# Rows stay in the top region only. The channels between partitions are plain, so Metal1 can carry
# signals there too.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set region_east_dbu [ord::microns_to_dbu $region_east]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $region_east_dbu} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($region_east_dbu - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# PINS
# Pixel, record, clock and core reset at the middle of the west edge, beside the spine's mouth.
# APB, its clock and reset, and scan at the west end of the south edge.
# The clock enters at the spine's height, where both its trunks start.
set_io_pin_constraint -region left:[expr {$spine_y - 10}]-[expr {$spine_y + 10}] -pin_names [get_ports clk]
set_io_pin_constraint -region left:[expr {$spine_y - 60}]-[expr {$spine_y + 60}] \
  -pin_names [get_ports {pix_* rec_* rst_n}]
# The south ports take the edge west of the descriptors, on Metal2 and Metal4.
set_io_pin_constraint -region bottom:[expr {$margin_x + 2}]-[expr {$descriptors_x - $halo_x - 2}] -pin_names $south_ports
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# CHECKS
check_macros
check_endpoints

report_design_area
save_stage floorplan
