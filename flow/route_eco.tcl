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

# Clock the spine SRAMs ahead of their read registers where the level asks for it
if {[info exists ::env(SRAM_CLOCK_LEAD)]} {
  source $::env(FLOW_DIR)/sram_clock_eco.tcl
}

# Repair capacitance and slew on the extracted wires with sign-off's extraction in hand, then timing
# Sign-off takes the slow corner's capacitance 12% over the rules' figures, which the routed
# repair does not see, and nets that the flow left just under 300 fF read up to 324 fF there.
if {[info exists ::env(ROUTED_LIMIT_MARGIN)]} {
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  global_route -start_incremental
  repair_design -cap_margin $::env(ROUTED_LIMIT_MARGIN) -slew_margin $::env(ROUTED_LIMIT_MARGIN)

  # Win back the setup and hold that the new buffers and moves cost, with data paths slowed as
  # sign-off's extraction slows them
  # The same routed path read +0.36 ns here and -0.03 ns at sign-off, its data 7% slower there
  # through small cells on long wires.
  set_timing_derate -late -data $::env(ROUTED_ECO_DATA_DERATE)
  repair_timing -setup_margin $::env(ROUTED_ECO_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
  unset_timing_derate
  detailed_placement
  set changed [dict create]
  foreach inst [$block getInsts] {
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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_limits.rpt -verbose 0
  puts "route eco: limits repaired with a margin of $::env(ROUTED_LIMIT_MARGIN)%, [dict size $changed] nets rerouted"
}

# Reroute the nets round each marker, widening the window each round
# A marker that the router's own clean-up gave up on usually clears once its neighbours move.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set round 0
foreach window {5 15 40} {
  if {[marker_count] == 0} {
    break
  }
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
