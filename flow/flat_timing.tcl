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

# Report the scan enable's own paths in shift
# Shift leaves test_scan_en free, so its change between shift and capture is timed from the port
# to every scan enable pin, the lanes' included.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  set stream [open $::env(FLAT_OUT).scan_enable w]
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports test_scan_en] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "flat timing: no $delay path from test_scan_en in shift"
    }
    set row [format "%s shift test_scan_en %s %.3f %s" $::env(FLAT_CORNER) [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
    puts "flat timing: $row"
    puts $stream $row
  }
  close $stream
}

# Report the command port's inputs outside shift
# Their 3.2 ns input delay leaves the parser's decodes half the cycle, and flat timing counts the
# port budgets from its own reference, so their worst paths are written down apart.
if {$::env(SIGNOFF_MODE) ne "shift"} {
  set stream [open $::env(FLAT_OUT).command_port w]
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports {cmd_tvalid cmd_tdata[*] cmd_tlast}] -path_delay $delay \
                 -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "flat timing: no $delay path from the command port"
    }
    set path [lindex $paths 0]
    set row [format "%s %s %s %s %.3f %s" $::env(FLAT_CORNER) $::env(SIGNOFF_MODE) \
      [get_full_name [get_property $path startpoint]] [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    puts "flat timing: $row"
    puts $stream $row
  }
  close $stream
}

# Report the core reset's distribution by stage
# Each row gives the worst late and early check of one stage: the synchronizer into the reset
# pins of the top's registers, each lane's reset register into the lane, and the registered
# core reset into the synchronous resets of the top's logic.
proc reset_rows {label from pins_only} {
  set rows {}
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -from $from -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {$pins_only && [get_property $pin lib_pin_name] ni {RESET_B SET_B}} {
        continue
      }
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      error "flat timing: no $delay path from $label"
    }
    lappend rows [format "%s %s %s %s %.3f %s" $::env(FLAT_CORNER) $::env(SIGNOFF_MODE) $label \
      [expr {$pins_only ? ($delay eq "max" ? "recovery" : "removal") : ($delay eq "max" ? "setup" : "hold")}] \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
  return $rows
}
set rows [reset_rows synchronizer [get_pins u_rst_sync.sync*/Q] 1]
for {set lane 0} {$lane < 4} {incr lane} {
  lappend rows {*}[reset_rows lane_rst\[$lane\] [get_pins [format {lane_rst[%d]*/Q} $lane]] 1]
}
lappend rows {*}[reset_rows core_rst [get_pins core_rst*/Q] 0]
set stream [open $::env(FLAT_OUT).reset w]
foreach row $rows {
  puts "flat timing: reset $row"
  puts $stream $row
}
close $stream

# Report the clock tree once a corner
# The tree is the same in every mode, so only func writes the report. Each arrival is
# taken midway between early and late, which leaves the derates out of the skew.
if {$::env(SIGNOFF_MODE) ne "func"} {
  exit 0
}

# Read the arrival of one clock edge at a pin, less the edge's own time
# The clock's waveform comes in seconds, the arrivals in ns.
proc clock_arrival {pin clock edge} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set name [get_name $clock]
  set offset [expr {[lindex [$clock waveform] [expr {$edge eq "^" ? 0 : 1}]] * 1e9}]
  foreach line [split $text \n] {
    if {![string match "($name $edge) *" $line]} {
      continue
    }
    if {[scan [string range $line [string length "($name $edge) "] end] "r %s f %s" rise fall] != 2} {
      return ""
    }
    foreach pair [expr {$edge eq "^" ? [list $rise $fall] : [list $fall $rise]}] {
      if {[scan $pair %f:%f early late] == 2} {
        return [format %.4f [expr {($early + $late) / 2 - $offset}]]
      }
    }
  }
  return ""
}

set stream [open $::env(FLAT_OUT).clock w]
set missing 0
set lane_paths [lmap lane $lanes {get_full_name $lane}]

# Take each lane's clock pin
foreach lane $lanes {
  set path [get_full_name $lane]
  set clock_pin ""
  foreach pin [get_pins -of_objects $lane] {
    if {[get_full_name $pin] eq "$path/clk"} {
      set clock_pin $pin
    }
  }
  with_output_to_variable text [list report_arrival -digits 4 $clock_pin]
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    puts "flat timing: no clock arrival at $path/clk"
    incr missing
    continue
  }
  puts $stream [format "latency %s clk %.4f %.4f" $path $early $late]
}

# Collect the registers of each clock by level, macros and clock gates aside
set arrivals {}
set register_arrival {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {edge option} {^ -rise_clock v -fall_clock} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
        continue
      }
      set arrival [clock_arrival $pin $clock $edge]
      if {$arrival eq ""} {
        puts "flat timing: no $name arrival at [get_full_name $pin]"
        incr missing
        continue
      }
      set cell_name [get_full_name $cell]
      set owner top
      foreach path $lane_paths {
        if {[string first "$path/" $cell_name] == 0} {
          set owner $path
        }
      }
      dict lappend arrivals $owner,$name $arrival
      dict set register_arrival $cell_name $name $arrival
    }
  }
}

# Write the registers of each level and clock
dict for {key times} $arrivals {
  lassign [split $key ,] owner name
  puts $stream [format "registers %s %s %d %.4f %.4f" $owner $name [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Find each lane's boundary registers from its ports
# The clock and scan ports are left out, because the clock reaches every register and the
# scan ports reach only the chain ends, in shift. An output that the top leaves open
# reaches no register, so such a lane counts fewer boundary registers.
foreach lane $lanes {
  set path [get_full_name $lane]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $lane] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {[regexp {^(clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set found {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set cell_name [get_full_name $cell]
    if {[string first "$path/" $cell_name] == 0 && [dict exists $register_arrival $cell_name]} {
      dict set found $cell_name [dict get $register_arrival $cell_name]
    }
  }
  set times {}
  dict for {cell_name clocks} $found {
    lappend times {*}[dict values $clocks]
  }
  if {![llength $times]} {
    puts "flat timing: no boundary registers found in $path"
    incr missing
    continue
  }
  puts $stream [format "boundary %s clk %d %.4f %.4f" $path [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

puts $stream "missing $missing"
close $stream
puts "flat timing: clock tree written to $::env(FLAT_OUT).clock"

# Write every sink's arrival for the report by region
set ::env(ARRIVALS_OUT) $::env(FLAT_OUT).arrivals
source [file join [file dirname [info script]] clock_arrivals.tcl]
