# CLOCK TREE
# clk enters at the west edge, at the spine's height. Two trunks leave the port: one of our own
# runs along the spine's line to its mouth, where the four partition branches start, and the other
# feeds the top region's registers through a junction at their centre, which branches to four
# parts of the region, each from a tap buffer at its registers' centre. The tree builder builds each
# part's tree below its tap, and the APB clock's tree. The partitions and SRAMs are taken off the
# clock net first, because the tree builder would put them on a macro tree of their own and clock
# the SRAMs apart from their capture flops; each SRAM joins a leaf of its part afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
source $::env(FLOW_DIR)/top/clock_parts.tcl
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_insts sam_partition]]
set sram_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] ne "sam_partition"} {
      lappend sram_pins $iterm
    }
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}

# A DEF after each step, so that runs from one placed database can be compared step by step.
file mkdir $level_dir/clock_steps
proc write_step {name} {
  global level_dir
  write_def $level_dir/clock_steps/$name.def
}

# Buffers are placed by hand; the detailed placer then puts them on the nearest free site.
proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# A net never takes the name of a cell, because the parasitics reader takes a node name such as
# clk_trunk_1:2 for a pin of the cell clk_trunk_1 and drops it.
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

proc y_of {iterm} {
  return [lindex [$iterm getAvgXY] 2]
}
proc x_of {iterm} {
  return [lindex [$iterm getAvgXY] 1]
}

# Mouth: the east end of the top region's rows, midway between the partition rows.
set region_east 0
foreach row [$block getRows] {
  set region_east [expr {max($region_east, [[$row getBBox] xMax])}]
}
set lower [[lindex $partitions 0] getBBox]
set upper [[lindex $partitions 1] getBBox]
set mouth_x [ord::dbu_to_microns [expr {$region_east - [ord::microns_to_dbu 10.0]}]]
set mouth_y [ord::dbu_to_microns [expr {([$lower yMax] + [$upper yMin]) / 2}]]
set port [[$block findBTerm clk] getBBox]
set port_x [expr {[ord::dbu_to_microns [$port xMax]] + 10.0}]
set port_y [ord::dbu_to_microns [expr {([$port yMin] + [$port yMax]) / 2}]]

# REGION PARTS
# The registers split at their median height into a north and a south half, and each half at its
# median x, so that each part holds a quarter of them and lies on one side of every SRAM that the
# region's edges hold.
set sorted [lsort -integer -command {apply {{a b} {expr {[y_of $a] - [y_of $b]}}}} $sinks]
set half [expr {[llength $sorted] / 2}]
set parts {}
foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
  set by_x [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} $group]
  set middle [expr {[llength $by_x] / 2}]
  lappend parts [lrange $by_x 0 [expr {$middle - 1}]] [lrange $by_x $middle end]
}

# REGION TRUNK
# A buf_16 at the port drives the wire to the junction at the registers' centre; another there
# drives the four branches. Each branch has a buf_16 midway and its tap at its part's centre.
lassign [centre $sinks] junction_x junction_y
set region_root_net [add_net clk_region_root_net]
add_buffer clk_region_root sg13g2_buf_16 $port_x $port_y $clock_net $region_root_net
set junction_net [add_net clk_junction_net]
add_buffer clk_junction sg13g2_buf_16 $junction_x $junction_y $region_root_net $junction_net
set tap_nets {}
set index 0
foreach members $parts {
  lassign [centre $members] tap_x tap_y
  set feed_net [add_net clk_feed_net_$index]
  add_buffer clk_feed_$index sg13g2_buf_16 [expr {($junction_x + $tap_x) / 2}] [expr {($junction_y + $tap_y) / 2}] \
    $junction_net $feed_net
  set tap_net [add_net clk_tap_net_$index]
  add_buffer clk_tap_$index sg13g2_buf_16 $tap_x $tap_y $feed_net $tap_net
  foreach iterm $members {
    $iterm connect $tap_net
  }
  puts [format "CLOCK part %d: %d sinks, tap at %.1f, %.1f um" $index [llength $members] $tap_x $tap_y]
  lappend tap_nets $tap_net
  incr index
}
write_step 1_taps

# PART TREES
# Leaves of at most eight sinks, for the library's fanout limit of 8 that binds clock nets too. The
# tree builder builds only the nets that it is given: the taps, the nets behind the clock gates and
# the APB clock.
set tree_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
puts "CLOCK tree nets: [join $tree_nets]"
# The part trees take buf_8 above the leaves and buf_4 leaves, as the partition's. With buf_16 they
# drew 14.8 mW of the top's 15.8 mW of clock (build r30).
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 200 -repair_clock_nets
write_step 2_part_trees

# TRUNK
# Four buf_16 from the port to the mouth, about 250 um apart.
set net $clock_net
set stops 4
for {set stop 0} {$stop < $stops} {incr stop} {
  set x [expr {$port_x + ($mouth_x - $port_x) * $stop / ($stops - 1)}]
  set y [expr {$stop == 0 ? $port_y : $mouth_y}]
  set next [add_net clk_trunk_net_$stop]
  add_buffer clk_trunk_$stop sg13g2_buf_16 $x $y $net $next
  set net $next
}
set mouth_net $net

# PARTITION BRANCHES
# One net each from the mouth. The far pair's nets run the length of the spine unbuffered, since the
# channels hold no cells.
set branch_buffers {}
foreach partition $partitions {
  set name [$partition getName]
  set branch [add_net clk_$name]
  lappend branch_buffers [add_buffer clk_branch_$name sg13g2_buf_16 $mouth_x $mouth_y $mouth_net $branch]
  [$partition findITerm clk] connect $branch
}

# Double width and spacing on the branches. The global router put a far branch on Metal3 once the
# spine was crowded, and at single width its 1.5 mm then gave 1.85 ns of slew at the partition pin.
create_ndr -name clock_branch -spacing {*2} -width {*2}
foreach partition $partitions {
  assign_ndr -ndr clock_branch -net clk_[$partition getName]
}
write_step 3_branches

# SRAM CLOCKS
# Each SRAM clock pin joins the nearest leaf net of the register tree that has room under the
# fanout limit, so that it is clocked with its capture flops. Leaves behind a clock gate are left
# out: on one, the class table was clocked only when the last-result snapshot was taken.
proc behind_gate {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 1
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return 1
    }
    set inst $driver
  }
  return 1
}

# Registers that the tree builder left on a net between tree levels, where the slew is that of a
# long branch (255 ps at one of them), join a leaf in the same way. So do registers beside the clock
# gates, which the tree builder clocks from a tree of their own, a level or more above the leaves
# (recip_use[15] of Release 1.4 joined one and was clocked 0.5 ns early).
set stray {}
foreach entry [mixed_clock_pins] {
  lassign $entry iterm net
  if {![behind_gate [clock_driver $net]]} {
    lappend stray $iterm
  }
}
foreach iterm $stray {
  $iterm disconnect
}

# Leaves are taken once the stray registers are off, so that a net between tree levels, left with
# only buffers, is never taken for one. A leaf drives registers and no tree cell.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [behind_gate $inst] || [clock_part [$inst findITerm A]] < 0} {
    continue
  }
  set net [output_net $inst]
  set sinks 0
  set registers 0
  set tree_cells 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[register_clock_pin $iterm]} {
        incr registers
      } elseif {[tree_cell_pin $iterm]} {
        incr tree_cells
      }
    }
  }
  if {$registers > 0 && $tree_cells == 0 && $sinks < 8} {
    lappend leaves [list $inst $net]
  }
}

foreach iterm [concat $sram_pins $stray] {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [lindex $best 1]
  $iterm connect $net
  puts "CLOCK [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName], [format %.0f [ord::dbu_to_microns $best_distance]] um away"
  set leaves [lsearch -all -inline -not -exact $leaves $best]
  set sinks 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks < 8} {
    lappend leaves $best
  }
}

write_step 4_leaves

# FANOUT
# The tree builder hung up to 16 leaf buffers on one root, over the library's fanout limit of 8.
split_clock_fanout sg13g2_buf_16
write_step 5_fanout

# BALANCE
# Slow corner. The near pair's branches get buffers ahead of their own to match the far pair's wire,
# so that every partition pin keeps a strong driver. The partitions' flops are clocked
# at the branch's arrival plus the partition's own insertion delay, taken midway between the
# earliest and latest clock tree path of its timing view. The top's registers are balanced to that.
# Clock wires are estimated at Metal5's values here, the layer class of the far branches in the
# spine. The platform's clock wire has 3.6 times Metal5's resistance, and with it the near pair
# would be delayed for a far branch that routes faster.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement
proc arrival {pin_name} {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}
set handle [open $::env(VIEWS_DIR)/sam_partition_slow.lib]
set view [read $handle]
close $handle
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> earliest
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> latest
set partition_insertion [expr {($earliest + $latest) / 2}]

# The near pair's branch buffers get buffers ahead of them, one at a time, while the far pair is
# later by more than half a buffer's delay. Buffers follow the far pair's buffer and wire from corner
# to corner more closely than delay cells.
set far [expr {([arrival u_part2/clk] + [arrival u_part3/clk]) / 2}]
set near_buffers 0
while {$near_buffers < 6} {
  set near [expr {([arrival u_part0/clk] + [arrival u_part1/clk]) / 2}]
  puts [format "CLOCK near pair: %.3f ns against the far pair's %.3f ns, %d buffers ahead" $near $far $near_buffers]
  if {$far - $near < 0.05} {
    break
  }
  foreach buffer [lrange $branch_buffers 0 1] {
    set name [$buffer getName]
    lassign [$buffer getLocation] x y
    set delayed [add_net ${name}_delayed_$near_buffers]
    set input [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $delayed
    add_buffer ${name}_delay_$near_buffers sg13g2_buf_2 [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $input $delayed
  }
  estimate_parasitics -placement
  incr near_buffers
}
write_step 6_near_pair

# PART BALANCE
# Each part that is early against the latest part by more than half a buffer's delay gets a buf_2
# ahead of its tap, one at a time, each new one ahead of the last, so that the tap's buf_16 still
# drives the part's tree.
for {set step 0} {$step < 24} {incr step} {
  set means [part_arrivals]
  set latest 0.0
  dict for {part figures} $means {
    set latest [expr {max($latest, [lindex $figures 0])}]
  }
  set changed 0
  dict for {part figures} $means {
    lassign $figures mean pins
    puts [format "CLOCK part %d: %d pins, mean %.3f ns against the latest part's %.3f ns" $part $pins $mean $latest]
    if {$latest - $mean < 0.05} {
      continue
    }
    set tap [$block findInst clk_tap_$part]
    set head $tap
    set count 0
    while {[set ahead [$block findInst clk_tap_${part}_delay_$count]] ne "NULL"} {
      set head $ahead
      incr count
    }
    lassign [$tap getLocation] x y
    set input [[$head findITerm A] getNet]
    set delayed [add_net clk_tap_${part}_delayed_$count]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $delayed
    add_buffer clk_tap_${part}_delay_$count sg13g2_buf_2 [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $input $delayed
    set changed 1
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
write_step 7_parts

# Whichever side is early gets a chain of buffers at its start, one at a time. Each new buffer goes
# ahead of the last, so the first one, a buf_16, ends the chain and drives the side's long wire. A
# delay cell there drove 0.2 pF at 1.25 ns of slew. Buffers also follow the partitions' own trees
# from corner to corner, which delay cells do not.
set ::clock_tree_built 1
set delays 0
while {$delays < 24} {
  set pins [expr {([arrival u_part0/clk] + [arrival u_part1/clk] + [arrival u_part2/clk] + [arrival u_part3/clk]) / 4}]
  set registers [mean_clock_arrival clk slow]
  set miss [expr {$pins + $partition_insertion - $registers}]
  puts [format "CLOCK balance: branches %.3f + partition %.3f against registers %.3f, %d delay cells" \
    $pins $partition_insertion $registers $delays]
  if {abs($miss) < 0.05} {
    break
  }
  set master [expr {$delays == 0 ? "sg13g2_buf_16" : "sg13g2_buf_2"}]
  if {$miss > 0} {
    set trunk [$block findInst clk_trunk_0]
    set net $clock_net
  } else {
    set trunk [$block findInst clk_trunk_1]
    set net [[$trunk findITerm A] getNet]
  }
  lassign [$trunk getLocation] x y
  set delayed [add_net clk_delay_net_$delays]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ($miss < 0 || [$iterm getInst] ne $trunk)} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  add_buffer clk_delay_$delays $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net $delayed
  estimate_parasitics -placement
  incr delays
}
write_step 8_balance
check_leaf_clock_pins tree

source $platform/setRC.tcl
