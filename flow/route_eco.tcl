# Routed clean-up of router markers and antenna violations

# Collect the signal nets of the markers and of the cells beside them
proc marker_nets {window} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory DRC]
  set nets [dict create]
  if {$category eq "NULL"} {
    return {}
  }
  set boxes {}
  foreach sub [$category getMarkerCategories] {
    foreach marker [$sub getMarkers] {
      foreach source [$marker getSources] {
        if {[string match *dbNet $source] && [$source getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$source getName] $source
        }
      }
      set box [$marker getBBox]
      lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
        [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area left bottom right top
      if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

proc marker_count {} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}

# Read the routed wires as sign-off extracts and scales them at each corner
# Sign-off extracts the layout's DEF with the same rules, then takes the capacitance 12% over them
# at the slow corner and 12% under them at the fast one. The router's own extraction of the same
# wires read about 5% more capacitance than sign-off's (12% more on a tenth of the nets), so the
# wires are written out and extracted by sign-off's extractor where the level names one.
proc read_corner_parasitics {} {
  set spef $::env(RESULTS_DIR)/5_route_eco.spef
  if {[info exists ::env(PARASITICS_EXTRACTOR)] && $::env(PARASITICS_EXTRACTOR) ne ""} {
    set def $::env(RESULTS_DIR)/5_route_eco.def
    write_def $def
    set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]
    exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef RCX_RULES=$::env(RCX_RULES) \
      {*}$::env(PARASITICS_EXTRACTOR) $::env(FLOW_DIR)/extract_def.tcl > $::env(RESULTS_DIR)/5_route_eco_extract.log 2>@1
    puts "route eco: wires extracted as sign-off extracts them"
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach {corner scale} $::env(ROUTED_CAP_SCALES) {
    exec sed -e "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $spef.$corner
    read_spef -corner $corner $spef.$corner
  }
}

# Reroute the nets round each marker, widening the window each round
# A marker that the router's own clean-up gave up on usually clears once its neighbours move.
proc clear_markers {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set round 0
  set before [marker_count]
  foreach window {5 15 40} {
    if {[marker_count] == 0} {
      break
    }
    # Stop widening once a round leaves more markers than it found
    if {$round > 0 && [marker_count] >= $before} {
      puts "route eco: round $round left [marker_count] markers against $before, so no wider round"
      break
    }
    set before [marker_count]
    incr round
    set nets [marker_nets [expr {$window * $dbu}]]
    puts "route eco: round $round, [marker_count] markers, rerouting [llength $nets] nets within $window um"
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 0
  }
}

# Clock the spine SRAMs ahead of their read registers where the level asks for it
if {[info exists ::env(SRAM_CLOCK_LEAD)]} {
  if {[info exists ::env(ROUTED_CAP_SCALES)]} {
    read_corner_parasitics
  }
  source $::env(FLOW_DIR)/sram_clock_eco.tcl
}

# Repair capacitance and slew on the extracted wires with sign-off's extraction in hand, then timing
# Sign-off takes the slow corner's capacitance 12% over the rules' figures, which the routed
# repair does not see, and nets that the flow left just under 300 fF read up to 324 fF there.
# Place of every instance, to find the nets that a repair touched
proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# Route again the nets of every instance that is new or moved since the places were taken
proc reroute_changed {places report} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 0
  return [dict size $changed]
}

# Price area low against period in the repairs below where the level asks for it
# On one top the routed repairs stopped 0.16 ns short at the report FIFO's read, with cells of the
# smallest size driving up to 164 fF, judging each further step dearer in area than it gained,
# while two-thirds of the core's rows stood free.
if {[info exists ::env(ROUTED_AREA_PER_PERIOD)]} {
  set_opt_config -area_per_period $::env(ROUTED_AREA_PER_PERIOD)
  puts "route eco: 1% of period priced at $::env(ROUTED_AREA_PER_PERIOD)% of area"
}

if {[info exists ::env(ROUTED_LIMIT_MARGIN)]} {
  set block [ord::get_db_block]
  set places [instance_places]
  read_corner_parasitics
  global_route -start_incremental

  # Delay the scan data into each chain's head where the level asks for it
  # The flow times the functional mode, where the scan enable is held low and a head's scan data
  # pin is not timed, so hold in shift from test_scan_in gets no repair. Sign-off's shift mode
  # read one head 0.001 ns short of hold at the fast corner.
  if {[info exists ::env(SCAN_INPUT_DELAY_CELL)]} {
    set delays 0
    foreach net [$block getNets] {
      if {![string match scan_in_net_* [$net getName]]} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      set suffix [string range [$net getName] [string length scan_in_net_] end]
      insert_buffer -buffer_cell $::env(SCAN_INPUT_DELAY_CELL) -load_pins $loads \
        -buffer_name scan_in_delay_$suffix -net_name scan_in_delayed_$suffix
      incr delays
    }
    puts "route eco: $delays scan inputs delayed with $::env(SCAN_INPUT_DELAY_CELL)"
  }

  # Bound the core reset's wires from its synchronizer where the level asks for it
  # Scan shift takes the reset from rst_n through the synchronizer's bypass and bounds it at one
  # period from the port. The flow times the functional mode, where the bypass is held off, and
  # on one top the slew buffers strung from the bypass to a lane's reset register took 6.3 ns.
  # The same wires bounded from the synchronizer's last register leave the port its period.
  if {[info exists ::env(ROUTED_RESET_BOUND)]} {
    set_max_delay [lindex $::env(ROUTED_RESET_BOUND) 1] -ignore_clock_latency \
      -from [get_cells [lindex $::env(ROUTED_RESET_BOUND) 0]]
  }

  # Read the constraints again, since the SRAM clock step moved the tree
  source $::env(SDC_SOURCE)
  set_propagated_clock [all_clocks]

  # Give the register clock pins at the end of an overlong clock wire a buffer of their own
  # A leaf net whose registers lie in two channels of the capture stack is routed round two
  # banks, and the pins at its far end read 152 ps of slew at the typical corner against
  # sign-off's 150 ps. A buffer among those pins takes the wire's slew on its own input. Pins
  # more than ROUTED_CLOCK_REACH apart get buffers of their own: one buffer at the middle of
  # eight pins in two channels left seven of them at 230 ps.
  if {[info exists ::env(ROUTED_CLOCK_SLEW)]} {
    set split 0
    set dbu [$block getDefUnits]
    set reach [expr {$::env(ROUTED_CLOCK_REACH) * $dbu}]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set groups {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
        if {![get_property $pin is_register_clock] || [get_property [get_cells -of_objects $pin] is_memory]} {
          continue
        }
        if {[get_property $pin slew_max_rise] <= $::env(ROUTED_CLOCK_SLEW) && [get_property $pin slew_max_fall] <= $::env(ROUTED_CLOCK_SLEW)} {
          continue
        }
        lassign [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y

        # Join the first group whose first pin lies within reach
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
          lassign [lindex $groups $index] first_x first_y members
          if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
            lappend members [list $pin $x $y]
            lset groups $index [list $first_x $first_y $members]
            set joined 1
            break
          }
        }
        if {!$joined} {
          lappend groups [list $x $y [list [list $pin $x $y]]]
        }
      }
      foreach group $groups {
        set members [lindex $group 2]
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
          set sum_x [expr {$sum_x + [lindex $member 1]}]
          set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set x [expr {$sum_x / [llength $members] / $dbu}]
        set y [expr {$sum_y / [llength $members] / $dbu}]
        puts [format "route eco: %s over %.3f ns of clock slew at %d pins, buffered at (%.1f, %.1f)" \
          [$net getName] $::env(ROUTED_CLOCK_SLEW) [llength $members] $x $y]
        insert_buffer -buffer_cell $::env(ROUTED_CLOCK_BUFFER) -load_pins [lmap member $members {lindex $member 0}] \
          -location [list $x $y] -buffer_name clock_slew_buffer_$split -net_name clock_slew_net_$split
        incr split
      }
    }
    puts "route eco: $split groups of clock pins buffered for slew"
  }

  # Ask for more setup at the clock pins of the level's named clock gates
  # The enables of the lanes' gates cross the spine on long nets, which the flow's extraction
  # reads faster than sign-off's: on one top the routed repair read +0.17 ns and sign-off -0.40 ns
  # at a lane gate.
  if {[info exists ::env(ROUTED_GATE_SETUP_MARGIN)]} {
    set gate_pins [get_pins [lindex $::env(ROUTED_GATE_SETUP_MARGIN) 0]]
    set_clock_uncertainty -setup [expr {0.19 + [lindex $::env(ROUTED_GATE_SETUP_MARGIN) 1]}] $gate_pins
    puts "route eco: [llength $gate_pins] clock gate pins asked for [lindex $::env(ROUTED_GATE_SETUP_MARGIN) 1] ns more setup"
  }

  repair_design -cap_margin $::env(ROUTED_LIMIT_MARGIN) -slew_margin $::env(ROUTED_LIMIT_MARGIN)

  # Win back the setup and hold that the new buffers and moves cost
  repair_timing -setup_margin $::env(ROUTED_ECO_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
  detailed_placement
  set rerouted [reroute_changed $places $::env(REPORTS_DIR)/5_route_drc_limits.rpt]

  # Clear the markers of the reroute before the wires are extracted again
  # Extraction refuses a layout with shorts, and on one top the reroute of 5,181 nets left 96.
  clear_markers
  puts "route eco: limits repaired with a margin of $::env(ROUTED_LIMIT_MARGIN)%, $rerouted nets rerouted"

  # Repair the limits once more on the wires as they are now routed
  # The round above routes its buffers and hold cells only after the repair, and a net into an
  # SRAM pin can come out longer than it planned: on one top, a capture bank's BIST address read
  # 0.70 ns of slew at sign-off against the SRAM's limit of 0.595 ns, behind a buffer that drove
  # 0.33 pF of wire.
  # Lift the case analysis for this repair, since the functional mode holds the scan and test nets
  # constant and repair skips them, while sign-off holds them to the limits in scan shift: one gate
  # on a test net read 608.7 fF against 600 fF there. The constraints are read again after it.
  # Repeat until the extracted wires break no limit, since each reroute can lengthen a net again:
  # on one build a hold buffer's input net, routed round a capture bank, read 381 fF against 300 fF.
  set constants $::env(RESULTS_DIR)/5_route_eco_constants.sdc
  for {set round 1} {$round <= $::env(ROUTED_LIMIT_ROUNDS)} {incr round} {
    set places [instance_places]
    read_corner_parasitics
    write_sdc $constants
    set stream [open $constants]
    set lifted 0
    foreach line [split [read $stream] \n] {
      if {[regexp {^set_case_analysis\s+\S+\s+(.*)$} $line -> objects]} {
        unset_case_analysis {*}[subst $objects]
        incr lifted
      }
    }
    close $stream
    set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "route eco: limits round $round, case analysis lifted on $lifted objects, $over pins over a limit"
    if {$over == 0} {
      source $::env(SDC_SOURCE)
      set_propagated_clock [all_clocks]
      break
    }
    global_route -start_incremental
    repair_design -cap_margin $::env(ROUTED_LIMIT_MARGIN) -slew_margin $::env(ROUTED_LIMIT_MARGIN)
    source $::env(SDC_SOURCE)
    set_propagated_clock [all_clocks]

    # Win back the setup that the limit buffers cost
    # The repair buffers long nets with small cells, and on one top a BIST address net into a lane's
    # copy took two such buffers and missed setup by 0.62 ns at sign-off, with 1.7 ns of hold to spare.
    repair_timing -setup -setup_margin $::env(ROUTED_ECO_SETUP_MARGIN)
    detailed_placement
    set rerouted [reroute_changed $places $::env(REPORTS_DIR)/5_route_drc_limits_$round.rpt]
    clear_markers
    puts "route eco: limits repaired again on the routed wires, $rerouted nets rerouted"
  }
}

# Repair hold once more on the wires as routed
# The hold buffers of the rounds above are timed on estimated wires until they are routed, and on
# one top a capture bank's address pin was left at +0.014 ns of hold at sign-off.
if {[info exists ::env(ROUTED_LIMIT_MARGIN)]} {
  set places [instance_places]
  read_corner_parasitics
  set padded 0
  if {[info exists ::env(TEST_MODES)] && $::env(TEST_MODES) ne ""} {
    source $::env(FLOW_DIR)/test_modes.tcl
    global_route -start_incremental
    set padded [repair_test_setup $::env(ROUTED_ECO_SETUP_MARGIN) $::env(TEST_MODES)]
    incr padded [pad_test_hold $::env(TEST_HOLD_CELL) $::env(ROUTED_HOLD_MARGIN) $::env(TEST_MODES)]
    if {!$padded} {
      global_route -end_incremental
    }
  }
  set hold [worst_slack -min]
  puts [format "route eco: worst hold %.3f ns on the routed wires" $hold]
  if {$hold < $::env(ROUTED_HOLD_MARGIN) || $padded} {
    if {!$padded} {
      global_route -start_incremental
    }
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_missed_only
    detailed_placement
    set rerouted [reroute_changed $places $::env(REPORTS_DIR)/5_route_drc_hold.rpt]
    puts "route eco: hold repaired again on the routed wires, $rerouted nets rerouted"
  }
}

# Win back setup on the wires as finally routed
# The repairs above end with hold and reroutes, which no setup repair follows. On one top a capture
# bank's address pin then read 0.25 ns short of setup at sign-off, behind a sg13g2_buf_1 on 0.22 pF
# of rerouted wire and a hold cell that left it 0.76 ns of hold, where the last setup repair had met
# it. Setup is repaired once more under the margin, then hold where it misses its margin.
if {[info exists ::env(ROUTED_LIMIT_MARGIN)]} {
  set places [instance_places]
  read_corner_parasitics
  set setup [worst_slack -max]
  puts [format "route eco: worst setup %.3f ns on the routed wires after hold" $setup]
  if {$setup < $::env(ROUTED_ECO_SETUP_MARGIN)} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ROUTED_ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_missed_only
    detailed_placement
    set rerouted [reroute_changed $places $::env(REPORTS_DIR)/5_route_drc_setup.rpt]
    puts "route eco: setup repaired again on the routed wires, $rerouted nets rerouted"
  }
}

# Bring the latest port registers' clocks within an aim of the port registers' mean
# Sign-off bounds how far the clock of a register at a data port may stand from the mean of all of
# them at the slow corner. On one top the report FIFO's output registers hung on a branch of small
# buffers and read 0.505 ns past the mean against 0.5 ns, which the tree's own repair, evening out
# all the registers, left as it was. The leaf buffer of each port register later than the aim past
# the mean is made a stronger cell, and the nets round it are routed again. Its registers capture
# that much earlier, which the setup margin above covers.
if {[info exists ::env(ROUTED_PORT_LEAF)]} {
  lassign $::env(ROUTED_PORT_LEAF) aim strong
  set places [instance_places]
  read_corner_parasitics

  # Take the registers that a data input reaches or that reach a data output, by their clock pins
  set clock_pins [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
  set port_pins [dict create]
  foreach pin [concat [get_fanout -from [get_ports $::env(ROUTED_PORT_INPUTS)] -endpoints_only -flat] \
                      [get_fanin -to [get_ports $::env(ROUTED_PORT_OUTPUTS)] -startpoints_only -flat]] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $clock_pins $name]} {
      dict set port_pins $name [dict get $clock_pins $name]
    }
  }
  if {![dict size $port_pins]} {
    error "route eco: no port register found"
  }

  # Read the late arrivals and their mean
  proc port_arrivals {port_pins} {
    set arrivals [dict create]
    dict for {name pin} $port_pins {
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $late]} {
        error "route eco: no clock arrival at [get_full_name $pin]"
      }
      dict set arrivals $name $late
    }
    return $arrivals
  }
  set arrivals [port_arrivals $port_pins]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "route eco: %d port registers, clocks at %.3f ns on the mean, the latest %.3f ns past it" \
    [dict size $arrivals] $mean [expr {$latest - $mean}]]

  # Strengthen the leaf buffers of the late ones
  set block [ord::get_db_block]
  set strengthened {}
  dict for {name late} $arrivals {
    if {$late - $mean <= $aim} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects [dict get $port_pins $name]]]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in $::env(ROUTED_PORT_WEAK)} {
        $driver swapMaster [[ord::get_db] findMaster $strong]
        lappend strengthened [$driver getName]
        dict unset places [$driver getName]
      }
    }
  }
  if {[llength $strengthened]} {
    global_route -start_incremental
    detailed_placement
    set rerouted [reroute_changed $places $::env(REPORTS_DIR)/5_route_drc_port_leaf.rpt]
    read_corner_parasitics
    set arrivals [port_arrivals $port_pins]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts [format "route eco: %d leaf buffers made %s, %d nets rerouted; the latest port register now %.3f ns past the mean" \
      [llength $strengthened] $strong $rerouted [expr {$latest - $mean}]]
  } else {
    puts "route eco: no port register later than $aim ns past the mean on a small leaf buffer"
  }
}

# Clear what markers are left
clear_markers

# Bridge or protect the nets that the antenna check still flags, and route them again
set violations [check_antennas]
if {$violations} {
  puts "route eco: $violations antenna violations"
  global_route -start_incremental
  repair_antennas -iterations 5
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 0
  set violations [check_antennas]
}
puts "route eco: [marker_count] markers and $violations antenna violations left"
