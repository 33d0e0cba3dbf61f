# Sunward-ACQ lane constraints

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

# Lane clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the scan enable low in func and memory BIST
# In shift the enable is left free, so that its change between shift and capture is timed
# from the port to every scan enable pin at the tester's 25 MHz.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Budget the links to the top
# Both ends of every link are registers, so each side takes half the period
# less the top's own wire. lane_rst ends on the asynchronous pins of the reset copies,
# so its budget bounds their recovery and removal.
set link_inputs [get_ports {lane_rst in_* thr_valid thr[*] code_wr_valid code_wr_addr[*] code_wr_mask[*] code_wr_data[*]
  dump_req dump_addr[*] test_mode wbc_* quiet bist_en bist_men bist_wen bist_ren bist_addr[*] bist_data[*]
  bist_cmp bist_expect[*] bist_clear}]
set link_outputs [get_ports {sum_valid sum[*] out_* code_wr_done dump_valid dump_data[*] bist_fail[*]}]
set_input_delay {*}$clk_outside -max 3.0 $link_inputs
set_input_delay {*}$clk_outside -min 0.0 $link_inputs
set_output_delay {*}$clk_outside -max 3.0 $link_outputs
set_output_delay {*}$clk_outside -min 0.0 $link_outputs

# Budget the scan ports
# In shift the chains run at 25 MHz from the top's broadcast wires.
set_input_delay {*}$clk_outside -max 16.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clk_outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]
