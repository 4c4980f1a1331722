source $::env(FLOW_DIR)/common.tcl

# Both SDCs leave the clocks undriven in a timing view, because write_timing_model counts a clock
# driver into every clock arc.
set ::timing_view 1
set ::clock_tree_built 1
set view_dir $::env(VIEW_DIR)

load_stage final
read_spef $level_dir/final_$corner.spef

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  write_verilog -include_pwr_gnd $view_dir/${level}_pwr.v
}
