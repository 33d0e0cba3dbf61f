# Lane pins

# Find the stretch of the south edge, which faces the spine
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2.0}]

# Sort ports into inputs and outputs, in declaration order
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {$name eq $::env(LANE_CLOCK)} {
    continue
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs $name
  } else {
    lappend inputs $name
  }
}

# Spread a list of pins evenly over a stretch of the edge on Metal2 tracks
proc spread_pins {names from to} {
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set x [expr {round(($from + $index * $step) / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    incr index
  }
}

# Place inputs toward the west end, outputs toward the east end, the clock between them
set edge_gap 20.0
set clock_gap 15.0
spread_pins $inputs [expr {$core_left + $edge_gap}] [expr {$middle - $clock_gap}]
spread_pins $outputs [expr {$middle + $clock_gap}] [expr {$core_right - $edge_gap}]
place_pin -pin_name $::env(LANE_CLOCK) -layer Metal2 \
  -location [list [expr {round($middle / 0.48) * 0.48}] 0] -pin_size {0.2 1.0} -force_to_die_boundary
puts "lane pins: [llength $inputs] inputs, [llength $outputs] outputs on the south edge"
