# Sign-off names the mode, func or shift. The flow names none and gets func timing with scan_en
# left free, so that shift paths are repaired too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name pclk -period 40.0 [get_ports pclk]
} else {
  create_clock -name clk -period 7.299 [get_ports clk]
  create_clock -name pclk -period 20.0 [get_ports pclk]
}
set_clock_uncertainty -setup 0.22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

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
  # The tester holds both resets inactive while it shifts. Test mode takes the reset pins straight
  # to every register, so they are timed in func only.
  set_case_analysis 1 [get_ports {rst_n presetn}]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The hand-off timing views leave the clocks undriven, as the partition's do.
if {[info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {rec_valid rec_data*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

set pixel_inputs [get_ports {pix_valid pix_data* pix_sol}]
set record_inputs [get_ports rec_ready]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set test_controls [get_ports {scan_en test_mode}]
set apb_test_inputs [get_ports {scan_in[5]}]
set pixel_outputs [get_ports pix_ready]
set record_outputs [get_ports {rec_valid rec_data*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr irq}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set apb_test_outputs [get_ports {scan_out[5]}]

if {$mode eq "shift"} {
  set_input_delay {*}$core -max 16.0 [concat $pixel_inputs $record_inputs $core_test_inputs $test_controls]
  set_input_delay {*}$core -min 0.0 [concat $pixel_inputs $record_inputs $core_test_inputs $test_controls]
  set_input_delay {*}$apb -max 16.0 [concat $apb_inputs $apb_test_inputs]
  set_input_delay {*}$apb -min 0.0 [concat $apb_inputs $apb_test_inputs]
  set_output_delay {*}$core -max 16.0 [concat $pixel_outputs $record_outputs $core_test_outputs]
  set_output_delay {*}$core -min 0.0 [concat $pixel_outputs $record_outputs $core_test_outputs]
  set_output_delay {*}$apb -max 16.0 [concat $apb_outputs $apb_test_outputs]
  set_output_delay {*}$apb -min 0.0 [concat $apb_outputs $apb_test_outputs]
} else {
  # pixel stream from the adjacent front end
  set_input_delay {*}$core -max 2.9 $pixel_inputs
  set_input_delay {*}$core -min 0.0 $pixel_inputs
  set_output_delay {*}$core -max 2.9 $pixel_outputs
  set_output_delay {*}$core -min 0.0 $pixel_outputs

  # records to the ejector scheduler across the die
  set_input_delay {*}$core -max 3.65 $record_inputs
  set_input_delay {*}$core -min 0.0 $record_inputs
  set_output_delay {*}$core -max 3.65 $record_outputs
  set_output_delay {*}$core -min 0.0 $record_outputs

  # APB
  set_input_delay {*}$apb -max 9.0 $apb_inputs
  set_input_delay {*}$apb -min 0.0 $apb_inputs
  set_output_delay {*}$apb -max 9.0 $apb_outputs
  set_output_delay {*}$apb -min 0.0 $apb_outputs

  # The scan controls are static outside shift, so their fan-out trees get the whole cycle.
  set_input_delay {*}$core 0.0 $test_controls

  # scan ports carry no data in this mode and get the pixel budget of their domain
  set_input_delay {*}$core -max 2.9 $core_test_inputs
  set_input_delay {*}$core -min 0.0 $core_test_inputs
  set_input_delay {*}$apb -max 2.9 $apb_test_inputs
  set_input_delay {*}$apb -min 0.0 $apb_test_inputs
  set_output_delay {*}$core -max 2.9 $core_test_outputs
  set_output_delay {*}$core -min 0.0 $core_test_outputs
  set_output_delay {*}$apb -max 2.9 $apb_test_outputs
  set_output_delay {*}$apb -min 0.0 $apb_test_outputs
}

# ASYNCHRONOUS RESETS
# Both resets are asynchronous at the pins and synchronized inside, so they get a bound of one core
# period from the pin instead of a budget, and no hold check.
if {$mode eq "shift"} {
  set_input_delay {*}$core -max 16.0 [get_ports rst_n]
  set_input_delay {*}$core -min 0.0 [get_ports rst_n]
  set_input_delay {*}$apb -max 16.0 [get_ports presetn]
  set_input_delay {*}$apb -min 0.0 [get_ports presetn]
} else {
  set_input_delay {*}$core 0.0 [get_ports rst_n]
  set_input_delay {*}$apb 0.0 [get_ports presetn]
}
# reset pins bounded to one core period
set_max_delay 7.299 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# reset pins have no hold check
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing goes through a synchronizer or a held handshake
# register, so the bound of one core period keeps the crossing delay short and hold does not apply.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk crossings bounded alike
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold check into pclk synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# no hold check into clk synchronizers
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
