# Detailed placement hook

# Repair setup on the legal placement and legalize again
# Hold is left for after the clock tree, whose skew decides it. The repair still pads a few SRAM inputs.
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
