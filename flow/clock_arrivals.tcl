# Clock arrival at every sink

# Read a sink's early and late arrival, less the time of its clock edge
# Every sequential cell of the kit samples on a rising clock pin, so a register on the falling
# edge sits behind an inverter, and its pin rises on the clock's fall.
proc edge_arrival {pin clock edge} {
  set offset [expr {[lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]] * 1e9}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [list [expr {$early - $offset}] [expr {$late - $offset}]]
}

set arrival_stream [open $::env(ARRIVALS_OUT) w]
set arrival_missing 0
set arrival_lines 0

# Sort the registers of each clock by kind, SRAMs aside
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell ref_name] eq "acq_lane"} {
        set kind lane
      } elseif {[get_property $cell is_memory]} {
        continue
      } elseif {[get_property $cell is_clock_gate]} {
        set kind gate
      } else {
        set kind register
      }
      set times [edge_arrival $pin $clock $edge]
      if {$times eq ""} {
        puts "clock arrivals: no $name arrival at [get_full_name $pin]"
        incr arrival_missing
        continue
      }
      puts $arrival_stream [format "%s %s %s %s %.4f %.4f" $kind $name $edge [get_full_name $pin] {*}$times]
      incr arrival_lines
    }
  }
}

# Take every SRAM clock pin, BIST clocks included
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "is_clock"] {
  set clock [lindex [get_property $pin clocks] 0]
  set times ""
  if {$clock ne ""} {
    set times [edge_arrival $pin $clock rise]
  }
  if {$times eq ""} {
    puts "clock arrivals: no arrival at SRAM clock pin [get_full_name $pin]"
    incr arrival_missing
    continue
  }
  puts $arrival_stream [format "memory %s rise %s %.4f %.4f" [get_name $clock] [get_full_name $pin] {*}$times]
  incr arrival_lines
}

# Take the lanes' clock pins where the lanes are linked flat
foreach lane [get_cells -filter "ref_name == acq_lane" *] {
  if {[get_property $lane is_hierarchical] ne "1"} {
    continue
  }
  set pin [get_pins [get_full_name $lane]/clk]
  set times [edge_arrival $pin [get_clocks clk] rise]
  if {$times eq ""} {
    puts "clock arrivals: no clk arrival at [get_full_name $pin]"
    incr arrival_missing
    continue
  }
  puts $arrival_stream [format "lane clk rise %s %.4f %.4f" [get_full_name $pin] {*}$times]
  incr arrival_lines
}

puts $arrival_stream "missing $arrival_missing"
close $arrival_stream
puts "clock arrivals: $arrival_lines sinks written to $::env(ARRIVALS_OUT), $arrival_missing missing"
