# CLOCK TREE
# clk enters at the west edge. The tree builder makes the register tree, and a trunk of our own runs
# from the port to the spine's mouth, where the four partition branches start. The partitions and
# SRAMs are taken off the clock net first, because the tree builder would put them on a macro tree of
# their own and clock the SRAMs apart from their capture flops.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_insts sam_partition]]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] ne "sam_partition"} {
      lappend sram_pins $iterm
    }
    $iterm disconnect
  }
}

# REGISTER TREE
# Leaves of at most eight sinks, for the library's fanout limit of 8 that binds clock nets too. The
# root wire from the port to the registers' centre is buffered every 100 um.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets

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

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [behind_gate $inst]} {
    continue
  }
  set net [output_net $inst]
  set sinks 0
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[[[$iterm getInst] getMaster] isSequential]} {
        incr flops
      }
    }
  }
  if {$flops > 0 && $sinks < 8} {
    lappend leaves [list $inst $net]
  }
}
# Registers that the tree builder left on a net between tree levels, where the slew is that of a
# long branch (255 ps at one of them), join a leaf in the same way.
set stray {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf_loads 0
  set flop_pins {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkbuf* [$inst getName]]} {
      incr leaf_loads
    } elseif {[[$inst getMaster] isSequential]} {
      lappend flop_pins $iterm
    }
  }
  if {$driver ne "" && $leaf_loads > 0 && [string match clkbuf* [$driver getName]] && ![behind_gate $driver]} {
    lappend stray {*}$flop_pins
  }
}
foreach iterm $stray {
  $iterm disconnect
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

# FANOUT
# The tree builder hung up to 16 leaf buffers on one root, over the library's fanout limit of 8.
# Such a net gets a level of buffers, each for a group of at most 8 loads sorted by x, so that
# every load keeps the same number of levels.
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
    set x 0
    set y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set name [$net getName]_split_$group
    set branch [add_net $name]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
    add_buffer ${name}_buffer sg13g2_buf_16 [ord::dbu_to_microns [expr {$x / [llength $members]}]] \
      [ord::dbu_to_microns [expr {$y / [llength $members]}]] $net $branch
  }
  puts "CLOCK [$net getName]: [llength $loads] loads split under $groups buffers"
}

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
source $platform/setRC.tcl
