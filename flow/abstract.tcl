source $::env(FLOW_DIR)/common.tcl
set ::timing_view 1
load_stage place
estimate_parasitics -placement

# The timing model takes the source latency into every arc, so it is written without it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $level_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
