# BRANCH BALANCE
# Slow corner, on the extracted wires. The clock stage balances on estimated wires, and once routed
# the far branches on Metal3 arrived 0.22 ns before the near pair's, and the top's registers
# 0.43 ns after the partitions' (build r9). Buffers ahead of the near pair's branch buffers, and at
# the head of the register tree's chain, are taken out or put in one at a time, each about 0.1 ns,
# until every side is within half a buffer. Changed nets have no wires until the level is routed
# again, which leaves out a few microns of wire at the mouth.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

proc arrival {pin_name} {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

proc take_out {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc put_in {name net_name input loads x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
}

# Buffers of a chain by their index, the last one first.
proc chain {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${pattern}_(\\d+)\$" [$inst getName] -> index]} {
      lappend found [list $index [$inst getName]]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $found] {lindex $entry 1}]
}

set handle [open $::env(VIEWS_DIR)/sam_partition_slow.lib]
set view [read $handle]
close $handle
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> earliest
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> latest
set partition_insertion [expr {($earliest + $latest) / 2}]
set balance_changes 0

# NEAR PAIR
for {set step 0} {$step < 6} {incr step} {
  set near [expr {([arrival u_part0/clk] + [arrival u_part1/clk]) / 2}]
  set far [expr {([arrival u_part2/clk] + [arrival u_part3/clk]) / 2}]
  puts [format "BALANCE near pair %.3f ns, far pair %.3f ns" $near $far]
  set buffers [chain clk_branch_u_part0_delay]
  if {$near - $far > 0.05 && [llength $buffers] > 0} {
    foreach partition {u_part0 u_part1} {
      take_out [lindex [chain clk_branch_${partition}_delay] 0]
    }
  } elseif {$far - $near > 0.05} {
    foreach partition {u_part0 u_part1} {
      set branch [$block findInst clk_branch_$partition]
      lassign [$branch getLocation] x y
      set index [llength [chain clk_branch_${partition}_delay]]
      set input [[$branch findITerm A] getNet]
      put_in clk_branch_${partition}_delay_$index clk_branch_${partition}_delayed_$index $input \
        [list [$branch findITerm A]] $x $y
    }
  } else {
    break
  }
  incr balance_changes
}

# REGION PARTS
# The latest part gives up a buffer ahead of its tap if it has one, or else the earliest part gets
# one, until every part is within 0.1 ns of every other.
source $::env(FLOW_DIR)/top/clock_parts.tcl
for {set step 0} {$step < 12} {incr step} {
  set means [part_arrivals]
  set latest ""
  set earliest ""
  dict for {part figures} $means {
    set mean [lindex $figures 0]
    if {$latest eq "" || $mean > [lindex [dict get $means $latest] 0]} {
      set latest $part
    }
    if {$earliest eq "" || $mean < [lindex [dict get $means $earliest] 0]} {
      set earliest $part
    }
  }
  set late [lindex [dict get $means $latest] 0]
  set early [lindex [dict get $means $earliest] 0]
  puts [format "BALANCE parts: part %d latest at %.3f ns, part %d earliest at %.3f ns" $latest $late $earliest $early]
  if {$late - $early < 0.1} {
    break
  }
  set buffers [chain clk_tap_${latest}_delay]
  if {[llength $buffers] > 0} {
    take_out [lindex $buffers 0]
  } else {
    set buffers [chain clk_tap_${earliest}_delay]
    set head [expr {[llength $buffers] > 0 ? [lindex $buffers 0] : "clk_tap_$earliest"}]
    set head_inst [$block findInst $head]
    lassign [$head_inst getLocation] x y
    set index [llength $buffers]
    put_in clk_tap_${earliest}_delay_$index clk_tap_${earliest}_delayed_$index [[$head_inst findITerm A] getNet] \
      [list [$head_inst findITerm A]] $x $y
  }
  incr balance_changes
}

# REGISTER TREE
for {set step 0} {$step < 12} {incr step} {
  set pins [expr {([arrival u_part0/clk] + [arrival u_part1/clk] + [arrival u_part2/clk] + [arrival u_part3/clk]) / 4}]
  set registers [mean_clock_arrival clk slow]
  set miss [expr {$pins + $partition_insertion - $registers}]
  puts [format "BALANCE branches %.3f + partition %.3f against registers %.3f" $pins $partition_insertion $registers]
  set buffers [lrange [chain clk_delay] 0 end-1]
  if {$miss < -0.05 && [llength $buffers] > 0} {
    take_out [lindex $buffers 0]
  } elseif {$miss > 0.05} {
    set head [lindex [chain clk_delay] 0]
    lassign [[$block findInst $head] getLocation] x y
    set index [llength [chain clk_delay]]
    put_in clk_delay_$index clk_delay_net_$index $clock_net [list [[$block findInst $head] findITerm A]] $x $y
  } else {
    break
  }
  incr balance_changes
}
puts "BALANCE $balance_changes changes"

# Repair needs every net's parasitics from one state, so the changed level is estimated and
# extracted again, as at the start of the stage.
if {$balance_changes > 0} {
  estimate_parasitics -placement
  extract_corners clock_balance
}
