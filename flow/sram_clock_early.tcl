# SRAM clock lead after the tree

# Hang each spine SRAM that the tree clocks after its read registers on a nearby clock net
# The tree builder balances the SRAMs as plain sinks, and on one top it hung the four capture
# banks on one leaf 0.8 ns after their read registers. Hold repair then delayed the banks' inputs
# by up to 2 ns, and moving the banks after routing took those buffers out again and left the
# pin channels to the router for over an hour. Moved here, before repair, the banks get neither.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)
set max_lead $::env(SRAM_CLOCK_MAX_LEAD)
set buffer_delay $::env(SRAM_CLOCK_BUFFER_DELAY)
set reach [expr {$::env(SRAM_CLOCK_REACH) * $dbu}]
set max_fanout 8

proc early_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc early_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Find the net above a clock net's buffers, at a clock gate, an inverter or the port
# A macro may move only to a net under the same root, or it would take another gate's clock, or
# the inverse: on one top two accumulation banks moved from their gate's branch to the free clock,
# which equivalence then refused.
proc early_clock_root {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver [early_clock_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set upper [[$driver getInst] findITerm A]
    if {$upper eq "NULL" || [$upper getNet] eq "NULL"} {
      return $net
    }
    set net [$upper getNet]
  }
  error "sram clock early: no root above [$net getName] within 64 buffers"
}

# List the clock nets with their driver's arrival, place and root
estimate_parasitics -placement
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [early_clock_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {$pin eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend branches [list $net [get_property $pin arrival_max_rise] $x $y [early_clock_root $net]]
}

set moved 0
foreach macro [$block getInsts] {
  set name [$macro getName]
  if {![[$macro getMaster] isBlock] || ![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }

  # Find the earliest clock arrival at the registers that take the read data
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set arrivals {}
  foreach cell [get_fanout -from $outputs -endpoints_only -only_cells -flat -levels 4] {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]

  # Leave a macro that already leads its read registers by the whole lead
  set clock_iterms {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] ne "NULL" && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *_CLK [[$iterm getMTerm] getName]])} {
      lappend clock_iterms $iterm
    }
  }
  if {![llength $clock_iterms]} {
    error "sram clock early: $name has no connected clock pin"
  }
  set first [lindex $clock_iterms 0]
  set now [get_property [get_pins $name/[[$first getMTerm] getName]] arrival_max_rise]
  if {$now <= $earliest - $lead} {
    puts [format "sram clock early: %s clocked at %.3f ns, read registers from %.3f ns, left" $name $now $earliest]
    continue
  }

  # Take the nearest clock net under the macro's root whose buffer would land in the lead's range
  lassign [$first getAvgXY] found pin_x pin_y
  set root [early_clock_root [$first getNet]]
  set chosen ""
  set best_distance 0
  foreach branch $branches {
    lassign $branch net arrival x y branch_root
    if {$branch_root ne $root} {
      continue
    }
    set landing [expr {$arrival + $buffer_delay}]
    if {$landing < $earliest - $max_lead || $landing > $earliest - $lead} {
      continue
    }
    if {[early_net_loads $net] >= $max_fanout} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach} {
      continue
    }
    if {$chosen eq "" || $distance < $best_distance} {
      set chosen $net
      set best_distance $distance
      set chosen_arrival $landing
    }
  }
  if {$chosen eq ""} {
    puts [format "sram clock early: %s clocked at %.3f ns, no clock net within %.0f um lands between %.3f and %.3f ns" \
      $name $now $::env(SRAM_CLOCK_REACH) [expr {$earliest - $max_lead}] [expr {$earliest - $lead}]]
    continue
  }

  # Move the macro's clock pins behind a buffer of their own on that net
  set pins {}
  foreach iterm $clock_iterms {
    $iterm disconnect
    $iterm connect $chosen
    lappend pins [$iterm getName]
  }
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $pins \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name sram_clock_early_buffer_$moved -net_name sram_clock_early_net_$moved
  puts [format "sram clock early: %s moves from %.3f ns to %s, %.0f um away, about %.3f ns, read registers from %.3f ns" \
    $name $now [$chosen getName] [expr {$best_distance / double($dbu)}] $chosen_arrival $earliest]
  incr moved

  # Strengthen a small driver of the chosen net
  # The landing counts the net as it was. On one top two banks' buffers hung on a leaf of a
  # sg13g2_buf_1, whose slew then rose to 0.53 ns and clocked the banks 0.6 ns after their read
  # registers.
  set driver [[early_clock_driver $chosen] getInst]
  if {[[$driver getMaster] getName] in $::env(SRAM_CLOCK_WEAK_DRIVERS)} {
    $driver swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    puts "sram clock early: [$driver getName], the driver of [$chosen getName], made a $::env(SRAM_CLOCK_BUFFER)"
  }
}
detailed_placement
estimate_parasitics -placement
puts "sram clock early: $moved SRAMs moved"
