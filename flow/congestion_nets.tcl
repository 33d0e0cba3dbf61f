# Global routing congestion by layer and net class

# Check the inputs
foreach name {DESIGN_ODB OUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "congestion: $name is not set"
  }
}
if {![file readable $::env(DESIGN_ODB)]} {
  error "congestion: no database at $::env(DESIGN_ODB)"
}
set markers_file [expr {[info exists ::env(MARKERS)] ? $::env(MARKERS) : ""}]
if {$markers_file ne "" && ![file readable $markers_file]} {
  error "congestion: no marker report at $markers_file"
}
set listed_gcells [expr {[info exists ::env(CONGESTION_GCELLS)] ? $::env(CONGESTION_GCELLS) : 20}]
set scan_pins [expr {[info exists ::env(SCAN_PINS)] ? $::env(SCAN_PINS) : {SCD SCE}}]
file mkdir $::env(OUT)

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion: $::env(DESIGN_ODB) has no gcell grid, so it was not globally routed"
}
set routed_nets 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr routed_nets
  }
}
if {$routed_nets == 0} {
  error "congestion: $::env(DESIGN_ODB) holds no global routes"
}
puts "congestion: $routed_nets nets with global routes in $::env(DESIGN_ODB)"

# Read the gcell grid and the routing layers
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set grid_x_lines [lrange $grid_x 0 end-1]
set grid_y_lines [lrange $grid_y 0 end-1]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend layers [$layer getName]
    set horizontal([$layer getName]) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  }
}
puts "congestion: $columns x $rows gcells, layers [join $layers]"

# Find the lanes, the capture banks and the other SRAMs
set lanes {}
set banks {}
set other_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master getName] eq "acq_lane"} {
    lappend lanes $edges
  } elseif {[string match u_capture.g_bank* [$inst getName]]} {
    lappend banks $edges
  } else {
    lappend other_macros $edges
  }
}
if {[llength $lanes] == 0 || [llength $banks] == 0} {
  error "congestion: found [llength $lanes] lanes and [llength $banks] capture banks"
}
set stack [lindex $banks 0]
foreach edges $banks {
  set stack [list [expr {min([lindex $stack 0], [lindex $edges 0])}] [expr {min([lindex $stack 1], [lindex $edges 1])}] \
    [expr {max([lindex $stack 2], [lindex $edges 2])}] [expr {max([lindex $stack 3], [lindex $edges 3])}]]
}
lassign $stack stack_x0 stack_y0 stack_x1 stack_y1
set core_box [$block getCoreArea]
set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
set spine_y0 [$die yMin]
set spine_y1 [$die yMax]
foreach edges $lanes {
  if {[lindex $edges 3] <= $stack_y0} {
    set spine_y0 [expr {max($spine_y0, [lindex $edges 3])}]
  } elseif {[lindex $edges 1] >= $stack_y1} {
    set spine_y1 [expr {min($spine_y1, [lindex $edges 1])}]
  }
}
puts [format "congestion: %d lanes, %d capture banks in (%.2f %.2f) (%.2f %.2f) um, spine from %.2f to %.2f um" \
  [llength $lanes] [llength $banks] [expr {$stack_x0 / double($dbu)}] [expr {$stack_y0 / double($dbu)}] \
  [expr {$stack_x1 / double($dbu)}] [expr {$stack_y1 / double($dbu)}] [expr {$spine_y0 / double($dbu)}] \
  [expr {$spine_y1 / double($dbu)}]]

# Name the region of a point
# The capture pin channels are the gaps of 50 um and more between banks. The narrower gap between
# the backs of the two pairs counts with the stack's other rows.
proc inside {x y edges} {
  lassign $edges x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
proc region {x y} {
  foreach edges $::banks {
    if {[inside $x $y $edges]} {
      return "over the capture banks"
    }
  }
  foreach edges $::lanes {
    if {[inside $x $y $edges]} {
      return "over the lanes"
    }
  }
  foreach edges $::other_macros {
    if {[inside $x $y $edges]} {
      return "over the other SRAMs"
    }
  }
  if {!([inside $x $y $::core])} {
    return "die margins"
  }
  if {$y < $::spine_y0 || $y >= $::spine_y1} {
    return [expr {$x < ($::stack_x0 + $::stack_x1) / 2 ? "west pocket" : "east pocket"}]
  }
  if {$x < $::stack_x0} {
    return "spine west of the stack"
  }
  if {$x >= $::stack_x1} {
    return "spine east of the stack"
  }
  if {$y < $::stack_y0} {
    return "stack south strip"
  }
  if {$y >= $::stack_y1} {
    return "stack north strip"
  }
  set below ""
  set above ""
  foreach edges $::banks {
    if {[lindex $edges 3] <= $y && ($below eq "" || [lindex $edges 3] > $below)} {
      set below [lindex $edges 3]
    }
    if {[lindex $edges 1] > $y && ($above eq "" || [lindex $edges 1] < $above)} {
      set above [lindex $edges 1]
    }
  }
  if {$below ne "" && $above ne "" && $above - $below >= 50 * $::dbu} {
    return "capture pin channels"
  }
  return "between the bank backs"
}
proc gcell_region {column row} {
  set x [expr {([lindex $::grid_x $column] + [lindex $::grid_x [expr {$column + 1}]]) / 2}]
  set y [expr {([lindex $::grid_y $row] + [lindex $::grid_y [expr {$row + 1}]]) / 2}]
  return [region $x $y]
}

# Find the repeaters: cells with one signal input and one signal output
puts "congestion: tracing nets through repeaters"
set repeater_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
        default { incr inputs 2 }
      }
    }
    if {$inputs == 1 && $outputs == 1} {
      dict set repeater_masters [$master getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $repeater_masters [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set repeater_input([$inst getName]) $net
    } elseif {[$iterm isOutputSignal]} {
      set repeater_output([$inst getName]) $net
    }
  }
}

# Walk from a net up to the net that the first non-repeater drives, and down to its sinks
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc origin_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $net
    }
    set name [[$driver getInst] getName]
    if {![info exists ::repeater_input($name)]} {
      return $net
    }
    set net $::repeater_input($name)
  }
  return $net
}
proc sinks_of {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[info exists ::repeater_output($name)] && $depth < 32} {
      lappend found {*}[sinks_of $::repeater_output($name) [expr {$depth + 1}]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
proc bus_name {name} {
  return [regsub -all {\[[0-9]+\]} $name ""]
}
proc top_instance {name} {
  if {[regexp {^((u_|g_)[^.]*)} $name -> top]} {
    return [regsub -all {\\?\[[0-9]+\\?\]} $top ""]
  }
  return ""
}

# Sort every signal net into a class
# A net takes the class of the tree of repeaters that it belongs to, so a buffered bus counts with
# its source. The first rule that fits wins: clocks, scan, the BIST broadcast, lane pins, capture
# bank pins, the banks' own registers, ports, and then the top-level instance of the source.
puts "congestion: sorting nets into classes"
set bank_pattern {u_capture.g_bank*}
foreach net [$block getNets] {
  set name [$net getName]
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  if {$type eq "CLOCK"} {
    set class($name) clock
    continue
  }
  set origin [origin_of $net]
  set origin_name [$origin getName]
  if {![info exists origin_class($origin_name)]} {
    set driver [driver_of $origin]
    set driver_name [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
    set ports {}
    foreach bterm [$origin getBTerms] {
      lappend ports [$bterm getName]
    }
    set sinks [sinks_of $origin 0]
    set scan [expr {[llength $sinks] > 0}]
    set lane ""
    set bank ""
    set bist [string match {u_mbist*} $driver_name]
    if {[string match {g_bist_*} $driver_name]} {
      set bist 1
    }
    set terms $sinks
    if {$driver ne ""} {
      lappend terms $driver
    }
    foreach iterm $terms {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {$iterm in $sinks && !($pin in $scan_pins || ([$master getName] eq "acq_lane" && [string match scan_* $pin]))} {
        set scan 0
      }
      if {[$master getName] eq "acq_lane"} {
        if {[string match bist_* $pin]} {
          set bist 1
        } elseif {$lane eq ""} {
          set lane [bus_name $pin]
        }
      } elseif {[$master isBlock] && [string match $bank_pattern [$inst getName]]} {
        if {[string match *BIST* $pin]} {
          set bist 1
        } elseif {$bank eq ""} {
          set bank [bus_name $pin]
        }
      }
    }
    foreach port $ports {
      if {[string match test_scan* $port]} {
        set scan 1
      }
    }
    if {$scan} {
      set found scan
    } elseif {$bist} {
      set found "BIST broadcast"
    } elseif {$lane ne ""} {
      set found "lane $lane"
    } elseif {$bank ne ""} {
      set found "capture bank $bank"
    } elseif {[string match $bank_pattern $driver_name]} {
      set found "capture bank registers"
    } elseif {[llength $ports] > 0} {
      set found "port [bus_name [lindex $ports 0]]"
    } else {
      set top [top_instance $driver_name]
      foreach iterm $sinks {
        if {$top ne ""} {
          break
        }
        set top [top_instance [[$iterm getInst] getName]]
      }
      set found [expr {$top eq "" ? "other logic" : "other $top"}]
    }
    set origin_class($origin_name) $found
  }
  set class($name) $origin_class($origin_name)
}
puts "congestion: [array size class] signal nets in [llength [lsort -unique [lmap {net found} [array get class] {set found}]]] classes"

# Write the global routes as segments and count the wires over each gcell edge
# An edge is kept at the gcell west of it (horizontal layers) or south of it (vertical layers),
# as the grid keeps its usage.
set segments_file [file join $::env(OUT) segments.txt]
write_global_route_segments $segments_file
proc column_of {x} {
  return [expr {max(0, [lsearch -integer -sorted -bisect $::grid_x_lines $x])}]
}
proc row_of {y} {
  return [expr {max(0, [lsearch -integer -sorted -bisect $::grid_y_lines $y])}]
}
proc read_segments {path script} {
  upvar 1 edge edge edge_net edge_net
  set stream [open $path]
  set net ""
  while {[gets $stream line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1} {
      if {$line ni {( )}} {
        set net $line
      }
      continue
    }
    lassign $fields x0 y0 layer x1 y1 layer_end
    if {$layer ne $layer_end || $layer ni $::layers} {
      continue
    }
    if {$::horizontal($layer)} {
      set row [row_of $y0]
      set from [column_of [expr {min($x0, $x1)}]]
      set to [column_of [expr {max($x0, $x1)}]]
      for {set column $from} {$column < $to} {incr column} {
        set edge "$layer $column $row"
        set edge_net $net
        uplevel 1 $script
      }
    } else {
      set column [column_of $x0]
      set from [row_of [expr {min($y0, $y1)}]]
      set to [row_of [expr {max($y0, $y1)}]]
      for {set row $from} {$row < $to} {incr row} {
        set edge "$layer $column $row"
        set edge_net $net
        uplevel 1 $script
      }
    }
  }
  close $stream
}
puts "congestion: counting wires on gcell edges"
read_segments $segments_file {
  incr wires($edge)
}
puts "congestion: [array size wires] gcell edges carry wires"

# Take each edge's capacity from the grid
# The grid keeps each layer's nominal tracks and its usage, which counts the tracks that
# obstructions and adjustments withhold with the wires. What the wires leave of the usage is the
# withheld part, and the nominal tracks less that part are the adjusted capacity.
foreach layer $layers {
  set layer_object($layer) [$tech findLayer $layer]
}
set mismatched 0
foreach edge [array names wires] {
  lassign $edge layer column row
  set nominal [expr {int([$grid getCapacity $layer_object($layer) $column $row])}]
  set usage [expr {int([$grid getUsage $layer_object($layer) $column $row])}]
  set withheld [expr {$usage - $wires($edge)}]
  if {$withheld < 0} {
    incr mismatched
    continue
  }
  set capacity($edge) [list $nominal [expr {$nominal - $withheld}]]
}
if {$mismatched > 0} {
  error "congestion: on $mismatched edges the segments count more wires than the grid's usage"
}

# Find the edges over their adjusted capacity
foreach layer $layers {
  set over_edges($layer) 0
  set over_tracks($layer) 0
  set over_nominal($layer) 0
}
set over {}
foreach edge [array names wires] {
  lassign $capacity($edge) nominal adjusted
  if {$wires($edge) > $adjusted} {
    set layer [lindex $edge 0]
    incr over_edges($layer)
    incr over_tracks($layer) [expr {$wires($edge) - $adjusted}]
    if {$wires($edge) > $nominal} {
      incr over_nominal($layer)
    }
    lappend over $edge
    set over_region($edge) [gcell_region {*}[lrange $edge 1 2]]
  }
}
puts "congestion: [llength $over] gcell edges over their adjusted capacity"

# Count the classes on the edges over capacity
puts "congestion: counting classes on the edges over capacity"
foreach edge $over {
  set is_over($edge) 1
}
read_segments $segments_file {
  if {[info exists is_over($edge)]} {
    set found [expr {[info exists class($edge_net)] ? $class($edge_net) : "unclassed"}]
    dict incr class_use([lindex $edge 0]) $found
    dict incr region_class($over_region($edge)) $found
    dict incr edge_class($edge) $found
  }
}

# Gather the supply shapes of each routing layer by gcell
# Vias are taken apart into their metal shapes, since the stacks under each TopMetal1 strap
# block Metal2 to Metal5 as the straps block their own layer.
puts "congestion: gathering supply shapes"
proc add_shape {layer x0 y0 x1 y1} {
  if {$layer ni $::layers} {
    return
  }
  for {set column [column_of $x0]} {$column <= [column_of [expr {$x1 - 1}]]} {incr column} {
    for {set row [row_of $y0]} {$row <= [row_of [expr {$y1 - 1}]]} {incr row} {
      lappend ::shapes($layer,$column,$row) [list $x0 $y0 $x1 $y1]
    }
  }
}
set supply_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr supply_shapes
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] via_x via_y
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        add_shape [$layer getName] [expr {$via_x + [$part xMin]}] [expr {$via_y + [$part yMin]}] \
          [expr {$via_x + [$part xMax]}] [expr {$via_y + [$part yMax]}]
        incr supply_shapes
      }
    }
  }
}
puts "congestion: $supply_shapes supply shapes"

# Read each layer's tracks across its direction
foreach layer $layers {
  set track_grid [$block findTrackGrid $layer_object($layer)]
  set tracks($layer) [lsort -integer -unique [expr {$horizontal($layer) ? [$track_grid getGridY] : [$track_grid getGridX]}]]
}

# Measure the share of a gcell's tracks on one layer that the supply shapes cover, with the layer's spacing
proc strap_share {layer column row} {
  if {![info exists ::shapes($layer,$column,$row)]} {
    return 0.0
  }
  set object $::layer_object($layer)
  set reach [expr {[$object getSpacing] + [$object getWidth] / 2}]
  set x0 [lindex $::grid_x $column]
  set x1 [lindex $::grid_x [expr {$column + 1}]]
  set y0 [lindex $::grid_y $row]
  set y1 [lindex $::grid_y [expr {$row + 1}]]
  if {$::horizontal($layer)} {
    set low $y0
    set high $y1
  } else {
    set low $x0
    set high $x1
  }
  set first [expr {[lsearch -integer -sorted -bisect $::tracks($layer) [expr {$low - 1}]] + 1}]
  set last [lsearch -integer -sorted -bisect $::tracks($layer) [expr {$high - 1}]]
  set tracks [lrange $::tracks($layer) $first $last]
  if {[llength $tracks] == 0} {
    return 0.0
  }
  set blocked 0
  foreach track $tracks {
    foreach shape $::shapes($layer,$column,$row) {
      lassign $shape left bottom right top
      if {$::horizontal($layer)} {
        set hit [expr {$track >= $bottom - $reach && $track <= $top + $reach && $right > $x0 && $left < $x1}]
      } else {
        set hit [expr {$track >= $left - $reach && $track <= $right + $reach && $top > $y0 && $bottom < $y1}]
      }
      if {$hit} {
        incr blocked
        break
      }
    }
  }
  return [expr {double($blocked) / [llength $tracks]}]
}

# Weigh each edge over capacity by the tracks the straps take from it
puts "congestion: measuring the straps' share on the edges over capacity"
foreach layer $layers {
  set strap_tracks($layer) 0.0
  set nominal_tracks($layer) 0
  set over_straps($layer) 0
}
foreach edge $over {
  lassign $edge layer column row
  lassign $capacity($edge) nominal adjusted
  set share [strap_share $layer $column $row]
  set edge_straps($edge) [expr {round($share * $nominal)}]
  set strap_tracks($layer) [expr {$strap_tracks($layer) + $share * $nominal}]
  incr nominal_tracks($layer) $nominal
  if {$wires($edge) > $nominal - $edge_straps($edge)} {
    incr over_straps($layer)
  }
}

# Sum the overflow of each gcell over its layers and find the window of 4 x 4 gcells with the most
foreach edge $over {
  lassign $edge layer column row
  dict incr gcell_over "$column $row" [expr {$wires($edge) - [lindex $capacity($edge) 1]}]
}
set tightest ""
set tightest_over 0
foreach gcell [dict keys $gcell_over] {
  lassign $gcell gcell_column gcell_row
  for {set column [expr {max(0, $gcell_column - 3)}]} {$column <= $gcell_column} {incr column} {
    for {set row [expr {max(0, $gcell_row - 3)}]} {$row <= $gcell_row} {incr row} {
      if {[info exists window_seen($column,$row)]} {
        continue
      }
      set window_seen($column,$row) 1
      set sum 0
      for {set i 0} {$i < 4} {incr i} {
        for {set j 0} {$j < 4} {incr j} {
          set key "[expr {$column + $i}] [expr {$row + $j}]"
          if {[dict exists $gcell_over $key]} {
            incr sum [dict get $gcell_over $key]
          }
        }
      }
      if {$sum > $tightest_over} {
        set tightest_over $sum
        set tightest [list $column $row]
      }
    }
  }
}

# Read the adjusted capacity of an edge, also of one without wires
proc adjusted_of {layer column row} {
  set edge "$layer $column $row"
  if {[info exists ::capacity($edge)]} {
    return [lindex $::capacity($edge) 1]
  }
  set object $::layer_object($layer)
  return [expr {int([$::grid getCapacity $object $column $row]) - int([$::grid getUsage $object $column $row])}]
}

# Measure each layer's capacity over the capture stack's regions and the spine west of it
puts "congestion: measuring capacity around the capture stack"
set stack_regions {"stack south strip" "stack north strip" "capture pin channels" "over the capture banks" \
  "between the bank backs" "spine west of the stack"}
for {set column 0} {$column < $columns} {incr column} {
  set x [lindex $grid_x $column]
  if {$x >= $stack_x1} {
    break
  }
  for {set row [row_of $spine_y0]} {$row < $rows && [lindex $grid_y $row] < $spine_y1} {incr row} {
    set found [gcell_region $column $row]
    if {$found ni $stack_regions} {
      continue
    }
    foreach layer $layers {
      set nominal [expr {int([$grid getCapacity $layer_object($layer) $column $row])}]
      set edge "$layer $column $row"
      dict incr region_capacity($found,$layer) nominal $nominal
      dict incr region_capacity($found,$layer) adjusted [adjusted_of $layer $column $row]
      dict incr region_capacity($found,$layer) wires [expr {[info exists wires($edge)] ? $wires($edge) : 0}]
      dict incr region_capacity($found,$layer) straps [expr {round(10 * [strap_share $layer $column $row] * $nominal)}]
    }
  }
}

# Place the detailed router's markers against the crowded gcells
set marker_total 0
if {$markers_file ne ""} {
  puts "congestion: reading markers from $markers_file"
  set stream [open $markers_file]
  set text [read $stream]
  close $stream
  set near_over 0
  foreach {-> x0 y0 x1 y1 layer} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
    dict incr marker_regions([region $x $y]) $layer
    set column [column_of $x]
    set row [row_of $y]
    set close 0
    for {set i -1} {$i <= 1 && !$close} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        if {[dict exists $gcell_over "[expr {$column + $i}] [expr {$row + $j}]"]} {
          set close 1
          break
        }
      }
    }
    incr near_over $close
    incr marker_total
  }
  if {$marker_total != [regexp -all {violation type:} $text]} {
    error "congestion: [regexp -all {violation type:} $text] markers in $markers_file, but $marker_total bounding boxes read"
  }
}

# Write the edges over capacity
proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}
set stream [open [file join $::env(OUT) over_edges.tsv] w]
puts $stream "layer\tx_um\ty_um\tregion\tnominal\tadjusted\twires\tstrap_tracks\tclasses"
foreach edge [lsort -command {apply {{a b} {expr {($::wires($b) - [lindex $::capacity($b) 1]) - ($::wires($a) - [lindex $::capacity($a) 1])}}}} $over] {
  lassign $edge layer column row
  set classes [lmap {found count} [lsort -stride 2 -index 1 -integer -decreasing $edge_class($edge)] { string cat "$found:$count" }]
  puts $stream [join [list $layer [um [lindex $grid_x $column]] [um [lindex $grid_y $row]] $over_region($edge) \
    {*}$capacity($edge) $wires($edge) $edge_straps($edge) [join $classes ,]] \t]
}
close $stream

# Write the report
set report [open [file join $::env(OUT) congestion_nets.rpt] w]
proc out {text} {
  puts $::report $text
}
out "Global routing congestion of [file normalize $::env(DESIGN_ODB)]"
out ""
out "Net classes ([array size class] signal nets)"
out ""
foreach name [array names class] {
  dict incr class_nets $class($name)
}
foreach {found count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $class_nets] 0 59] {
  out [format "  %-34s %6d nets" $found $count]
}
out ""
out "Edges over their adjusted capacity by layer (adjusted: after obstructions and adjustments; > nominal:"
out "over the layer's tracks; > straps: over what the supply shapes leave of them; strap share: the share"
out "of those edges' tracks that the supply shapes cover)"
out ""
out [format "%-10s %8s %8s %10s %10s %14s" layer edges tracks "> nominal" "> straps" "strap share"]
set total_edges 0
set total_tracks 0
foreach layer $layers {
  set share [expr {$nominal_tracks($layer) > 0 ? 100.0 * $strap_tracks($layer) / $nominal_tracks($layer) : 0.0}]
  out [format "%-10s %8d %8d %10d %10d %13.1f%%" $layer $over_edges($layer) $over_tracks($layer) \
    $over_nominal($layer) $over_straps($layer) $share]
  incr total_edges $over_edges($layer)
  incr total_tracks $over_tracks($layer)
}
out [format "%-10s %8d %8d" total $total_edges $total_tracks]
out ""
out "Overflow by region and layer (tracks over the adjusted capacity)"
out ""
foreach edge $over {
  dict incr region_layer($over_region($edge)) [lindex $edge 0] [expr {$wires($edge) - [lindex $capacity($edge) 1]}]
}
set region_totals {}
foreach found [array names region_layer] {
  lappend region_totals $found [tcl::mathop::+ {*}[dict values $region_layer($found)]]
}
out [format "%-30s %8s [join [lmap layer $layers {format %9s $layer}] { }]" region total]
foreach {found sum} [lsort -stride 2 -index 1 -integer -decreasing $region_totals] {
  set counts $region_layer($found)
  out [format "%-30s %8d [join [lmap layer $layers {format %9d [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]}] { }]" \
    $found $sum]
}
out ""
out "Net classes on the edges over capacity (wires counted once on each edge they use)"
foreach layer $layers {
  if {![info exists class_use($layer)]} {
    continue
  }
  set sum [tcl::mathop::+ {*}[dict values $class_use($layer)]]
  out ""
  out "$layer, $sum wires:"
  foreach {found count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $class_use($layer)] 0 23] {
    out [format "  %-34s %6d %5.1f%%" $found $count [expr {100.0 * $count / $sum}]]
  }
}
out ""
out "Net classes by region, all layers"
foreach {found sum} [lsort -stride 2 -index 1 -integer -decreasing $region_totals] {
  set counts $region_class($found)
  set sum [tcl::mathop::+ {*}[dict values $counts]]
  out ""
  out "$found, $sum wires:"
  foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 19] {
    out [format "  %-34s %6d %5.1f%%" $name $count [expr {100.0 * $count / $sum}]]
  }
}
out ""
out "The $listed_gcells gcells with the most overflow (wires / adjusted / nominal / strap tracks by layer)"
out ""
set ranked [lsort -stride 2 -index 1 -integer -decreasing $gcell_over]
foreach {gcell count} [lrange $ranked 0 [expr {2 * $listed_gcells - 1}]] {
  lassign $gcell column row
  set fields {}
  foreach layer $layers {
    set edge "$layer $column $row"
    if {[info exists wires($edge)]} {
      lassign $capacity($edge) nominal adjusted
      set used $wires($edge)
    } else {
      set used 0
      set nominal [expr {int([$grid getCapacity $layer_object($layer) $column $row])}]
      set adjusted [expr {$nominal - int([$grid getUsage $layer_object($layer) $column $row])}]
    }
    lappend fields [format "%s %d/%d/%d/%d" $layer $used $adjusted $nominal \
      [expr {round([strap_share $layer $column $row] * $nominal)}]]
  }
  out [format "(%7s, %7s) +%-3d %-26s %s" [um [lindex $grid_x $column]] [um [lindex $grid_y $row]] $count \
    [gcell_region $column $row] [join $fields "  "]]
}
out ""
out "Capacity around the capture stack, summed over the gcells of each region (tracks: nominal, taken"
out "by supply shapes, left after obstructions and adjustments, and the wires routed there)"
out ""
out [format "%-24s %-10s %8s %8s %6s %8s %8s %6s" region layer nominal straps share adjusted wires use]
foreach found $stack_regions {
  foreach layer $layers {
    if {![info exists region_capacity($found,$layer)]} {
      continue
    }
    set counts $region_capacity($found,$layer)
    set nominal [dict get $counts nominal]
    set straps [expr {[dict get $counts straps] / 10.0}]
    set adjusted [dict get $counts adjusted]
    out [format "%-24s %-10s %8d %8.0f %5.1f%% %8d %8d %5.0f%%" $found $layer $nominal $straps \
      [expr {$nominal > 0 ? 100.0 * $straps / $nominal : 0.0}] $adjusted [dict get $counts wires] \
      [expr {$adjusted > 0 ? 100.0 * [dict get $counts wires] / $adjusted : 0.0}]]
  }
}
out ""
if {$tightest ne ""} {
  lassign $tightest column row
  set load {}
  set strap_load {}
  foreach layer $layers {
    set used 0
    set available 0
    for {set i 0} {$i < 4} {incr i} {
      for {set j 0} {$j < 4} {incr j} {
        set edge "$layer [expr {$column + $i}] [expr {$row + $j}]"
        set window_edge($edge) 1
        incr used [expr {[info exists wires($edge)] ? $wires($edge) : 0}]
        incr available [adjusted_of $layer [expr {$column + $i}] [expr {$row + $j}]]
      }
    }
    lappend load "$layer $used/$available"
    set covered 0.0
    for {set i 0} {$i < 4} {incr i} {
      for {set j 0} {$j < 4} {incr j} {
        set covered [expr {$covered + [strap_share $layer [expr {$column + $i}] [expr {$row + $j}]] * \
          [$grid getCapacity $layer_object($layer) [expr {$column + $i}] [expr {$row + $j}]]}]
      }
    }
    lappend strap_load [format "%s %.0f" $layer $covered]
  }
  out [format "Window of 4 x 4 gcells with the most overflow: (%s, %s) (%s, %s) um, %s, %d tracks over" \
    [um [lindex $grid_x $column]] [um [lindex $grid_y $row]] [um [lindex $grid_x [expr {$column + 4}]]] \
    [um [lindex $grid_y [expr {$row + 4}]]] [gcell_region [expr {$column + 2}] [expr {$row + 2}]] $tightest_over]
  out "Wires over adjusted capacity: [join $load {, }]"
  out "Nominal tracks that supply shapes cover: [join $strap_load {, }]"
  set window_classes {}
  read_segments $segments_file {
    if {[info exists window_edge($edge)]} {
      set found [expr {[info exists class($edge_net)] ? $class($edge_net) : "unclassed"}]
      dict incr window_classes $found
    }
  }
  set sum [tcl::mathop::+ {*}[dict values $window_classes]]
  out "$sum wires in the window:"
  foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $window_classes] 0 23] {
    out [format "  %-34s %6d %5.1f%%" $name $count [expr {100.0 * $count / $sum}]]
  }
} else {
  out "No edge is over its adjusted capacity."
}
out ""
if {$markers_file ne ""} {
  out "Detailed routing markers of [file normalize $markers_file]: $marker_total, $near_over of them within one gcell of a gcell over capacity"
  foreach found [array names marker_regions] {
    set counts $marker_regions($found)
    out [format "  %-30s %5d  %s" $found [tcl::mathop::+ {*}[dict values $counts]] \
      [join [lmap {layer count} $counts {string cat "$layer $count"}] ", "]]
  }
} else {
  out "No marker report was given, so the markers were not compared."
}
close $report
file delete $segments_file
puts "congestion: $total_edges edges over the adjusted capacity by $total_tracks tracks"
puts "congestion: wrote [file join $::env(OUT) congestion_nets.rpt] and over_edges.tsv"
