# Top clock structure

# Keep the structure's names apart, since the flow sources this file from within a procedure
namespace eval clock_structure {
  foreach name {block dbu trunk_cells} {
    variable $name
  }

  # Read the floorplan's landmarks
  # The spine lies between the lanes' facing edges, the capture stack in its west half and the
  # accumulation banks in its east half. The register pockets lie south-west and north-east.
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set lane_boxes {}
  set capture {}
  set accumulate {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "acq_lane"} {
      lappend lane_boxes [$inst getBBox]
    } elseif {[$master isBlock] && [string match u_capture.* [$inst getName]]} {
      lappend capture [$inst getBBox]
    } elseif {[$master isBlock] && [string match u_accumulate.* [$inst getName]]} {
      lappend accumulate [$inst getBBox]
    }
  }
  if {[llength $lane_boxes] != 4 || ![llength $capture] || ![llength $accumulate]} {
    error "clock structure: [llength $lane_boxes] lanes, [llength $capture] capture and [llength $accumulate] accumulation banks"
  }
  proc edge {boxes side pick} {
    return [tcl::mathfunc::$pick {*}[lmap box $boxes { $box $side }]]
  }
  set spine_low [edge $lane_boxes yMax min]
  set spine_high [edge $lane_boxes yMin max]
  set south_lanes {}
  set north_lanes {}
  foreach box $lane_boxes {
    if {[$box yMax] <= $spine_low} {
      lappend south_lanes $box
    } else {
      lappend north_lanes $box
    }
  }
  set south_west [edge $south_lanes xMin min]
  set north_east [edge $north_lanes xMax max]
  set capture_west [edge $capture xMin min]
  set capture_east [edge $capture xMax max]
  set accumulate_west [edge $accumulate xMin min]
  set accumulate_east [edge $accumulate xMax max]
  set port_box [[$block findBTerm $::env(TOP_CLOCK)] getBBox]
  set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

  # Count the SRAM rows below a point, which names the channel it lies in
  # A tree net that joins two channels has to cross an SRAM row, where only TopMetal1 runs
  # north-south. Global routing sent such nets round the stack, up to nine times their length.
  proc channel {banks y} {
    set rows {}
    foreach box $banks {
      if {[$box yMax] <= $y} {
        lappend rows [$box yMin]
      }
    }
    return [llength [lsort -unique $rows]]
  }

  # Sort the clock's loads by channel, the lane clock gates aside
  # The west family hangs on the root by the pin, the east family on a node in the middle of
  # the spine, so that no net between structure cells crosses an SRAM row.
  set gate_pins {}
  set loads [dict create]
  foreach pin [get_pins -of_objects [get_nets $::env(TOP_CLOCK)] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match $::env(CLOCK_LANE_GATES) [get_full_name $cell]]} {
      lappend gate_pins $pin
      continue
    }
    lassign [[$block findInst [get_full_name $cell]] getLocation] x y
    if {$y < $spine_low && $x < $south_west} {
      set name west.south_west_pocket
    } elseif {$y >= $spine_high && $x >= $north_east} {
      set name east.north_east_pocket
    } elseif {$y < $spine_low || $y >= $spine_high} {
      error "clock structure: [get_full_name $pin] at ([expr {$x / $dbu}], [expr {$y / $dbu}]) lies in no region"
    } elseif {$x < $capture_west} {
      set name west.west_column
    } elseif {$x < $capture_east} {
      set name west.capture_channel_[channel $capture $y]
    } elseif {$x < $accumulate_west} {
      set name east.middle_column
    } elseif {$x < $accumulate_east} {
      set name east.accumulation_channel_[channel $accumulate $y]
    } else {
      set name east.east_column
    }
    dict lappend loads $name $pin
  }
  if {[llength $gate_pins] != 4} {
    error "clock structure: [llength $gate_pins] lane clock gates on $::env(TOP_CLOCK), not 4"
  }

  # Put one stage in front of a set of loads
  # Each stage goes between the loads and whatever drove them, so stages added in turn in front
  # of the same loads form a chain that ends at them. The tree builder then grows the trees
  # below the taps and the gates, and balances them all against the lanes' insertion delay,
  # counting the time through these stages.
  set trunk_cells {}
  proc stage {name loads x y} {
    variable dbu
    variable trunk_cells
    insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_$name -net_name clock_$name
    lappend trunk_cells $name
  }
  proc center {pins} {
    variable block
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}]]
  }

  # Root by the clock pin, west of the capture stack
  set root_x [expr {$capture_west - round($::env(CLOCK_ROOT_SETBACK) * $dbu)}]
  stage root [concat $gate_pins {*}[dict values $loads]] $root_x $trunk_y

  # Node in the middle of the spine for the east family and the lanes
  set middle_x [expr {($capture_east + $accumulate_west) / 2}]
  set east_pins $gate_pins
  dict for {name pins} $loads {
    if {[string match east.* $name]} {
      lappend east_pins {*}$pins
    }
  }
  stage middle $east_pins $middle_x $trunk_y

  # Lane branch: one cell beside the middle node, then one beside each lane clock gate
  stage lanes $gate_pins $middle_x [expr {$trunk_y + round($::env(CLOCK_LANE_OFFSET) * $dbu)}]
  foreach pin $gate_pins {
    set gate [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    stage lane_[llength $trunk_cells] [list $pin] {*}[$gate getLocation]
  }

  # One tap a channel, at the mean place of its loads
  dict for {name pins} $loads {
    set tap [lindex [split $name .] 1]
    stage $tap $pins {*}[center $pins]
    puts "clock structure: $tap tap for [llength $pins] clock pins"
  }
  puts "clock structure: [llength $trunk_cells] cells from the $::env(TOP_CLOCK) pin to the lane gates and channel taps"
}
