# SCAN CHAINS
# The RTL runs scan_in[0] and [1] through the near pair and [2] and [3] through the far pair, each
# first through the lower and then the upper instance, so that the hop crosses only the spine. They
# are checked here. The top's own flops are stitched below: scan_in[4] to scan_out[4] on clk and
# scan_in[5] to scan_out[5] on pclk.
set block [ord::get_db_block]

proc lower_left {a b} {
  set first [$a getBBox]
  set second [$b getBBox]
  if {[$first xMin] != [$second xMin]} {
    return [expr {[$first xMin] < [$second xMin] ? -1 : 1}]
  }
  return [expr {[$first yMin] - [$second yMin]}]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# PARTITION CHAINS
set partitions [lsort -command lower_left [find_insts sam_partition]]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set index 0
foreach {lower upper} $partitions {
  for {set chain 0} {$chain < 2} {incr chain} {
    set head [[$block findBTerm "scan_in\[$index\]"] getNet]
    set tail [[$block findBTerm "scan_out\[$index\]"] getNet]
    if {[pin_net $lower "scan_in\[$chain\]"] ne $head || [pin_net $lower "scan_out\[$chain\]"] ne [pin_net $upper "scan_in\[$chain\]"] \
        || [pin_net $upper "scan_out\[$chain\]"] ne $tail} {
      error "scan_in\[$index\] does not run through [$lower getName] and then [$upper getName] to scan_out\[$index\]"
    }
    puts "SCAN scan_in\[$index\] [$lower getName] [$upper getName] scan_out\[$index\]"
    incr index
  }
}

# OWN CHAINS
# The order snakes through bands of eight rows from the south edge. A synchronizer's first stage
# (stage1 in every synchronizer wrapper) must not end a chain, since its output would then leave
# the block unsynchronized.
proc stitch_chain {flops scan_in scan_out scan_enable} {
  set band_height [ord::microns_to_dbu [expr {8 * 3.78}]]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  foreach inst $ordered {
    if {![string match *stage1* [[lindex $ordered end] getName]]} {
      break
    }
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
  }

  set net [move_port $scan_in]
  foreach inst $ordered {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] drives nothing"
    }
  }
  move_port $scan_out $net
  puts "SCAN $scan_in [llength $ordered] flops $scan_out"
}

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [get_full_name [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]]
  if {![dict exists $domains $clock]} {
    error "[$inst getName] is clocked by '$clock', not by clk or pclk"
  }
  dict lappend domains $clock $inst
}
set scan_enable [[$block findBTerm scan_en] getNet]
stitch_chain [dict get $domains clk] "scan_in\[4\]" "scan_out\[4\]" $scan_enable
stitch_chain [dict get $domains pclk] "scan_in\[5\]" "scan_out\[5\]" $scan_enable
