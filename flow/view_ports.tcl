# Port timing of a level and its blocks

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(VIEW_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(VIEW_DESIGN)

# Annotate the level, and each block under its instance path where the blocks are netlists
set blocks [get_cells -quiet -filter "ref_name == $::env(VIEW_BLOCK)" *]
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
}
if {[info exists ::env(VIEW_BLOCK_SPEF)]} {
  foreach block $blocks {
    read_spef -path [get_full_name $block] $::env(VIEW_BLOCK_SPEF)
  }
}

# Constrain the level as it is timed after the tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

proc number {value} {
  if {$value eq "" || [string match "*INF*" $value]} {
    return NA
  }
  return [format %.4f $value]
}

proc extreme {kind values} {
  set values [lsearch -all -inline -not $values NA]
  if {![llength $values]} {
    return NA
  }
  return [format %.4f [tcl::mathfunc::$kind {*}$values]]
}

# Latest arrival that the worst path allows, the lesser over both edges
proc allowed {object} {
  set times {}
  foreach edge {rise fall} {
    set arrival [number [get_property $object arrival_max_$edge]]
    set slack [number [get_property $object slack_max_$edge]]
    if {$arrival ne "NA" && $slack ne "NA"} {
      lappend times [expr {$arrival + $slack}]
    }
  }
  return [extreme min $times]
}

# Earliest arrival that the worst hold path allows, the greater over both edges
proc allowed_early {object} {
  set times {}
  foreach edge {rise fall} {
    set arrival [number [get_property $object arrival_min_$edge]]
    set slack [number [get_property $object slack_min_$edge]]
    if {$arrival ne "NA" && $slack ne "NA"} {
      lappend times [expr {$arrival - $slack}]
    }
  }
  return [extreme max $times]
}

proc is_inside {prefix pin} {
  return [expr {[string first $prefix [get_full_name $pin]] == 0}]
}

proc is_leaf {pin} {
  return [expr {![get_property $pin is_hierarchical]}]
}

set stream [open $::env(VIEW_OUT) w]
puts $stream [join {scope port direction period pin_allowed pin_arrival pin_slack inner_slack outer_arrival clock_pin_early clock_pin_late reference_early reference_late pin_allowed_early pin_arrival_early pin_hold_slack inner_hold_slack outer_arrival_early} \t]

# Write the level's own ports
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set clocks [get_property $port clock_domains]
  set period NA
  if {[llength $clocks]} {
    set period [number [get_property [lindex $clocks 0] period]]
  }
  set row [list ports [get_full_name $port] $direction $period \
    [allowed $port] [number [get_property $port arrival_max]] \
    [number [get_property $port slack_max]] NA NA NA NA NA NA \
    [allowed_early $port] [number [get_property $port arrival_min]] [number [get_property $port slack_min]] NA NA]
  puts $stream [join $row \t]
}

# Write each block's pins in the level's context
# Inputs are judged by the worst setup and hold slack of the pins that the port's net reaches inside
# the block, outputs by the latest and earliest arrival at the loads outside it, from the clock at the
# output of the cell (or the port) that drives the block's clock pin. These pins exist both in the
# flat netlist and beside the model.
foreach block $blocks {
  set prefix "[get_full_name $block]/"
  set clock_pin [get_pins $prefix$::env(VIEW_BLOCK_CLOCK)]
  set reference ""
  foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
    if {[is_leaf $pin] && ![is_inside $prefix $pin]} {
      set reference $pin
    }
  }
  if {$reference eq ""} {
    set reference [get_ports -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"]
  }
  if {$reference eq ""} {
    puts "view ports: no clock driver found for $prefix$::env(VIEW_BLOCK_CLOCK)"
    exit 1
  }
  set reference_early [number [get_property $reference arrival_min_rise]]
  set reference_late [number [get_property $reference arrival_max_rise]]
  set clock_early NA
  set clock_late NA
  if {[is_leaf $clock_pin]} {
    set clock_early [number [get_property $clock_pin arrival_min_rise]]
    set clock_late [number [get_property $clock_pin arrival_max_rise]]
  }
  set period [number [get_property [lindex [get_property $reference clocks] 0] period]]

  foreach pin [get_pins -of_objects $block] {
    set name [string range [get_full_name $pin] [string length $prefix] end]
    if {$name eq $::env(VIEW_BLOCK_CLOCK)} {
      continue
    }
    set direction [get_property $pin direction]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set inner {}
    set inner_hold {}
    set outer {}
    set outer_early {}
    if {$direction eq "input"} {
      set reached $pin
      if {![is_leaf $pin]} {
        set reached [get_pins -quiet -of_objects [get_nets -quiet $prefix$name] -filter "direction == input"]
      }
      foreach other $reached {
        lappend inner [number [get_property $other slack_max]]
        lappend inner_hold [number [get_property $other slack_min]]
      }
    } else {
      foreach other [get_pins -of_objects $net -filter "direction == input"] {
        if {[is_leaf $other] && ![is_inside $prefix $other]} {
          lappend outer [number [get_property $other arrival_max]]
          lappend outer_early [number [get_property $other arrival_min]]
        }
      }
      foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend outer [number [get_property $port arrival_max]]
        lappend outer_early [number [get_property $port arrival_min]]
      }
    }
    set pin_values {NA NA NA}
    set pin_early {NA NA NA}
    if {[is_leaf $pin]} {
      set pin_values [list [allowed $pin] [number [get_property $pin arrival_max]] \
        [number [get_property $pin slack_max]]]
      set pin_early [list [allowed_early $pin] [number [get_property $pin arrival_min]] \
        [number [get_property $pin slack_min]]]
    }
    set row [list [get_full_name $block] $name $direction $period {*}$pin_values \
      [extreme min $inner] [extreme max $outer] $clock_early $clock_late $reference_early $reference_late \
      {*}$pin_early [extreme min $inner_hold] [extreme min $outer_early]]
    puts $stream [join $row \t]
  }
}
close $stream
puts [format "view ports: %d blocks of %s, worst setup %.3f ns, worst hold %.3f ns, wrote %s" [llength $blocks] \
  $::env(VIEW_BLOCK) [worst_slack -max] [worst_slack -min] $::env(VIEW_OUT)]
