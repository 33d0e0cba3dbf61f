# Clock nets across SRAM rows

# Give the loads beyond an SRAM row a buffer of their own on that side
# The tree builder joins cells in the channels between the spine's SRAM rows as if wire could
# cross a row anywhere, but only TopMetal1 runs north-south over the SRAMs, and global routing
# sent such nets round the stack at up to nine times their length (0.67 ns of spread and 152 ps
# of clock slew at the typical corner on one top). Each tree net with pins on both sides of a row
# gets a buffer among its loads on the far side, so one wire with one load crosses the row.
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "acq_lane"} {
    set box [$inst getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $rows]} {
  error "clock bands: no SRAM row in the design"
}

proc pin_place {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
  return [list $x $y]
}

# Collect the tree nets first, since each split adds a net
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend tree_nets [$net getName]
  }
}

set split 0
foreach name $tree_nets {
  set net [get_nets -quiet $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [pin_place $driver] driver_x driver_y
  set loads [get_pins -of_objects $net -filter "direction == input"]
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$driver_x <= $x0 || $driver_x >= $x1 || ($driver_y > $y0 && $driver_y < $y1)} {
      continue
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $loads {
      lassign [pin_place $pin] x y
      if {$x > $x0 && $x < $x1 && (($driver_y <= $y0 && $y >= $y1) || ($driver_y >= $y1 && $y <= $y0))} {
        lappend far $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {![llength $far]} {
      continue
    }
    set dbu [$block getDefUnits]
    set x [expr {$sum_x / [llength $far] / $dbu}]
    set y [expr {$sum_y / [llength $far] / $dbu}]
    insert_buffer -buffer_cell $::env(CLOCK_BAND_BUFFER) -load_pins $far -location [list $x $y] \
      -buffer_name clock_band_$split -net_name clock_band_$split
    incr split
    break
  }
}
detailed_placement
puts "clock bands: $split tree nets across an SRAM row split at the row"
