# Routed timing repair

# Even out the routed clock tree where a skew bound is set
# Routing detours round the macros of the top's spine spread the registers' arrivals well past
# what the tree was built to.
set rc_rules [list -ext_model_file $::env(RCX_RULES)]
if {[info exists ::env(CTS_MAX_SKEW)]} {
  repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) -extract_args $rc_rules
}

# Repair setup, hold and limits on extracted wires, with the router's own rounds
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args $rc_rules

# Mend the markers that the repair rounds leave behind
finish_route
report_worst_slack -max
report_worst_slack -min
