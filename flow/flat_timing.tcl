# Flat timing across the hierarchy

# Read one corner's libraries
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top over the lanes' own netlist
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design acq_top

# Annotate the top, then each lane under its instance path
read_spef $::env(FLAT_TOP_SPEF)
set lanes [get_cells -filter "ref_name == acq_lane" *]
if {[llength $lanes] != 4} {
  puts "flat timing: [llength $lanes] lane instances, not 4"
  exit 1
}
foreach lane $lanes {
  set path [get_full_name $lane]
  puts "flat timing: lane parasitics under $path"
  read_spef -path $path $::env(FLAT_LANE_SPEF)
}

# Count the driven nets that no parasitics reached
# A lane whose parasitics are left out times with wires of no load, so such nets fail the run.
# Outputs left open (tie cells' spare side, unread SRAM ports) have no net and are not counted.
report_parasitic_annotation -report_unannotated > $::env(FLAT_OUT).annotation
set unannotated 0
set stream [open $::env(FLAT_OUT).annotation]
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] eq ""} {
    puts "flat timing: unparsed annotation line '$name'"
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects [expr {$pin ne "" ? $pin : [get_ports $name]}]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "flat timing: no parasitics on [get_full_name $net]"
    incr unannotated
  }
}
close $stream

# Constrain the mode as the sign-off command does after the tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Report the worst paths and the totals
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(FLAT_OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(FLAT_OUT).hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
set summary [format "%s %s setup %.3f ns (total %.3f) hold %.3f ns (total %.3f) unannotated %d" \
  $::env(FLAT_CORNER) $::env(SIGNOFF_MODE) $setup $setup_total $hold $hold_total $unannotated]
puts "flat timing: $summary"
set stream [open $::env(FLAT_OUT).summary w]
puts $stream $summary
close $stream
