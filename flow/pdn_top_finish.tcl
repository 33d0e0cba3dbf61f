# Top-level supply taps and edge buses

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set spacing [expr {5 * $dbu}]

# List the north-south TopMetal2 straps of a net
proc straps {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDY] > [$box getDX]} {
        lappend found $box
      }
    }
  }
  return $found
}

# Find the strap of a net whose centre lies nearest a place on the die
proc nearest_strap {net x} {
  set best ""
  set best_distance 0
  foreach box [straps $net] {
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  return $best
}

# Find the y range of a net's TopMetal1 ring side along the south or north edge
proc ring_side {net edge} {
  set die [[ord::get_db_block] getDieArea]
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDX] < [$box getDY]} {
        continue
      }
      if {$best eq ""} {
        set best $box
      } elseif {$edge eq "south" && [$box yMin] < [$best yMin]} {
        set best $box
      } elseif {$edge eq "north" && [$box yMax] > [$best yMax]} {
        set best $box
      }
    }
  }
  return [list [$best yMin] [$best yMax]]
}

# Run three straps of each rail out to the north and south edges as taps, with a pin at each end
# The strap itself is redrawn from edge to edge, so that the feed point is a square of the
# strap's width on one shape. The drop analysis fed a separate tap shape that only overlapped its
# strap through the ring's vias, and the south VSS taps then carried almost nothing.
set depth [expr {2 * $dbu}]
set gaps {}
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
    set left [$strap xMin]
    set right [$strap xMax]
    odb::dbSBox_destroy $strap
    odb::dbSBox_create $swire $layer $left [$die yMin] $right [$die yMax] STRIPE
    foreach {low high} [list [$die yMin] [expr {[$die yMin] + $depth}] [expr {[$die yMax] - $depth}] [$die yMax]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer $left $low $right $high
      $pin setPlacementStatus FIRM
    }
    if {$net_name eq "VSS"} {
      lappend gaps [expr {$left - $spacing}] [expr {$right + $spacing}]
    }
  }
  puts "supply taps: $net_name at $places um, north and south"
}

# Lay the VDD TopMetal2 bus over the VDD ring side along each edge, cut where the VSS taps pass
# The bus stops 5 um short of the VSS straps' ends, the wide-line spacing. A piece that meets no
# VDD strap is left out, since it would float.
set vdd [$block findNet VDD]
set vdd_wire [lindex [$vdd getSWires] 0]
set vdd_straps [straps $vdd]
set gaps [lsort -integer -stride 2 $gaps]
foreach edge {south north} {
  lassign [ring_side $vdd $edge] ring_low ring_high
  if {$edge eq "south"} {
    set low [expr {[$die yMin] + $spacing}]
    set high $ring_high
    set start [expr {$keepout + $spacing + $dbu}]
  } else {
    set low $ring_low
    set high [expr {[$die yMax] - $spacing}]
    set start [expr {[$die xMin] + $spacing}]
  }
  set pieces {}
  foreach {gap_left gap_right} $gaps {
    lappend pieces $start $gap_left
    set start $gap_right
  }
  lappend pieces $start [expr {[$die xMax] - $spacing}]
  set laid 0
  foreach {left right} $pieces {
    set joined 0
    foreach strap $vdd_straps {
      if {[$strap xMin] < $right && [$strap xMax] > $left && [$strap yMin] < $high && [$strap yMax] > $low} {
        set joined 1
      }
    }
    if {$joined && $right > $left} {
      odb::dbSBox_create $vdd_wire $layer $left $low $right $high STRIPE
      incr laid
    }
  }
  puts "supply bus: VDD on TopMetal2 along the $edge edge, [expr {$low / double($dbu)}] to [expr {$high / double($dbu)}] um, $laid pieces"
}

# Widen the VSS ring side along each edge into the margin left before the core
# The widened part abuts the ring side and takes no vias of its own. Strap vias there made the
# drop analysis break each strap at the via array, and the drop rose from 1.03% to 1.11%.
set vss [$block findNet VSS]
set vss_wire [lindex [$vss getSWires] 0]
set core [$block getCoreArea]
foreach edge {south north} {
  lassign [ring_side $vss $edge] ring_low ring_high
  if {$edge eq "south"} {
    set low $ring_high
    set high [expr {[$core yMin] - $spacing}]
  } else {
    set low [expr {[$core yMax] + $spacing}]
    set high $ring_low
  }
  foreach box [$vss_wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDX] > [$box getDY] && \
        [$box yMin] == $ring_low} {
      set side $box
    }
  }
  odb::dbSBox_create $vss_wire [[ord::get_db_tech] findLayer TopMetal1] [$side xMin] $low [$side xMax] $high STRIPE
  puts "supply band: VSS ring side widened on TopMetal1 along the $edge edge, to [expr {$low / double($dbu)}] to [expr {$high / double($dbu)}] um"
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
