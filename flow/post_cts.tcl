# Clock tree hook

# Read the constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which only exists once
# the tree stands. The flow has dropped its own SDC path by now, hence SDC_SOURCE.
set ::clock_tree_built 1
source $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

# Give the test clock a tree of its own where the level asks for it
if {[info exists ::env(TEST_CLOCK)]} {
  source $::env(FLOW_DIR)/test_clock_tree.tcl
}

# Give the top's clock trunk its wide rule
if {[info exists ::env(CLOCK_TRUNK_PIN)]} {
  source $::env(FLOW_DIR)/clock_trunk.tcl
}

# Clock the spine SRAMs ahead of their read registers where the level asks for it
if {[info exists ::env(SRAM_CLOCK_REACH)]} {
  source $::env(FLOW_DIR)/sram_clock_early.tcl
}

# Ask for more hold at the SRAM clock pins than at the registers
# The SRAMs' views carry their hold constraints at every corner, and sign-off holds each pin
# to its view alone. The extra uncertainty at their clock pins is a margin kept during repair
# only (specification, Clock trees); a margin that large on every register path costs
# thousands of delay cells on the shift-register columns.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock"]
set sram_hold [expr {$::env(SRAM_HOLD_UNCERTAINTY)}]
set_clock_uncertainty -hold $sram_hold $sram_clock_pins
puts "hold uncertainty $sram_hold ns at [llength $sram_clock_pins] SRAM clock pins"

# Repair capacitance and slew with the margin that the level sets
if {[info exists ::env(POST_CTS_REPAIR_DESIGN)]} {
  estimate_parasitics -placement
  repair_design_helper
}

# Repair the scan and test nets to the limits too where the level asks for it
if {[info exists ::env(LIMITS_EVERY_MODE)] && $::env(LIMITS_EVERY_MODE) ne ""} {
  source $::env(FLOW_DIR)/mode_limits.tcl
  repair_limits_every_mode $::env(LIMITS_EVERY_MODE) $::env(LIMITS_EVERY_MODE)
}

# Give slow side inputs of the worst paths a buffer of their own where the level asks for it
# Sign-off's timer takes the slowest edge at a gate's output from any of its inputs, also from a
# select held constant in the mode, and the router's timer does not. On one top the capture
# banks' read multiplexers, whose test selects switch in 1.4 ns, read 0.14 ns worse at sign-off
# than in the flow. Buffered after routing, the side inputs left hundreds of router markers over
# the capture banks, so they are buffered here, ahead of routing.
if {[info exists ::env(SIDE_SLEW)] && $::env(SIDE_SLEW) ne ""} {
  estimate_parasitics -placement
  source $::env(FLOW_DIR)/side_inputs.tcl
}

# Repair setup and hold at both corners, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
