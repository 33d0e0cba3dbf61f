# SRAM clock lead on the routed top

# Move each spine SRAM that is clocked after its read registers up its clock branch, until it leads them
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

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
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
set buffer_delay $::env(SRAM_CLOCK_BUFFER_DELAY)
set max_lead $::env(SRAM_CLOCK_MAX_LEAD)
set max_fanout 8
set groups [dict create]
foreach macro [$block getInsts] {
  set name [$macro getName]
  if {![[$macro getMaster] isBlock] || ![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }

  # Find the earliest clock arrival at the registers that take the read data
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set now_arrival [get_property [lindex [get_pins -of_objects [get_cells $name] -filter "is_register_clock"] 0] arrival_max_rise]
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
  set earliest [tcl::mathfunc::min {*}$arrivals]

  # Take the lead that evens the macro's read and write slack, within the useful-skew range
  # Clocking the macro earlier by some time gives its read paths that time and takes it from its
  # inputs. The lead over the earliest read register stays within the specification's range.
  set read_paths [find_timing_paths -from [get_cells $name] -path_delay max]
  set write_paths [find_timing_paths -to [get_cells $name] -path_delay max]
  if {![llength $read_paths] || ![llength $write_paths]} {
    error "sram clock eco: $name has no timed read or write path"
  }
  set read_slack [get_property [lindex $read_paths 0] slack]
  set write_slack [get_property [lindex $write_paths 0] slack]
  set target [expr {$now_arrival - ($write_slack - $read_slack) / 2.0}]
  set target [tcl::mathfunc::min $target [expr {$earliest - $lead}]]
  set target [tcl::mathfunc::max $target [expr {$earliest - $max_lead}]]
  puts [format "sram clock eco: %s read slack %.3f ns, write slack %.3f ns, clocked at %.3f ns, aims at %.3f ns" \
    $name $read_slack $write_slack $now_arrival $target]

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
  # Leave only a macro that already leads its read registers by the whole lead
  # A macro that led by less was left before, and sign-off, with the new clock buffers on the
  # branches above it, then clocked it 0.36 ns after its read registers.
  if {$now <= $target} {
    puts [format "sram clock eco: %s clocked at %.3f ns, read registers from %.3f ns, left" $name $now $earliest]
    continue
  }
  set net $leaf
  set chosen NULL
  set extra 0
  for {set level 0} {$level < 6} {incr level} {
    # Climb through buffers alone, so that the macro keeps its gate's clock and its polarity
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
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
    set arrival [expr {[clock_arrival $upper_driver] + $buffer_delay}]

    # Reach the range through more buffers where the branch steps over it
    # On one top the four capture banks hung on one leaf 0.75 ns after their read registers, and
    # the branch above it stepped from 0.14 ns above the range to 0.14 ns below it.
    if {$arrival < $earliest - $max_lead} {
      if {[net_loads $upper] < $max_fanout} {
        set extra [expr {int(ceil(($earliest - $max_lead - $arrival) / $buffer_delay))}]
        if {$arrival + $extra * $buffer_delay <= $target} {
          set chosen $upper
        }
      }
      break
    }
    if {$arrival <= $target && [net_loads $upper] < $max_fanout} {
      set chosen $upper
      break
    }
  }
  if {$chosen eq "NULL"} {
    puts [format "sram clock eco: %s clocked at %.3f ns, no branch within six levels lands between %.3f and %.3f ns" \
      $name $now [expr {$earliest - $max_lead}] $target]
    continue
  }
  dict lappend groups [list [$chosen getName] $extra] [list $name $clock_iterms]
  puts [format "sram clock eco: %s moves from %s (%.3f ns) to %d buffers on %s, read registers from %.3f ns" \
    $name [$leaf getName] $now [expr {$extra + 1}] [$chosen getName] $earliest]
}

# Hang the macros of each branch on a clock buffer of their own beside them
# Wired straight to the upper branch, the pins broke the fanout limit of 8 and the slew limit of
# the macros' clock pins.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
set touched [dict create]
set buffers 0
dict for {key members} $groups {
  lassign $key net_name extra
  set chosen [$block findNet $net_name]
  set pins {}
  set xs {}
  set ys {}
  foreach member $members {
    lassign $member name clock_iterms
    foreach iterm $clock_iterms {
      set old [$iterm getNet]
      dict set touched [$old getName] $old
      $iterm disconnect
      $iterm connect $chosen
      lappend pins [$iterm getName]
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  for {set step 0} {$step <= $extra} {incr step} {
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $pins -location [list $x $y] \
      -buffer_name sram_clock_buffer_$buffers -net_name sram_clock_net_$buffers
    incr buffers
  }
  dict set touched $net_name $chosen

  # Strengthen a small driver of the branch, which the new buffer loads too
  set driver [[clock_driver $chosen] getInst]
  if {[[$driver getMaster] getName] in $::env(SRAM_CLOCK_WEAK_DRIVERS)} {
    $driver swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    set upper [branch_input_net [clock_driver $chosen]]
    dict set touched [$upper getName] $upper
    puts "sram clock eco: [$driver getName], the driver of $net_name, made a $::env(SRAM_CLOCK_BUFFER)"
  }
}

# Take out the hold buffers that end on a moved macro's inputs
# Hold repair before this step saw the macros clocked late and delayed their inputs by up to 2 ns
# at the slow corner. Clocked early now, those inputs hold without them. Only the chain that feeds
# one pin alone is removed; the routed repair that follows puts back any that hold still needs.
set removed 0
dict for {key members} $groups {
  foreach member $members {
    set macro [$block findInst [lindex $member 0]]
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      while {[net_loads [$iterm getNet]] == 1} {
        set net [$iterm getNet]
        set driver [clock_driver $net]
        if {$driver eq "NULL"} {
          break
        }
        set buffer [$driver getInst]
        if {![string match hold* [$buffer getName]] || ![[$buffer getMaster] isCoreAutoPlaceable] || \
            ![regexp {^sg13g2_(buf|dlygate)} [[$buffer getMaster] getName]]} {
          break
        }
        set upstream [branch_input_net $driver]
        if {$upstream eq "NULL"} {
          break
        }
        $iterm disconnect
        $iterm connect $upstream
        dict unset touched [$net getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        dict set touched [$upstream getName] $upstream
        incr removed
      }
    }
  }
}
puts "sram clock eco: $removed hold buffers taken off the moved macros' inputs"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_sram_clock.rpt -verbose 0
puts "sram clock eco: $buffers clock buffers added, [dict size $touched] nets rerouted"
