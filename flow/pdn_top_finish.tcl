# Top-level supply taps

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]

# Find the TopMetal2 strap of a net whose centre lies nearest a place on the die
proc nearest_strap {net x} {
  set best ""
  set best_distance 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDY] < [$box getDX]} {
        continue
      }
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $box
        set best_distance $distance
      }
    }
  }
  return $best
}

# Run three straps of each rail out to the north and south edges as taps, with a pin at each end
# The taps beside the keep-out carry the crowded south-west current, so their straps are widened.
set wide [expr {30 * $dbu}]
set depth [expr {2 * $dbu}]
foreach net_name {VDD VSS} places $::env(SUPPLY_TAPS) {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach place $places {
    set strap [nearest_strap $net [expr {round($place * $dbu)}]]
    set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
    set half [expr {[$strap getDX] / 2}]
    if {[$strap xMin] < 2 * $keepout} {
      set half [expr {$wide / 2}]
      odb::dbSBox_create $swire $layer [expr {$centre - $half}] [$strap yMin] [expr {$centre + $half}] [$strap yMax] STRIPE
    }
    set left [expr {$centre - $half}]
    set right [expr {$centre + $half}]
    odb::dbSBox_create $swire $layer $left [$die yMin] $right [expr {[$strap yMin] + $depth}] STRIPE
    odb::dbSBox_create $swire $layer $left [expr {[$strap yMax] - $depth}] $right [$die yMax] STRIPE
    foreach {low high} [list [$die yMin] [expr {[$die yMin] + $depth}] [expr {[$die yMax] - $depth}] [$die yMax]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer $left $low $right $high
      $pin setPlacementStatus FIRM
    }
  }
  puts "supply taps: $net_name at $places um, north and south"
}

# Narrow the TopMetal2 straps that run past the keep-out
# The keep-out's TopMetal2 blockage counts as a wide line, so a strap beside it keeps the 5 um
# of wide-line spacing. Only the part below the keep-out's top edge is narrowed.
set clearance [expr {6 * $dbu}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDY] < [$box getDX]} {
        continue
      }
      if {[$box xMin] < $keepout || [$box xMin] >= $keepout + $clearance || [$box yMin] >= $keepout} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer [expr {$keepout + $clearance}] $bottom $right $keepout STRIPE
      odb::dbSBox_create $swire $layer $left $keepout $right $top STRIPE
      puts "supply straps: $net_name narrowed beside the keep-out at x [expr {$left / double($dbu)}] um"
    }
  }
}
