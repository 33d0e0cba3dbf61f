# Sunward-ACQ top constraints

# Select the mode
# The sign-off run and the flow set the mode in the environment. Scan shift
# runs the core clock at the tester's 25 MHz.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(ACQ_MODE)]} {
  set mode $::env(ACQ_MODE)
} else {
  set mode func
}
if {$mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 6.41
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test clock
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.19 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the scan enable low in func and memory BIST
# In shift the enable is left free, so that its own change between shift and capture is
# timed from the port to every scan enable pin at the tester's 25 MHz, and capture paths
# are timed at that clock beside the shift paths.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports test_scan_en]
}

# Hold the scan bypass of the reset synchronizer off
# No scan instruction is in force in these modes, so the sequencer's test mode
# flop is 0 and the core reset comes from its synchronizer alone.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_pins {u_test_seq.test_mode$_DFFE_PN0P_/Q}]
}

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [get_ports {smp_tready cmd_tready rpt_*}]
set_load 0.020 [get_ports {test_wso test_scan_out[*]}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set tck_outside [at_mean_arrival tck]

# Sample stream on the west edge
set smp_inputs [get_ports {smp_tvalid smp_tdata[*] smp_tlast}]
set_input_delay {*}$clk_outside -max 2.6 $smp_inputs
set_input_delay {*}$clk_outside -min 0.0 $smp_inputs
set_output_delay {*}$clk_outside -max 2.6 [get_ports smp_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports smp_tready]

# Command and report streams on the east edge
set east_inputs [get_ports {cmd_tvalid cmd_tdata[*] cmd_tlast rpt_tready}]
set east_outputs [get_ports {cmd_tready rpt_tvalid rpt_tdata[*] rpt_tlast rpt_symbol_done}]
set_input_delay {*}$clk_outside -max 3.2 $east_inputs
set_input_delay {*}$clk_outside -min 0.0 $east_inputs
set_output_delay {*}$clk_outside -max 3.2 $east_outputs
set_output_delay {*}$clk_outside -min 0.0 $east_outputs

# Wrapper serial port on the south edge
set wrapper_inputs [get_ports {test_wsi test_select_wir test_shift_wr test_capture_wr test_update_wr}]
set_input_delay {*}$tck_outside -max 16.0 $wrapper_inputs
set_input_delay {*}$tck_outside -min 0.0 $wrapper_inputs
set_output_delay {*}$tck_outside -max 16.0 [get_ports test_wso]
set_output_delay {*}$tck_outside -min 0.0 [get_ports test_wso]

# Scan ports on the south edge
# They are clocked by the core clock, which the tester drives in shift.
set scan_inputs [get_ports {test_scan_in[*] test_scan_en}]
set_input_delay {*}$clk_outside -max 16.0 $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs
set_output_delay {*}$clk_outside -max 16.0 [get_ports {test_scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {test_scan_out[*]}]

# Bound the asynchronous resets
# rst_n asserts asynchronously and releases through a synchronizer. test_wrst_n
# resets the wrapper port's tck registers and is released with tck stopped, since
# nothing synchronizes its release. Only a bound on each wire is kept, without a
# hold check.
set_max_delay 6.41 -ignore_clock_latency -from [get_ports {rst_n test_wrst_n}]
set_false_path -hold -from [get_ports {rst_n test_wrst_n}]

# Bound the crossings between clk and tck
# Every bit that crosses goes through a two-flop synchronizer, so the path
# needs a bound on its delay but no relation between the clocks.
set_max_delay 6.41 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 6.41 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
