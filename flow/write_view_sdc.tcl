# Constraints of one mode, as timed after the tree

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Read the mode's constraints on extracted wires, so that port budgets count from the mean arrival
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_CONSTRAINTS)
set_propagated_clock [all_clocks]

write_sdc $::env(VIEW_SDC)
puts "view: wrote $::env(VIEW_SDC) for mode $::env(SIGNOFF_MODE)"
