source $::env(FLOW_DIR)/common.tcl
load_stage place
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# CLOCK TREE
source $::env(FLOW_DIR)/[dict get {sam_partition partition tropea_sam top} $level]/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
report_clock_tree tree

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which only the built tree gives.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners tree

# TIMING REPAIR
# Both corners are loaded, so hold is repaired where sign-off checks it, at the fast corner.
repair_design
# The top reaches the global route with 0.5 ns, because the broadcast's product stage read 0.6 ns
# worse there than after the tree, and repair at the global route stopped at -0.3 ns (trials t28
# and t29 of the Release 1.4 netlist).
set setup_margin [dict get {sam_partition 0.1 tropea_sam 0.5} $level]
repair_timing -setup -setup_margin $setup_margin
report_corners setup_repair
# One round of chain removal only: a second one, without new buffers, left the best tree's compare
# paths 1 ns short.
repair_without_chains chain_repair
# The partition keeps more hold margin: in the flat run of both levels a far instance lost 0.037 ns of
# hold inside, from the slower clock edge at its pin.
set hold_margin [dict get {sam_partition 0.10 tropea_sam 0.05} $level]
# At the top the hold misses lie on long scan nets to the far pair, which cross the spine where no
# cell can stand. A delay cell there drove up to 482 fF against its limit, so plain buffers serve.
if {$level eq "tropea_sam"} {
  set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}
repair_timing -hold -hold_margin $hold_margin -setup_margin [hold_setup_margin]
report_corners hold_repair

if {$level eq "tropea_sam"} {
  check_leaf_clock_pins repaired
}

# The final legalization runs in a session of its own (flow/legalize.tcl).
write_db $level_dir/cts_repaired.odb
