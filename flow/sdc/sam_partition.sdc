# Sign-off names the mode, func or shift. The flow names none and gets func timing with scan_en
# left free, so that shift paths are repaired too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCK
if {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
} else {
  create_clock -name clk -period 7.299 [get_ports clk]
}
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Latency of the top's tree up to the partition port, the same for all four placements.
set_clock_latency -source 1.0 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan controls are static in each mode and only the tester moves them.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The timing views are written without a driver on the clock, because write_timing_model counts it
# into every clock arc (2 to 4 ns on the placed partition, whose clock net is not yet buffered).
if {[info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# The report beats cross the spine to the top's merge with no repeater, because the channels hold
# no cells. The far pair's wire is about 1.6 mm, measured at 0.34 pF in the first flat run.
set_load 0.400 [get_ports rpt_data*]

# The scan outputs drive the next partition or the top's scan pins at the south-west corner, up to
# 2.5 mm away. With the default load they left the far pair up to 2.27 ns after the mean clock in the
# first flat run, against 1.58 ns in the budget.
set_load 0.400 [get_ports scan_out*]

# PORT BUDGETS
# Outside part of each port's cycle in func. A derivative of the block names its own table, from
# its rebudget, in PORT_BUDGETS.
set input_budget 5.5
set scan_in_budget 6.0
set report_budget 6.0
set scan_out_budget 5.5
if {[info exists ::env(PORT_BUDGETS)]} {
  source $::env(PORT_BUDGETS)
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n bc_data* bc_valid bc_first cfg_op* cfg_sel}]
set test_inputs [get_ports scan_in*]
set test_controls [get_ports {scan_en test_mode}]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 16.0 [concat $data_inputs $test_inputs $test_controls]
  set_input_delay {*}$outside -min 0.0 [concat $data_inputs $test_inputs $test_controls]
  set_output_delay {*}$outside -max 16.0 [all_outputs]
  set_output_delay {*}$outside -min 0.0 [all_outputs]
} else {
  # broadcast and configuration from the top
  set_input_delay {*}$outside -max $input_budget $data_inputs
  set_input_delay {*}$outside -min 0.0 $data_inputs

  # Scan chains hop between partitions and run from the top's south-west pins to the far pair. The
  # rebudget after the first flat run gives scan_in 0.5 ns more outside, since it arrived up to
  # 5.83 ns after the mean clock.
  set_input_delay {*}$outside -max $scan_in_budget $test_inputs
  set_input_delay {*}$outside -min 0.0 $test_inputs

  # The scan controls are static outside shift, so their fan-out trees get the whole cycle.
  set_input_delay {*}$outside 0.0 $test_controls

  # report beats, compared in the top on arrival
  set_output_delay {*}$outside -max $report_budget [get_ports rpt_data*]
  set_output_delay {*}$outside -min 0.0 [get_ports rpt_data*]

  # scan outputs
  set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
}
