# Read-back of a level's views in a test top

read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_CELL_LEF)
read_lef $::env(VIEW_LEF)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_WRAPPER_TOP)

set block_name $::env(VIEW_DESIGN)
set instance_name $::env(VIEW_INSTANCE)
set failures 0
proc fail {text} {
  puts "view readback: FAIL $text"
  incr ::failures
}

# Count the abstract's pins as the router reads them
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
  puts "view readback: FAIL no master $block_name in the LEF"
  exit 1
}
set signal_pins 0
set supply_pins {}
foreach term [$master getMTerms] {
  set shapes 0
  foreach pin [$term getMPins] {
    incr shapes [llength [$pin getGeometry]]
  }
  if {!$shapes} {
    fail "pin [$term getName] has no shape"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply_pins "[$term getName] ($shapes shapes)"
  } else {
    incr signal_pins
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  lappend obstructions [[$box getTechLayer] getName]
}
puts "view readback: $block_name is [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
  $signal_pins signal pins, supply [join $supply_pins {, }], obstructions on [join [lsort -unique $obstructions] {, }]"
if {!$signal_pins} {
  fail "the abstract has no signal pins"
}
if {[llength $supply_pins] < 2} {
  fail "the abstract has [llength $supply_pins] supply pins, not a power and a ground pin"
}
if {![llength $obstructions]} {
  fail "the abstract has no obstructions"
}

# Match every port of the timing model to a pin of the abstract
set bus_names {}
foreach term [$master getMTerms] {
  if {[regexp {^(.*)\[\d+\]$} [$term getName] -> bus]} {
    dict set bus_names $bus 1
  }
}
set model_ports 0
foreach port [get_lib_pins -of_objects [get_lib_cells */$block_name]] {
  set name [get_property $port name]
  if {[dict exists $bus_names $name]} {
    continue
  }
  incr model_ports
  if {[$master findMTerm $name] eq "NULL"} {
    fail "model port $name has no pin in the abstract"
  }
}
puts "view readback: $model_ports model ports, each looked up in the abstract"

# Floorplan a die with room round the block
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin $::env(VIEW_MARGIN)
set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 10 10 [expr {$width - 10}] [expr {$height - 10}]] -site $::env(VIEW_SITE)
source $::env(VIEW_TRACKS)
source $::env(VIEW_RC)

# Place the block, then each cell of the test top just outside the block's pin that it serves
# Clock and reset nets reach every cell, so they place nothing.
place_macro -macro_name $instance_name -location [list $margin $margin] -orientation R0
set block [ord::get_db_block]
set outline [[$block findInst $instance_name] getBBox]
set gap [expr {round(20 * $dbu)}]
set others 0
foreach inst [$block getInsts] {
  if {[$inst getName] eq $instance_name} {
    continue
  }
  set x [expr {[$outline xMin] - $gap}]
  set y [$outline yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] in $::env(VIEW_SHARED_NETS)} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getName] ne $instance_name} {
        continue
      }
      set pin [$other getBBox]
      set x [$pin xMin]
      set y [$pin yMin]
      set edges [list [expr {$x - [$outline xMin]}] west [expr {[$outline xMax] - $x}] east \
        [expr {$y - [$outline yMin]}] south [expr {[$outline yMax] - $y}] north]
      switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
        west { set x [expr {[$outline xMin] - $gap}] }
        east { set x [expr {[$outline xMax] + $gap / 2}] }
        south { set y [expr {[$outline yMin] - $gap}] }
        north { set y [expr {[$outline yMax] + $gap / 2}] }
      }
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr others
}
place_pins -hor_layers $::env(VIEW_PIN_HORIZONTAL) -ver_layers $::env(VIEW_PIN_VERTICAL)
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getName] ne $instance_name} {
    lassign [$inst getLocation] x y
    puts "view readback: [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
  }
}
puts "view readback: $instance_name placed with $others cells of the test top"

# Time the test top on placement wires
read_sdc $::env(VIEW_SDC)
estimate_parasitics -placement

# Clock the test top as a chip tree balanced to the block would
# The test top has no tree, so its clocks stay ideal and carry the block's insertion as latency: its
# registers and its ports' budgets then count from the time that the block's own registers see, as
# the budgets assume. The latency is the middle of the model's least and greatest clock tree path.
# The block's clock pins are propagated from the ports instead. Its model counts every arc from the
# pin, and with an ideal clock the timer takes the clock tree path off the pin by itself for clk but
# not for tck, whose model also has negative-unate paths to falling-edge registers.
set insertion [open $::env(VIEW_INSERTION)]
gets $insertion
set clocked {}
while {[gets $insertion line] > 0} {
  lassign [split $line \t] pin rise_min rise_max fall_min fall_max
  set clock [get_property [get_ports $pin] clocks]
  if {$clock eq ""} {
    fail "port $pin, which drives the clock pin $instance_name/$pin, carries no clock"
    continue
  }
  set rise [expr {($rise_min + $rise_max) / 2}]
  set fall [expr {($fall_min + $fall_max) / 2}]
  set_clock_latency -rise $rise $clock
  set_clock_latency -fall $fall $clock
  set_propagated_clock [get_pins $instance_name/$pin]
  lappend clocked $pin
  puts [format "view readback: %s at the test top's registers %.3f ns rise, %.3f ns fall after %s/%s" \
    [get_full_name $clock] $rise $fall $instance_name $pin]
}
close $insertion
foreach pin [get_pins $instance_name/*] {
  set name [get_property $pin name]
  if {[llength [get_property $pin clocks]] && $name ni $clocked} {
    fail "clock pin $name has no insertion in $::env(VIEW_INSERTION)"
  }
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $::env(VIEW_REPORT)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $::env(VIEW_REPORT)

# See that the block's pins carry arcs at the test top
set timed 0
set untimed {}
foreach pin [get_pins $instance_name/*] {
  set direction [get_property $pin direction]
  if {$direction ni {input output}} {
    continue
  }
  if {[get_property $pin slack_max] ne "" && ![string match *INF* [get_property $pin slack_max]]} {
    incr timed
  } else {
    lappend untimed [get_property $pin name]
  }
}
puts "view readback: $timed pins of $instance_name on constrained paths, [llength $untimed] without: [join $untimed { }]"
if {!$timed} {
  fail "no pin of $instance_name is on a constrained path"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "view readback: test top setup %.3f ns, hold %.3f ns on placement wires" $setup $hold]

# Name the block's pins with the least hold slack
# A path that neither starts nor ends at the block lies between the test top's own ports and
# registers, which the views do not govern.
set holds {}
foreach pin [get_pins $instance_name/*] {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && ![string match *INF* $slack]} {
    lappend holds [list $slack [get_property $pin name]]
  }
}
set holds [lsort -real -index 0 $holds]
puts "view readback: least hold at the pins of $instance_name:\
  [join [lmap hold [lrange $holds 0 4] {format "%s %.3f ns" [lindex $hold 1] [lindex $hold 0]}] {, }]"

if {$failures} {
  puts "view readback: $failures failures"
  exit 1
}
puts "view readback: pass"
