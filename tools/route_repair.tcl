# Routed timing repair

# Read the constraints again on the routed tree
# The port budgets count from the registers' mean clock arrival, which the constraints find
# through a reference register when they are read. The stage's own copy keeps the register picked
# at the clock tree, and on one top that register, behind a clock gate, drifted from the mean once
# routed, so the port paths were judged from the wrong edge and took 2 ns of hold cells.
set ::clock_tree_built 1
source $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

# Even out the routed clock tree where a skew bound is set, and its slew where a level aims at one
# Routing detours round the macros of the top's spine spread the registers' arrivals well past
# what the tree was built to, and a leaf net sent round two capture banks read 152 ps of clock
# slew at the typical corner against sign-off's 150 ps.
set rc_rules [list -ext_model_file $::env(RCX_RULES)]
if {[info exists ::env(CTS_MAX_SKEW)]} {
  set slew_aim [expr {[info exists ::env(ROUTED_CLOCK_SLEW)] ? [list -max_slew $::env(ROUTED_CLOCK_SLEW)] : {}}]
  repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) {*}$slew_aim -extract_args $rc_rules
}

# Repair setup, hold and limits on extracted wires, with the router's own rounds
# A level that needs its margin at any cost in area sets a higher effort and more rounds.
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}]
set extra_args [expr {[info exists ::env(ROUTED_REPAIR_ARGS)] ? $::env(ROUTED_REPAIR_ARGS) : ""}]
if {[info exists ::env(ROUTED_EFFORT)]} {
  set_effort $::env(ROUTED_EFFORT)
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args $rc_rules {*}$extra_args

# Mend the markers that the repair rounds leave behind
finish_route

# Reroute round what is left, where the level asks for it
if {[info exists ::env(ROUTE_ECO)]} {
  source $::env(FLOW_DIR)/route_eco.tcl
}
report_worst_slack -max
report_worst_slack -min
