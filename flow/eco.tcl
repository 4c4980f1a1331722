source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/edge_diodes.tcl
set ::clock_tree_built 1

# ROUNDS
# The stage runs twice, each time in a session of its own: a round repairs against the extracted
# wires and routes the level again, which moves the wires of every net, so the second round repairs
# what the first one's wires still miss. In one session the second round stopped on the global
# router's own routes (RSZ-0074).
set round $::env(ECO_ROUND)
set input_stage [expr {$round == 1 ? "detail_route" : "eco"}]
load_stage $input_stage
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set_routing [top_signal_layer]

# Pins and places of every net's terminals, to find the nets whose wires the repair invalidates.
proc net_terminals {} {
  set terminals {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set terminals [$net getName] [lsort $pins]
  }
  return $terminals
}

proc inst_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $masters
}

# EXTRACTED TIMING
# Repair estimates the nets that it changes from their placement, and the rest keep the extracted
# parasitics read over the estimates. Estimates from the global routes read back from the database
# stop on nets whose guides miss a pin (RSZ-0074). In the second round the guides miss the pins of
# the first round's antenna diodes, and repair stopped there in trial t34, so that round routes the
# level globally first.
if {$round == 2} {
  route_globally eco_guides -allow_congestion -congestion_iterations 50 -verbose
}
global_route -start_incremental
estimate_parasitics -placement
extract_corners eco_input
report_corners eco_input
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The cells that the balance and the repairs add, resize or move are the ones legalization may move.
# In build r33 the balance took clk_delay_7 out and put a new clk_delay_7 in at the chain head's
# location. Known by its name and master alone, it was locked on top of the head, and legalization
# failed (DPL-0033), so a cell also counts as new when it stands somewhere else.
set terminals_before [net_terminals]
set masters_before [inst_masters]

# CLOCK BALANCE
set balance_changes 0
if {$level eq "tropea_sam" && $round == 1} {
  source $::env(FLOW_DIR)/top/balance.tcl
  report_corners clock_balance
}

# A level that meets both checks on its routed wires and is balanced is passed on unchanged. The
# top's setup must keep 0.2 ns and its hold 0.04 ns, for its targets at the slow and fast corners.
# Extraction has dropped the router's patches from this session, so the routed files are copied.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_floor [dict get {sam_partition 0.0 tropea_sam 0.2} $level]
set hold_floor [dict get {sam_partition 0.0 tropea_sam 0.04} $level]
if {$balance_changes == 0 && $setup_slack >= $setup_floor && $hold_slack >= $hold_floor} {
  puts "ECO round $round: setup and hold met, nothing to repair"
  if {$input_stage ne "eco"} {
    file copy -force $level_dir/$input_stage.odb $level_dir/eco.odb
    file copy -force $level_dir/$input_stage.def $level_dir/eco.def
  }
  file mtime $level_dir/eco.odb [clock seconds]
  file mtime $level_dir/eco.def [clock seconds]
  exit
}

# The second round can stop on a net whose guide misses a pin that the first round's antenna repair
# added (RSZ-0074). The first round's routed database then stands as the stage's result.
if {[catch {
  # REPAIR
  # The reroute that follows moves wires by up to about 0.1 ns of setup on the labeler's long paths
  # (build r9: +0.057 ns repaired, -0.049 ns routed), so setup is repaired to 0.15 ns. At the top
  # it cost up to 0.14 ns (build r19: +0.154 ns repaired, +0.014 ns routed), and in trial t34 a
  # path at +0.45 ns, left alone, came back at +0.21 ns on a 290 um wire from an a221oi_1. The top's
  # target is 0.2 ns, so the top repairs every path to 0.5 ns. Hold cells keep the setup margin of
  # hold_setup_margin.
  limit_data_slew
  repair_design {*}[electrical_margins]
  report_corners design_repair
  repair_timing -setup -setup_margin [dict get {sam_partition 0.15 tropea_sam 0.5} $level] -skip_buffer_removal -repair_tns 100
  report_corners setup_repair
  # At the top, hold is short on long scan nets to the far pair, and a delay cell there drove up to
  # 670 fF against its limit of 300 to 600. Plain buffers drive such nets.
  if {$level eq "tropea_sam"} {
    set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  }
  # The reroute took up to 0.056 ns of hold at the fast corner (build r23, round 1: +0.070 ns
  # repaired, +0.014 ns routed), so the top repairs to 0.1 ns, for its target of 0.03 ns. The
  # derivative of 128 templates names its own (TOP_HOLD_MARGIN): in its trial t42 round 2's reroute
  # took 0.060 ns from the label SRAM's A_ADDR[6] (+0.100 ns repaired, +0.040 ns routed), and the
  # patch stage had to put a delay cell there.
  set hold_margin [dict get {sam_partition 0.04 tropea_sam 0.10} $level]
  if {$level eq "tropea_sam" && [info exists ::env(TOP_HOLD_MARGIN)]} {
    set hold_margin $::env(TOP_HOLD_MARGIN)
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin [hold_setup_margin]
  report_corners hold_repair

  # Hold buffers at the top went onto long scan nets and broke the slew and capacitance limits.
  # Buffering those nets takes hold back, so hold is repaired once more on the buffered nets. In the
  # second round this pass stopped on a net whose guide misses a pin of the first round's (RSZ-0074),
  # so it runs in the first round only.
  if {$round == 1} {
    # In trial t44f this pass stopped before its first change on a fan-out net whose guide reached
    # one of its eight pins (RSZ-0074), also after the changed nets had been routed globally again.
    # The round then goes on, and the second round and the patch stage repair what it left.
    if {[catch {repair_design {*}[electrical_margins]} message]} {
      puts "ECO round 1: the last design repair stopped: $message"
    }
    report_corners last_design_repair
    repair_timing -hold -hold_margin $hold_margin -setup_margin [hold_setup_margin]
    report_corners last_hold_repair

    # Repair can stop short of the margin (RSZ-0064). In build r32 the derivative's partition kept
    # +0.019 ns here and +0.014 ns at sign-off's fast corner, against its target of 0.02 ns, at a
    # lane register's scan input from scan_in[1], whose setup had 0.351 ns. Each endpoint still
    # under the floor at either corner gets a cell right in front of it, so that no patch cell is
    # needed: a delay cell where its setup has 0.6 ns to give, as the patch stage does, and a
    # buf_2 (about 0.1 ns at slow) where it has 0.25 ns. The top's delay cells are dont_use here.
    # A failure of this pass is printed and leaves the round's repairs standing.
    # The partition's floor is 0.06 ns, for the flat target of 0.03 ns: in build r39 the derivative's
    # g_column[4].u_column.ref_lane_q[3] scan input read +0.04 ns in the flow's final timing and
    # +0.019 ns in flat timing, where its capture clock came 0.26 ns after the launch clock (net of
    # reconvergence), against 0.24 ns in the partition's own timing. Three endpoints of each
    # partition (builds r38 and r39) stood under 0.06 ns in the flow's final timing.
    if {[catch {
      set eco_hold_floor [dict get {sam_partition 0.06 tropea_sam 0.04} $level]
      set eco_hold_cell [dict get {sam_partition sg13g2_dlygate4sd1_1 tropea_sam sg13g2_buf_2} $level]
      set hold_endpoints {}
      foreach scene {slow fast} {
        foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max $eco_hold_floor -scenes $scene] {
          lappend hold_endpoints [get_full_name [get_property $path endpoint]]
        }
      }
      set eco_hold_cells 0
      foreach endpoint [lsort -unique $hold_endpoints] {
        set pin [sta::find_pin $endpoint]
        if {$pin eq "" || $pin eq "NULL"} {
          puts "ECO hold miss at $endpoint: a port, left as it is"
          continue
        }
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] eq "sam_partition"} {
          puts "ECO hold miss at $endpoint: a partition pin in the channel, left as it is"
          continue
        }
        set setup [get_property $pin slack_max]
        if {$setup >= 0.6} {
          set cell $eco_hold_cell
        } elseif {$setup >= 0.25} {
          set cell sg13g2_buf_2
        } else {
          puts [format "ECO hold miss at %s: setup %.3f ns, left as it is" $endpoint $setup]
          continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
          -buffer_cell $cell -buffer_name eco_hold_$eco_hold_cells -net_name eco_hold_net_$eco_hold_cells \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
        puts "ECO [$buffer getName] ($cell) delays $endpoint, whose setup has [format %.3f $setup] ns"
        incr eco_hold_cells
      }
      puts "ECO round 1: $eco_hold_cells delay cells on endpoints under $eco_hold_floor ns of hold"
      if {$eco_hold_cells > 0} {
        report_corners eco_hold_cells
      }
    } message]} {
      puts "ECO round 1: the delay cell pass FAILED: $message"
    }
  }
} message]} {
  if {$round == 1} {
    error $message
  }
  puts "ECO round $round: repair stopped, the first round's database stands: $message"
  file mtime $level_dir/eco.odb [clock seconds]
  file mtime $level_dir/eco.def [clock seconds]
  exit
}

# EDGE DIODES
add_edge_diodes eco_diode_${round}_

# LEGALIZATION
# Only new and resized cells may move, so that the routing of the rest stays valid.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# REROUTE
# The detailed router does not take the old wires as a start: with them loaded it routes every
# guide again on top of them. So every signal wire is removed, the guides of the changed nets are
# updated, and the whole level is routed again from its guides.
set terminals_after [net_terminals]
set changed 0
dict for {name pins} $terminals_after {
  if {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne $pins} {
    incr changed
  }
}
puts "ECO round $round: [expr {[dict size $terminals_after] - [dict size $terminals_before]}] nets added, $changed nets changed"
proc remove_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
remove_signal_wires

# The incremental router stops on congestion that it cannot resolve (GRT-0232 in round 1 of the
# derivative's top, build r41). The level is then routed globally in full, as in the global route
# stage, and the few overflows left go to the detailed router.
set rerouted 0
if {[catch {global_route -end_incremental} message]} {
  puts "ECO round $round: the incremental global route stopped: $message"
  route_globally eco_reroute -allow_congestion -congestion_iterations 50 -verbose
  set rerouted 1
}

set route_args [list -output_drc $level_dir/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# After the fallback to a full global route, the guides that repair_antennas leaves in this run lie
# almost all on the lowest layers (build r43's derivative top: 3,496 Metal3 guide regions against
# 27,083 in the first pass), and the antenna round's detailed route starts from 70,772 violations.
# Such a run leaves its antennas to the antenna rounds of the next run, ECO round 2 or the patch stage.
set rounds 0
if {$rerouted} {
  puts "ECO round $round: antennas are left to the next stage after the full global route"
} else {
  while {[check_antennas -report_file $level_dir/eco_antenna.rpt] > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 3
    detailed_route {*}$route_args
    incr rounds
  }
}
puts "ANTENNA eco: [check_antennas -report_file $level_dir/eco_antenna.rpt] nets after $rounds rounds of repair"

# CHECKS
global_connect
check_placement -verbose
check_supplies
check_routed
save_stage eco

# REPORTS
report_markers eco $level_dir/eco_drc.rpt
extract_corners eco
report_corners eco
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -scenes slow
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_tree eco
