# OUTPUT REGISTERS
# Each output is driven by a register through its port buffer, and the global placer leaves the
# register beside the logic that feeds it: in build r22 the report registers stood up to 290 um from
# their buffers, and that wire, inside the port's budget, set the partition's setup slack. Each such
# register is moved beside its buffer, so that the wire falls into the register's own cycle.
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set buffer {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  set register {}
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set register [$iterm getInst]
    }
  }
  if {$register eq ""} {
    continue
  }
  lassign [$buffer getLocation] x y
  $register setLocation $x [expr {$y - [[$register getMaster] getHeight]}]
  incr moved
}
puts "PORTS $moved output registers moved beside their port buffers"
