# Top-level pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Find the spine between the two lane rows
set lane_height [expr {[[[ord::get_db] findMaster acq_lane] getHeight] / double($dbu)}]
set spine_bottom [expr {$core_bottom + $lane_height}]
set spine_top [expr {$spine_bottom + $::env(SPINE_HEIGHT)}]

# Collect the ports of each edge family, in declaration order
proc family_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Spread pins evenly along one edge on the tracks of their layer
proc spread_edge_pins {names layer pitch edge from to} {
  set die_right [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set along [expr {round(($from + $index * $step) / $pitch) * $pitch}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_right $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.2 1.0} -force_to_die_boundary
    incr index
  }
}

# Place the sample stream, reset and clock on the west edge at spine height, the clock in the middle
set west [family_ports $::env(WEST_PORTS)]
set west [lsearch -all -inline -not -exact $west $::env(TOP_CLOCK)]
set middle [expr {($spine_bottom + $spine_top) / 2.0}]
set half [expr {[llength $west] / 2}]
spread_edge_pins [lrange $west 0 [expr {$half - 1}]] Metal3 0.42 west \
  [expr {$spine_bottom + 20.0}] [expr {$middle - 10.0}]
spread_edge_pins [lrange $west $half end] Metal3 0.42 west \
  [expr {$middle + 10.0}] [expr {$spine_top - 20.0}]
place_pin -pin_name $::env(TOP_CLOCK) -layer Metal3 \
  -location [list 0 [expr {round($middle / 0.42) * 0.42}]] -pin_size {0.2 1.0} -force_to_die_boundary

# Place the command and report streams on the east edge at spine height
spread_edge_pins [family_ports $::env(EAST_PORTS)] Metal3 0.42 east \
  [expr {$spine_bottom + 20.0}] [expr {$spine_top - 20.0}]

# Place the test ports on the south edge, in the gap between the keep-out and the south row
set gap_from [expr {$::env(KEEPOUT_SIZE) + 10.0}]
set gap_to [expr {[$core xMin] / double($dbu) + $::env(ROW_SHIFT) - 10.0}]
spread_edge_pins [family_ports $::env(SOUTH_PORTS)] Metal2 0.48 south $gap_from $gap_to
puts "top pins: west [llength $west], east [llength [family_ports $::env(EAST_PORTS)]], south [llength [family_ports $::env(SOUTH_PORTS)]]"
