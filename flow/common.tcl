set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(NUM_THREADS)

# TIMING LIBRARIES
# One corner a session, slow unless named. The SRAMs' fast corner is characterized at -55 C.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
} else {
  set corner slow
}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
foreach block $::env(BLACK_BOXES) {
  read_liberty $::env(BUILD_DIR)/$block/${block}_$corner.lib
}

proc read_physical_libraries {} {
  global platform sram_dir
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $::env(MACROS) {
    read_lef $sram_dir/lef/$macro.lef
  }
  foreach block $::env(BLACK_BOXES) {
    read_lef $::env(BUILD_DIR)/$block/$block.lef
  }
}

# A constraint that names nothing only warns in the timer, so every warning while reading stops the stage.
proc read_constraints {} {
  global level
  utl::teeStringBegin
  read_sdc $::env(FLOW_DIR)/sdc/$level.sdc
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $text]
  if {[llength $warnings] > 0} {
    error "FLOW CHECK constraints FAIL: [join $warnings {, }]"
  }
}

proc load_stage {stage} {
  global platform level level_dir
  read_db $level_dir/$stage.odb
  read_constraints
  source $platform/setRC.tcl
}

proc save_stage {stage} {
  global level_dir
  write_db $level_dir/$stage.odb
  write_def $level_dir/$stage.def
}

# Moves a port onto the given net, or a new one. The placeholder net that synthesis left on it is
# removed if nothing else is on it, and renamed if it still carries the port's name and other loads.
proc move_port {name {net ""}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    if {[$old getITermCount] == 0 && [$old getBTermCount] == 0} {
      odb::dbNet_destroy $old
    } elseif {[$old getName] eq $name} {
      $old rename "${name}_placeholder"
    }
  }
  if {$net eq ""} {
    set net [odb::dbNet_create $block "${name}_chain"]
  }
  $bterm connect $net
  return $net
}

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Snap a length in microns down to a multiple of the given pitch.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc set_tracks_and_layers {top_signal_layer} {
  make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  set_routing_layers -signal Metal1-$top_signal_layer -clock Metal2-$top_signal_layer
  set_global_routing_layer_adjustment Metal1 0.8
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15
}

source $::env(FLOW_DIR)/checks.tcl
