source $::env(FLOW_DIR)/common.tcl

read_physical_libraries
read_verilog $level_dir/synth.v
link_design $level
read_constraints
source $platform/setRC.tcl

# Buffers from ABC are dropped here; placement and repair size the nets again.
remove_buffers

# OUTLINE
# The core holds cells and macros at 56%. Cells are counted after scan replacement,
# with 15% for the clock tree and repair.
set utilization 0.56
set growth 1.15
set block [ord::get_db_block]
set srams [find_insts RM_IHPSG13_*]
set macro_area 0.0
foreach sram $srams {
  set macro_area [expr {$macro_area + [master_area $sram]}]
}
set db [ord::get_db]
set plain_flop [$db findMaster sg13g2_dfrbpq_1]
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set scan_extra [expr {[ord::dbu_to_microns [$scan_flop getWidth]] - [ord::dbu_to_microns [$plain_flop getWidth]]}]
set scan_extra [expr {$scan_extra * [ord::dbu_to_microns [$plain_flop getHeight]]}]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $inst]}]
  if {[$master isSequential]} {
    incr flops
  }
}
set planned_cell_area [expr {($cell_area + $flops * $scan_extra) * $growth}]
set core_area [expr {($planned_cell_area + $macro_area) / $utilization}]

# 2:1 die, core inset by a margin on the site grid. The core is then a little wider than 2:1, so its
# height solves core_height * (2 * core_height + 4 * margin_y - 2 * margin_x) = core_area.
set site_width 0.48
set row_height 3.78
set margin_x [expr {8 * $site_width}]
set margin_y [expr {2 * $row_height}]
set excess [expr {4 * $margin_y - 2 * $margin_x}]
set core_height [expr {(sqrt($excess * $excess + 8 * $core_area) - $excess) / 4}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {ceil(2.0 * $die_height / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $margin_x}]
puts "FLOORPLAN cells [format %.0f $cell_area] um2 flops $flops planned [format %.0f $planned_cell_area] um2 macros [format %.0f $macro_area] um2"
puts "FLOORPLAN die [format %.2f $die_width] x [format %.2f $die_height] core [format %.2f $core_width] x [format %.2f $core_height]"

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set_tracks_and_layers Metal5

# SRAM ROW
# Both SRAMs sit on the south core edge, flipped so that their pins (on the LEF's bottom edge)
# face north into the logic. SRAM A (columns 0 to 2) takes the west end.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  error "expected two SRAMs in $level, found [llength $srams]"
}
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set west_x $margin_x
# place_macro shifts a macro by up to a site to line its pins up with the tracks, so the east one
# starts a site further in to stay inside the core.
set east_x [expr {$margin_x + $core_width - $sram_width - $site_width}]
set east_x [snap $east_x $site_width]
foreach sram $srams x [list $west_x $east_x] {
  place_macro -macro_name [$sram getName] -location [list $x $margin_y] -orientation MX
  $sram setPlacementStatus FIRM
}

# Keep-out: 10 um above the pins for their capture flops' wiring, 5 um at the sides.
set halo_x 5.0
set halo_y 10.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# All ports sit in a field at the west end of the north edge, facing the top's spine.
set field_start 20.0
set field_end 200.0
set_io_pin_constraint -region top:$field_start-$field_end -pin_names [get_ports *]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# CHECKS
check_macros
check_endpoints

report_design_area
save_stage floorplan
