source $::env(FLOW_DIR)/common.tcl
load_stage global_place
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# OUTPUT REGISTERS
if {$level eq "sam_partition"} {
  source $::env(FLOW_DIR)/partition/ports.tcl
}

# SPARE CELLS
# Clusters of spare cells and the ID register's revision ties, placed after global placement and
# ahead of every repair.
source $::env(FLOW_DIR)/spares.tcl

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole level, which then holds every unused
# flop reset and SRAM test pin far beyond the slew and fanout limits. Each load gets its own.
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
report_setup repair_design

# SETUP REPAIR
# Hold is repaired after the clock tree, against the built tree. The top repairs to more margin,
# for its setup target of 0.2 ns after routing.
set setup_margin [dict get {sam_partition 0.1 tropea_sam 0.25} $level]
repair_timing -setup -setup_margin $setup_margin -verbose
report_setup repair_timing

# REBUFFER CHAINS
# Chains of three and more buffers are removed and the paths repaired once more, and whatever that
# strings again goes the same way before a last pass without new buffers.
repair_without_chains second_repair
repair_without_chains last_repair -sequence unbuffer,sizeup,swap,clone,split
set lengths [lsort -integer -decreasing [lmap chain [buffer_chains] {llength $chain}]]
puts "CHAINS left: [llength $lengths] chains, longest [lrange $lengths 0 9]"

# The final legalization runs in a session of its own (flow/legalize.tcl).
write_db $level_dir/place_repaired.odb
