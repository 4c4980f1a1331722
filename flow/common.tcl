set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(NUM_THREADS)

# TIMING LIBRARIES
# One corner a session, slow unless named. Stages that repair hold load the corners that CORNERS
# lists, and name them. The SRAMs' fast corner is characterized at -55 C.
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners slow
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  set corner_args {}
  if {[llength $corners] > 1} {
    set corner_args [list -corner $name]
  }
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $name]
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $name]
  read_liberty {*}$corner_args $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $::env(MACROS) {
    read_liberty {*}$corner_args $sram_dir/lib/${macro}_$sram_corner.lib
  }
  foreach block $::env(BLACK_BOXES) {
    read_liberty {*}$corner_args $::env(VIEWS_DIR)/${block}_$name.lib
  }
}

proc read_physical_libraries {} {
  global platform sram_dir
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $::env(MACROS) {
    read_lef $sram_dir/lef/$macro.lef
  }
  foreach block $::env(BLACK_BOXES) {
    read_lef $::env(VIEWS_DIR)/$block.lef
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
  # TopMetal1 wires are 1.64 um wide with 1.64 um of space, so the technology's 2.28 um pitch
  # would let the global router count twice the tracks that the detailed router can use.
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  set_routing $top_signal_layer
}

# Layer adjustments keep Metal2 and Metal3 free enough for the detailed router, which is slow on a
# crowded Metal2. The placer reads them too. The top keeps more of Metal1 and Metal3, because its
# spine carries every partition net on them beside the pin rows. At the top Metal3 and Metal5 keep
# their full capacity, because the spine's mouth holds about 90 nets on 141 tracks, and with less the
# global router sent the far clock branches around a whole partition.
# The clock range holds only for nets that drive the tree's buffers. The partition branches end on a
# register clock pin, so they take the signal range, and the far pair's run Metal3 or Metal5 because
# the top's floorplan blocks Metal1 in the spine past the near pair.
proc set_routing {top_signal_layer} {
  global level
  if {$level eq "tropea_sam"} {
    set_routing_layers -signal Metal1-$top_signal_layer -clock Metal4-$top_signal_layer
    set_global_routing_layer_adjustment Metal1 0.4
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.0
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.0
    set_global_routing_layer_adjustment TopMetal1 0.15
  } else {
    set_routing_layers -signal Metal1-$top_signal_layer -clock Metal2-$top_signal_layer
    set_global_routing_layer_adjustment Metal1 0.8
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15
  }
}

# HOLD REPAIR AT THE TOP
# In build r19 the descriptor accumulate's hold cell sat on the register's output net ahead of the
# logic, since the net's fanout buffer also fed the SRAM, and the routed path ended at +0.090 ns.
# Hold repair skips a load whose setup slack would fall below its setup margin, and goes on to the
# next driver, here the SRAM's own branch. At the top, setup read 0.8 ns worse at global route than
# after the tree (trial t22: +0.223 ns, then -0.577 ns before repair) and lost up to 0.14 ns in the
# ECO reroute of build r19, so a margin of 0.5 ns keeps hold cells off the paths that end near the
# target of 0.2 ns. The partition keeps its margin of zero.
proc hold_setup_margin {} {
  global level
  return [dict get {sam_partition 0.0 tropea_sam 0.5} $level]
}

# SRAM PIN MARGINS
# The patch stage buffers an SRAM pin within 15% of its limit (64 fF on an output, 0.5952 ns of slew
# on an input), and routed wires come out longer than the global route's estimate. In build r19 the
# pixel buffer's read data reached 0.07 pF. With a margin of 20% on capacitance alone, build r21 still
# had three read data nets at 51 to 55 fF and a label SRAM enable at 0.514 ns after routing. Repaired
# to 70%, the pixel buffer's B_DOUT[4] (build r23) and the descriptor's A_DOUT[63] (trial t34) still
# came out over 85% after the ECO stage's reroute. The top repairs capacitance to 60% and slew to 75%
# of each limit before detailed routing and in the ECO stage. The partition keeps no margin.
proc electrical_margins {} {
  global level
  return [dict get {sam_partition {} tropea_sam {-cap_margin 40 -slew_margin 25}} $level]
}

# DATA SLEW AT THE TOP
# An X1 gate drove the 290 um net into the merge's best_template[5] at 1.09 to 1.41 ns of slew, and
# its path moved by up to 0.27 ns of setup from one reroute to the next (trials t34 and t35). Data
# nets at the top are therefore repaired to 1.0 ns, in the flow only: with repair_design's slew
# margin of 25%, that is a limit of 1.33 ns. Tighter pin limits, such as the SRAM inputs', stand.
#
# The derivative's partition is 121 um wider, and its report and read-data muxes stood up to 570 um
# from their port registers, where an X1 gate drove 1.9 ns of slew and missed setup by up to 0.41 ns
# (trial t40). Its flow names a data slew limit for the partition in PARTITION_DATA_SLEW.
proc limit_data_slew {} {
  global level
  if {$level eq "tropea_sam"} {
    set_max_transition 1.33 [current_design]
  } elseif {[info exists ::env(PARTITION_DATA_SLEW)]} {
    set_max_transition $::env(PARTITION_DATA_SLEW) [current_design]
  }
}

proc top_signal_layer {} {
  global level
  return [dict get {sam_partition Metal5 tropea_sam TopMetal1} $level]
}

# REBUFFER CHAINS
# repair_timing strings single-fanout buffers in series, up to 35 stacked on one spot, which then
# cost more than they gain.
proc buffer_chains {} {
  set next {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set net [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $net eq "NULL" || [$input getBTermCount] > 0 || [$net getBTermCount] > 0} {
      continue
    }
    if {[$input getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK" || [regexp {^(clk|delaybuf)} [$inst getName]]} {
      continue
    }
    if {[$net getITermCount] != 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$sink getMaster] getName]]} {
        dict set next [$inst getName] [$sink getName]
      }
    }
  }
  set sinks [dict values $next]
  set chains {}
  dict for {head tail} $next {
    if {$head in $sinks} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

proc repair_without_chains {stage args} {
  global setup_margin
  set lengths [lsort -integer -decreasing [lmap chain [buffer_chains] {llength $chain}]]
  puts "CHAINS before $stage: [llength $lengths] chains, longest [lrange $lengths 0 9]"
  set chained {}
  foreach chain [buffer_chains] {
    if {[llength $chain] >= 3} {
      lappend chained {*}$chain
    }
  }
  if {[llength $chained] == 0} {
    return
  }
  remove_buffers {*}$chained
  estimate_parasitics -placement
  report_setup "$stage, [llength $chained] chained buffers removed"
  repair_timing -setup -setup_margin $setup_margin {*}$args
  report_setup $stage
}

# PARASITICS
# Extracted with the platform's rules, which are nominal. Each corner gets the spread that sign-off
# applies to them: capacitance times 1.12 at the slow corner and 0.88 at the fast one.
proc extract_corners {name} {
  global platform level_dir corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $level_dir/$name.spef
  set handle [open $level_dir/$name.spef]
  set text [read $handle]
  close $handle
  foreach corner {slow typ fast} {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set handle [open $level_dir/${name}_$corner.spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $handle
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $level_dir/${name}_$corner.spef
    } else {
      read_spef $level_dir/${name}_$corner.spef
    }
  }
}

source $::env(FLOW_DIR)/checks.tcl

# A clock net with more than eight loads, over the library's fanout limit, gets a level of buffers of
# the given master, each for a group of at most eight loads sorted by x, so that every load keeps
# the same number of levels.
proc split_clock_fanout {master} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {[llength $loads] <= 8 || $driver eq ""} {
      continue
    }
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x 0.0
      set y 0.0
      foreach iterm $members {
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set name [$net getName]_split_$group
      set branch [odb::dbNet_create $block $name]
      $branch setSigType CLOCK
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $branch
      }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
      $inst setLocation [expr {round($x / [llength $members])}] [expr {round($y / [llength $members])}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $branch
    }
    puts "CLOCK [$net getName]: [llength $loads] loads split under $groups buffers"
  }
}
