# Database to DEF and netlist

read_db $::env(DESIGN_ODB)
write_def $::env(DESIGN_DEF)
puts "wrote $::env(DESIGN_DEF)"

# Write the netlist for the equivalence check where one is asked for
if {[info exists ::env(DESIGN_NETLIST)]} {
  write_verilog $::env(DESIGN_NETLIST)
  puts "wrote $::env(DESIGN_NETLIST)"
}
