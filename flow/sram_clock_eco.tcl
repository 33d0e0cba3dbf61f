# SRAM clock lead on the routed top

# Move each spine SRAM's clock pins up its clock branch until they lead the read registers
# A capture bank's clock-to-output takes 5.5 ns of the 6.41 ns period at the slow corner, so its
# read registers miss setup whenever the tree clocks the bank later than them, and the tree
# builder balances the banks as plain sinks. Their inputs have nanoseconds to spare.
proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc branch_input_net {driver} {
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)
set touched {}
foreach macro [$block getInsts] {
  set name [$macro getName]
  if {![[$macro getMaster] isBlock] || ![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }

  # Find the earliest clock arrival at the registers that take the read data
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set arrivals {}
  foreach cell [get_fanout -from $outputs -endpoints_only -only_cells -flat -levels 4] {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set target [expr {[tcl::mathfunc::min {*}$arrivals] - $lead}]

  # Walk up the branch from the leaf that clocks the macro
  set clock_iterms {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *_CLK [[$iterm getMTerm] getName]]} {
      if {[$iterm getNet] ne "NULL"} {
        lappend clock_iterms $iterm
      }
    }
  }
  if {![llength $clock_iterms]} {
    error "sram clock eco: $name has no connected clock pin"
  }
  set leaf [[lindex $clock_iterms 0] getNet]
  set now [clock_arrival [lindex $clock_iterms 0]]
  if {$now <= $target} {
    puts [format "sram clock eco: %s clocked at %.3f ns, read registers from %.3f ns, left" $name $now [expr {$target + $lead}]]
    continue
  }
  set net $leaf
  set chosen NULL
  for {set level 0} {$level < 6} {incr level} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL"} {
      break
    }
    set upper [branch_input_net $driver]
    if {$upper eq "NULL" || [$upper getSigType] ne "CLOCK"} {
      break
    }
    set upper_driver [clock_driver $upper]
    if {$upper_driver eq "NULL"} {
      break
    }
    set net $upper
    if {[clock_arrival $upper_driver] <= $target} {
      set chosen $upper
      break
    }
  }
  if {$chosen eq "NULL"} {
    puts [format "sram clock eco: %s clocked at %.3f ns, no branch within six levels reaches %.3f ns" $name $now $target]
    continue
  }
  foreach iterm $clock_iterms {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $chosen
    lappend touched $old
  }
  lappend touched $chosen
  puts [format "sram clock eco: %s moved from %s (%.3f ns) to %s, read registers from %.3f ns" \
    $name [$leaf getName] $now [$chosen getName] [expr {$target + $lead}]]
}

# Route the changed clock nets again
if {[llength $touched]} {
  global_route -start_incremental
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_sram_clock.rpt -verbose 0
}
puts "sram clock eco: [llength [lsort -unique $touched]] clock nets rerouted"
