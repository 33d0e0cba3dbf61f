# Block views at one corner

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Write the timing model under the corner's library name, timed on extracted wires after the tree
if {[info exists ::env(VIEW_LIB)]} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
  puts "view: wrote $::env(VIEW_LIB) as library $::env(VIEW_LIBRARY)"
}

# Write the abstract and the netlist
# The netlist keeps the antenna diodes, which the flow's netlist leaves out, so that it
# matches the extracted parasitics pin for pin. Fill cells have no signal pins and are left out.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "view: wrote $::env(VIEW_LEF)"
}
if {[info exists ::env(VIEW_NETLIST)]} {
  write_verilog -remove_cells $::env(VIEW_FILL_CELLS) $::env(VIEW_NETLIST)
  puts "view: wrote $::env(VIEW_NETLIST)"
}
