source $::env(FLOW_DIR)/common.tcl
set ::timing_view 1
set stage $::env(STAGE)
set view_dir $::env(VIEW_DIR)

# PARASITICS
# The routed partition is timed on its extracted wires at this corner, earlier stages on estimates.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
load_stage $stage
if {$stage eq "final"} {
  read_spef $level_dir/final_$corner.spef
} else {
  estimate_parasitics -placement
}

# The timing model takes the source latency into every arc, so it is written without it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
