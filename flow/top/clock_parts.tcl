# CLOCK PARTS
# Procedures that the clock stage and the ECO stage's balance share. The top region's registers are
# clocked in four parts, each from a tap buffer clk_tap_N. A register's part is found by walking
# up its clock net through buffers and clock gates to the tap.

# The instance that drives a net, or "" for a port.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock input of a tree cell: A for buffers and delay cells, CLK for a clock gate.
proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

# The part (the tap's index) that clocks a pin, or -1 where the walk reaches no tap.
proc clock_part {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return -1
    }
    if {[regexp {^clk_tap_(\d+)$} [$driver getName] -> index]} {
      return $index
    }
    set input [clock_input $driver]
    if {$input eq "NULL"} {
      return -1
    }
    set net [$input getNet]
  }
  return -1
}

# Mean latest rising arrival of the top's own register and SRAM clock pins on clk, by part, at the
# session's first corner. Returns a dict from part to {mean pins}.
proc part_arrivals {} {
  set block [ord::get_db_block]
  set sums {}
  set counts {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match "u_part*" $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set part [clock_part $iterm]
    if {$part < 0} {
      continue
    }
    dict incr counts $part
    if {![dict exists $sums $part]} {
      dict set sums $part 0.0
    }
    dict set sums $part [expr {[dict get $sums $part] + $arrival}]
  }
  set means {}
  foreach part [lsort -integer [dict keys $sums]] {
    dict set means $part [list [expr {[dict get $sums $part] / [dict get $counts $part]}] [dict get $counts $part]]
  }
  return $means
}

# A register or SRAM clock pin, as against a clock gate, a buffer or a partition pin.
proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] ne "sam_partition"}]
  }
  return [expr {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"}]
}

# A load that drives a further level of the tree: a buffer, a delay cell or a clock gate. The
# tree builder's dummy loads drive nothing and are no level.
proc tree_cell_pin {iterm} {
  if {[register_clock_pin $iterm] || [[[$iterm getInst] getMaster] isBlock]} {
    return 0
  }
  foreach pin [[$iterm getInst] getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Register and SRAM clock pins of the parts that sit on a net which also drives a tree cell, so
# that they are clocked a level or more ahead of the leaves. Returns a list of {pin net}.
proc mixed_clock_pins {} {
  set mixed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set tree_cells 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[register_clock_pin $iterm]} {
        lappend registers $iterm
      } elseif {[tree_cell_pin $iterm]} {
        incr tree_cells
      }
    }
    if {$tree_cells == 0} {
      continue
    }
    foreach iterm $registers {
      if {[clock_part $iterm] >= 0} {
        lappend mixed [list $iterm $net]
      }
    }
  }
  return $mixed
}

# Fails the stage on any register or SRAM clock pin of the parts that is not on a leaf.
proc check_leaf_clock_pins {stage} {
  set mixed [mixed_clock_pins]
  foreach entry $mixed {
    lassign $entry iterm net
    puts "CLOCK LEAF FAIL $stage: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName], which drives tree cells"
  }
  if {[llength $mixed] > 0} {
    error "CLOCK LEAF FAIL $stage: [llength $mixed] register clock pins off the leaves"
  }
  puts "CLOCK LEAF PASS $stage: every register and SRAM clock pin of the top's parts is on a leaf"
}
