# Clock arrivals of a saved stage

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
source [file join [file dirname [info script]] layer_rc.tcl]

# Take wires from the stage
switch -glob $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  *.spef { read_spef $::env(PARASITICS) }
  default { error "clock stage: unknown parasitics '$::env(PARASITICS)'" }
}

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/clock_arrivals.tcl
if {$arrival_missing} {
  exit 1
}
