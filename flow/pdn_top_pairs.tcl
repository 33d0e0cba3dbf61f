# Top level: slit the wide supply metal of the routed top, ahead of the final report
#
# The kit's rule Slt.c allows no TopMetal1 or TopMetal2 over 30 um wide unless it is slit. Two
# parts of the top's grid are wider:
# - each 55 um TopMetal2 strap becomes a pair of 25 um lines with a 5 um gap, the wide-line spacing,
#   over the middle of the TopMetal1 strap that the strap's vias land on. Each TopVia2 array under
#   a strap is cut to the part that each line covers, so both lines stand on the TopMetal1 strap
#   and the ring. A pin of a tap strap becomes a pin on each line;
# - the 40 um TopMetal1 VSS band along the north and south edges (the ring side and the part widened
#   into the margin) gets a 2 um row of gaps between the two, over the TopMetal1 notch rule of
#   1.64 um, bridged by 8 um links with at most 20 um between them. The gaps run from the inner edge
#   of one upright VSS ring side to that of the other, so no part of the band holds a 30 um square.
# The south VDD bus is then cut short of the lines, for the drop analysis (see below).
#
# The grid is drawn whole up to here and slit only now, on the routed and filled database, because
# laypnr's detailed placement reads the TopVia2 arrays: a grid drawn with the pairs from the
# floorplan on moved 62,000 of the top's 66,700 cells, and its routed ECO then left 22 markers.
# Signals route no higher than TopMetal1, and this step only takes metal and cuts away from the
# supply nets within their own shapes, so no signal wire or cell changes.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set gap [expr {5 * $dbu}]
set widest [expr {30 * $dbu}]

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Split the wide TopMetal2 straps into pairs of lines
set slit {}
set lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set wide {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2 && [$box getDY] > [$box getDX] && [$box getDX] > $widest} {
        lappend wide $box
      }
    }
    foreach box $wide {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left low right high
      set width [expr {($right - $left - $gap) / 2}]
      if {$width > $widest || $width % $grid != 0 || 2 * $width + $gap != $right - $left} {
        error "supply pairs: the [um [expr {$right - $left}]] um strap of $net_name at x [um $left] um splits into no two lines of at most 30 um on the grid"
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $tm2 $left $low [expr {$left + $width}] $high STRIPE
      odb::dbSBox_create $swire $tm2 [expr {$right - $width}] $low $right $high STRIPE
      lappend slit [list $net_name $left $right $low $high $width]
    }
  }
}
if {![llength $slit]} {
  error "supply pairs: no TopMetal2 strap over 30 um wide was found"
}
puts "supply pairs: [llength $slit] TopMetal2 straps split into pairs of [um [lindex $slit 0 5]] um lines, [um $gap] um apart"

# Find the strap that a box of a net lies on, as {left right low high width}, or nothing
proc strap_under {slit net_name box} {
  foreach strap $slit {
    lassign $strap name left right low high width
    if {$name eq $net_name && [$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $low && [$box yMax] <= $high} {
      return [list $left $right $low $high $width]
    }
  }
  return {}
}

# Cut each TopVia2 array under a split strap to the part under each line
set cut_arrays 0
set new_arrays 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set arrays {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        if {[[[$box getTechVia] getTopLayer] getName] eq "TopMetal2"} {
          error "supply pairs: a TopVia2 of $net_name at ([um [$box xMin]], [um [$box yMin]]) um is a single technology via"
        }
        continue
      }
      if {[$via getTopLayer] ne $tm2} {
        continue
      }
      set strap [strap_under $slit $net_name $box]
      if {[llength $strap]} {
        lappend arrays [list $box $strap]
      }
    }
    foreach entry $arrays {
      lassign $entry box strap
      lassign $strap left right low high width
      set via [$box getBlockVia]
      set params [$via getViaParams]
      set cut [$params getXCutSize]
      set spacing [$params getXCutSpacing]
      set cols [$params getNumCutCols]
      set enclosure [expr {max([$params getXTopEnclosure], [$params getXBottomEnclosure])}]
      set array_width [expr {$cols * $cut + ($cols - 1) * $spacing}]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      # The part of the old array that both of its metals covered
      set inner_left [expr {$centre_x - $array_width / 2 - min([$params getXTopEnclosure], [$params getXBottomEnclosure])}]
      set inner_right [expr {$centre_x + $array_width / 2 + min([$params getXTopEnclosure], [$params getXBottomEnclosure])}]
      odb::dbSBox_destroy $box
      incr cut_arrays
      foreach {line_left line_right} [list $left [expr {$left + $width}] [expr {$right - $width}] $right] {
        set from [expr {max($line_left, $inner_left)}]
        set to [expr {min($line_right, $inner_right)}]
        set fit [expr {int(floor(double($to - $from - 2 * $enclosure + $spacing) / ($cut + $spacing)))}]
        if {$fit < 1} {
          continue
        }
        set name "[$via getName]_c$fit"
        set part [$block findVia $name]
        if {$part eq "NULL"} {
          set part_params [$via getViaParams]
          $part_params setNumCutCols $fit
          set part [odb::dbVia_create $block $name]
          $part setViaParams $part_params
        }
        set x [expr {round(($from + $to) / 2.0 / $grid) * $grid}]
        set placed [odb::dbSBox_create $swire $part $x $centre_y STRIPE]
        set shift_x [expr {$x - ([$placed xMin] + [$placed xMax]) / 2}]
        set shift_y [expr {$centre_y - ([$placed yMin] + [$placed yMax]) / 2}]
        if {$shift_x || $shift_y} {
          odb::dbSBox_destroy $placed
          set placed [odb::dbSBox_create $swire $part [expr {$x + $shift_x}] [expr {$centre_y + $shift_y}] STRIPE]
        }
        if {[$placed xMin] < $line_left || [$placed xMax] > $line_right} {
          error "supply pairs: a TopVia2 array of $net_name at x [um [$placed xMin]] to [um [$placed xMax]] um leaves its line, [um $line_left] to [um $line_right] um"
        }
        incr new_arrays
      }
    }
  }
}
puts "supply pairs: $cut_arrays TopVia2 arrays cut into $new_arrays under the lines"

# Put a pin on each line of a tap pair where the tap strap had one
set split_pins 0
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    continue
  }
  set wide {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $tm2 && [$box getDX] > $widest} {
        lappend wide [list $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach entry $wide {
    lassign $entry pin left low right high
    set width [expr {($right - $left - $gap) / 2}]
    odb::dbBPin_destroy $pin
    foreach {line_left line_right} [list $left [expr {$left + $width}] [expr {$right - $width}] $right] {
      set part [odb::dbBPin_create $bterm]
      odb::dbBox_create $part $tm2 $line_left $low $line_right $high
      $part setPlacementStatus FIRM
    }
    incr split_pins
  }
}
if {$split_pins != 12} {
  error "supply pairs: $split_pins tap pins split, expected 12 (three taps of each rail, north and south)"
}
puts "supply pairs: $split_pins tap pins split into a pin on each line"

# Cut the south VDD bus short of the VDD lines, and join each piece to the VDD ring by its own vias
# Where the bus covered the lines' south ends, the sign-off drop analysis cut every line off just
# north of the bus: the lines carried no current between y 33 and 90 um, the south VDD taps fed 13%
# of the rail, and the drop read 1.36%. With the bus 5 um clear of each line, the wide-line spacing,
# and on TopVia2 arrays of its own over the ring, the same analysis read 0.89%. A piece with no ring
# under it would float and is left out. The north bus, where the analysis joins the lines, stays.
set vdd [$block findNet VDD]
set core_low [[$block getCoreArea] yMin]
set lines {}
set bus {}
set ring ""
set ring_via ""
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via ne "NULL" && [$via getTopLayer] eq $tm2 && [$box yMax] < $core_low && $ring_via eq ""} {
        set ring_via $via
      }
      continue
    }
    if {[$box getTechLayer] eq $tm2 && [$box getDY] > [$box getDX] && [$box yMin] < $core_low} {
      lappend lines [list [$box xMin] [$box xMax]]
    } elseif {[$box getTechLayer] eq $tm2 && [$box getDX] > [$box getDY] && [$box yMax] < $core_low} {
      lappend bus $box
    } elseif {[$box getTechLayer] eq $tm1 && [$box getWireShapeType] eq "RING" && [$box getDX] > [$box getDY] && [$box yMax] < $core_low} {
      set ring $box
    }
  }
}
if {$ring eq "" || $ring_via eq "" || ![llength $bus] || ![llength $lines]} {
  error "supply bus: the south VDD ring side, its TopVia2 arrays, the bus or the lines were not found"
}
set lines [lsort -integer -index 0 $lines]
set pieces 0
set arrays 0
set left_out 0
foreach box $bus {
  lassign [list [$box getSWire] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] swire left low right high
  odb::dbSBox_destroy $box
  set parts {}
  set start $left
  foreach line $lines {
    lassign $line line_left line_right
    if {$line_right + $gap <= $start || $line_left - $gap >= $right} {
      continue
    }
    if {$line_left - $gap > $start} {
      lappend parts $start [expr {$line_left - $gap}]
    }
    set start [expr {max($start, $line_right + $gap)}]
  }
  if {$right > $start} {
    lappend parts $start $right
  }
  foreach {from to} $parts {
    set via_from [expr {max($from, [$ring xMin])}]
    set via_to [expr {min($to, [$ring xMax])}]
    set params [$ring_via getViaParams]
    set cut [$params getXCutSize]
    set spacing [$params getXCutSpacing]
    set enclosure [expr {max([$params getXTopEnclosure], [$params getXBottomEnclosure])}]
    set fit [expr {int(floor(double($via_to - $via_from - 2 * $enclosure + $spacing) / ($cut + $spacing)))}]
    if {$fit < 1} {
      incr left_out
      continue
    }
    odb::dbSBox_create $swire $tm2 $from $low $to $high STRIPE
    incr pieces
    set name "[$ring_via getName]_bus_c$fit"
    set part [$block findVia $name]
    if {$part eq "NULL"} {
      $params setNumCutCols $fit
      set part [odb::dbVia_create $block $name]
      $part setViaParams $params
    }
    set x [expr {round(($via_from + $via_to) / 2.0 / $grid) * $grid}]
    set y [expr {([$ring yMin] + [$ring yMax]) / 2}]
    set placed [odb::dbSBox_create $swire $part $x $y STRIPE]
    set shift_x [expr {$x - ([$placed xMin] + [$placed xMax]) / 2}]
    set shift_y [expr {$y - ([$placed yMin] + [$placed yMax]) / 2}]
    if {$shift_x || $shift_y} {
      odb::dbSBox_destroy $placed
      set placed [odb::dbSBox_create $swire $part [expr {$x + $shift_x}] [expr {$y + $shift_y}] STRIPE]
    }
    if {[$placed xMin] < $via_from || [$placed xMax] > $via_to || [$placed yMin] < [$ring yMin] || [$placed yMax] > [$ring yMax]} {
      error "supply bus: a TopVia2 array at x [um [$placed xMin]] to [um [$placed xMax]] um leaves its bus piece or the ring"
    }
    incr arrays
  }
}
puts "supply bus: the south VDD bus cut into $pieces pieces 5 um clear of the VDD lines, on $arrays TopVia2 arrays of their own; $left_out pieces with no ring under them left out"

# Lay a row of gaps between each VSS ring side and its widened part along the north and south edges
set vss [$block findNet VSS]
set vss_wire [lindex [$vss getSWires] 0]
set row [expr {2 * $dbu}]
set link [expr {8 * $dbu}]
set longest_gap [expr {20 * $dbu}]
set horizontal {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $tm1 && [$box getDX] > [$box getDY]} {
      lappend horizontal $box
    }
  }
}
set found {}
foreach ring $horizontal {
  foreach band $horizontal {
    if {$band ne $ring && [$band xMin] == [$ring xMin] && [$band xMax] == [$ring xMax] && \
        ([$band yMin] == [$ring yMax] || [$band yMax] == [$ring yMin]) && [$ring getDY] + [$band getDY] > $widest && \
        [$ring getWireShapeType] eq "RING" && [$band getWireShapeType] ne "RING"} {
      lappend found [list $ring $band]
    }
  }
}
set bands 0
foreach pair $found {
  lassign $pair ring band
  if {[$band yMin] == [$ring yMax]} {
    # The band lies north of its ring side: the south edge
    set row_low [$ring yMax]
    set row_high [expr {$row_low + $row}]
    set band_low $row_high
    set band_high [$band yMax]
  } else {
    set row_high [$ring yMin]
    set row_low [expr {$row_high - $row}]
    set band_low [$band yMin]
    set band_high $row_low
  }
  lassign [list [$ring xMin] [$ring xMax] [$ring getDY] [$band getSWire]] left right ring_width band_wire
  odb::dbSBox_destroy $band
  odb::dbSBox_create $band_wire $tm1 $left $band_low $right $band_high STRIPE
  set start [expr {$left + $ring_width}]
  set span [expr {$right - $ring_width - $start}]
  set count [expr {int(ceil(double($span + $link) / ($longest_gap + $link)))}]
  for {set i 1} {$i < $count} {incr i} {
    set end [expr {$start + round($i * double($span + $link) / $count / $grid) * $grid}]
    odb::dbSBox_create $band_wire $tm1 [expr {$end - $link}] $row_low $end $row_high STRIPE
  }
  set longest [expr {($span - ($count - 1) * $link) / double($count) + $grid}]
  if {$longest > $longest_gap} {
    error "supply band: gaps of up to [um $longest] um at y [um $row_low] um, over 20 um"
  }
  puts "supply band: VSS at y [um $row_low] to [um $row_high] um, a row of gaps of at most [format %.3f [um $longest]] um bridged by [expr {$count - 1}] links of [um $link] um"
  incr bands
}
if {$bands != 2} {
  error "supply band: $bands VSS TopMetal1 bands found with their ring sides, expected 2 (north and south)"
}

# Join the west rows' VSS straps with Metal5 bands in free space
# The VSS straps west of the 390 um strap stop at the keep-out and are fed from the north edge
# alone, while the 390 um strap stands on the south ring beside the west VSS tap, so the rows
# between them carry VSS current sideways on their Metal1 rails to the 390 um strap. With the
# straps split, the sign-off drop analysis put 64% of the LEF DC limit at 1.25 x peak on one such
# rail (y 514.08 um), against the half that the grid is held to. A band on a VSS rail joins the via
# stacks of the straps from 150 to 390 um on Metal5 and carries that current beside the rail. The
# routes stay as they are: a band is laid only where no Metal5 of another net or of a block lies
# within the layer's spacing, 3 um wide where it fits and 1 um where only that fits, and only where
# a VSS stack stands on the rail at both ends.
set m5 [$tech findLayer Metal5]
set m5_space [expr {round(0.24 * $dbu)}]
set west_tap [expr {round([lindex $::env(SUPPLY_TAPS) 1 0] * $dbu)}]
set pitch [expr {120 * $dbu}]
proc vss_strap_at {vss tm1 x} {
  foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1 && [$box getDY] > [$box getDX] && ([$box xMin] + [$box xMax]) / 2 == $x} {
        return $box
      }
    }
  }
  error "supply bands: no VSS TopMetal1 strap is centred at x [um $x] um"
}
# The bands run from the keep-out to the south-west lane's top edge
set spine_low ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "acq_lane" && [$box xMin] < $west_tap && [$box xMax] > $west_tap && \
      [$box yMin] <= [[$block getCoreArea] yMin]} {
    set spine_low [$box yMax]
  }
}
if {$spine_low eq ""} {
  error "supply bands: the lane under the west VSS tap was not found"
}
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set spans [list \
  [list [[vss_strap_at $vss $tm1 [expr {$west_tap - 3 * $pitch}]] xMin] [[vss_strap_at $vss $tm1 [expr {$west_tap - $pitch}]] xMax] $keepout $spine_low]]

# Gather the Metal5 of other nets and the blocks over the span
proc touches {box spans margin} {
  lassign $box x0 y0 x1 y1
  foreach span $spans {
    lassign $span left right low high
    if {$x1 + $margin > $left && $x0 - $margin < $right && $y1 + $margin > $low && $y0 - $margin < $high} {
      return 1
    }
  }
  return 0
}
set taken {}
set stacks {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set boxes [$box getViaBoxes]
        } else {
          set boxes [list $box]
        }
        foreach part $boxes {
          if {[$part getTechLayer] ne $m5} {
            continue
          }
          set rect [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          if {![touches $rect $spans $m5_space]} {
            continue
          }
          if {[$net getName] eq "VSS"} {
            if {[$box isVia]} {
              lappend stacks $rect
            }
          } else {
            lappend taken $rect
          }
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] origin_x origin_y
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] eq $m5} {
          set rect [list [expr {[$part xMin] + $origin_x}] [expr {[$part yMin] + $origin_y}] \
            [expr {[$part xMax] + $origin_x}] [expr {[$part yMax] + $origin_y}]]
          if {[touches $rect $spans $m5_space]} {
            lappend taken $rect
          }
        }
      }
    } elseif {[$shape getTechLayer] eq $m5} {
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[touches $rect $spans $m5_space]} {
        lappend taken $rect
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[touches $rect $spans $m5_space]} {
      lappend taken $rect
    }
  }
}
proc overlaps {rect others margin} {
  lassign $rect x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$a0 < $x1 + $margin && $a1 > $x0 - $margin && $b0 < $y1 + $margin && $b1 > $y0 - $margin} {
      return 1
    }
  }
  return 0
}

# Lay a band on each VSS rail of the span where it fits
set laid {}
foreach span $spans {
  lassign $span left right low high
  set rails {}
  foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq [$tech findLayer Metal1] && [$box xMin] <= $left && [$box xMax] >= $right} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y > $low && $y < $high} {
          lappend rails $y
        }
      }
    }
  }
  set wide 0
  set narrow 0
  foreach y [lsort -integer -unique $rails] {
    foreach half [list [expr {round(1.5 * $dbu)}] [expr {round(0.5 * $dbu)}]] {
      set rect [list $left [expr {$y - $half}] $right [expr {$y + $half}]]
      if {[overlaps $rect $taken $m5_space]} {
        continue
      }
      if {![overlaps [list $left $y [expr {$left + 10 * $dbu}] $y] $stacks 0] || \
          ![overlaps [list [expr {$right - 10 * $dbu}] $y $right $y] $stacks 0]} {
        break
      }
      odb::dbSBox_create $vss_wire $m5 {*}$rect STRIPE
      if {$half > $dbu} {
        incr wide
      } else {
        incr narrow
      }
      lappend laid [um $y]
      break
    }
  }
  puts "supply bands: x [um $left] to [um $right] um, y [um $low] to [um $high] um: $wide bands of 3 um and $narrow of 1 um on the VSS rails"
  if {$wide + $narrow == 0} {
    error "supply bands: no band fits between the VSS straps at x [um $left] and [um $right] um"
  }
}
puts "supply bands: on the VSS rails at y $laid um"
