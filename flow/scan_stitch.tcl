# Scan chain stitching by location

source $::env(FLOW_DIR)/scan_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count [llength $::env(SCAN_INPUTS)]
puts "scan stitch: $chain_count chains"

# Find the segments: each scan flop heads the plain flops that follow it
set heads {}
set next_of [dict create]
foreach inst [$block getInsts] {
  if {[scan_is_scan_flop $inst]} {
    lappend heads $inst
  } elseif {[scan_is_plain_flop $inst] && ![scan_is_excluded $inst]} {
    set leader [scan_leader $inst]
    if {$leader eq "" || [dict exists $next_of $leader]} {
      error "scan stitch: plain flop [$inst getName] follows no flop"
    }
    dict set next_of $leader $inst
  }
}
set segments {}
set flop_total 0
foreach head $heads {
  set segment [list $head]
  set current $head
  while {[dict exists $next_of $current]} {
    set current [dict get $next_of $current]
    lappend segment $current
  }
  set location [$head getLocation]
  set x [expr {[lindex $location 0] / double($dbu)}]
  set y [expr {[lindex $location 1] / double($dbu)}]
  lappend segments [list [scan_clock_root $head] $x $y $segment]
  incr flop_total [llength $segment]
}
puts "scan stitch: $flop_total flops in [llength $segments] segments"

# Order the segments by clock, then in a serpentine of horizontal bands
# Each sort is stable, so the last one decides first.
set band_height 50.0
set keyed {}
foreach segment $segments {
  lassign $segment clock x y
  set band [expr {int($y / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $clock $band $along $segment]
}
set keyed [lsort -real -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -ascii -index 0 $keyed]
set ordered {}
foreach item $keyed {
  lappend ordered [lindex $item 3]
}

# Cut the order into chains of nearly equal length at segment boundaries
set chains {}
set chain {}
set filled 0
set chain_index 1
foreach segment $ordered {
  set size [llength [lindex $segment 3]]
  set target [expr {double($flop_total) * $chain_index / $chain_count}]
  if {$chain ne {} && $chain_index < $chain_count && abs($filled + $size - $target) > abs($filled - $target)} {
    lappend chains $chain
    set chain {}
    incr chain_index
  }
  lappend chain $segment
  incr filled $size
}
lappend chains $chain

# End no chain on the first stage of a synchronizer: move such a segment forward
proc is_sync_first_stage {inst} {
  if {[string match *meta* [$inst getName]]} {
    return 1
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  set source [scan_source_flop $data]
  if {$source eq ""} {
    return [expr {[lindex [scan_driver $data] 0] eq "port"}]
  }
  return [expr {[scan_clock_root $source] ne [scan_clock_root $inst]}]
}
set fixed {}
foreach chain $chains {
  set last [lindex [lindex $chain end] 3 end]
  if {[is_sync_first_stage $last] && [llength $chain] > 1} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  set last [lindex [lindex $chain end] 3 end]
  if {[is_sync_first_stage $last]} {
    error "scan stitch: chain ends on synchronizer stage [$last getName]"
  }
  lappend fixed $chain
}
set chains $fixed

# Net that a scan port stands for, behind its port buffer if it has one
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Output net of a flop, made if the flop drives nothing yet
set ::net_count 0
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[incr ::net_count]"]
    $iterm connect $net
  }
  return $net
}

# Tie cell for the lockup latches' reset
set ::tie_high ""
proc tie_high_net {x y} {
  if {$::tie_high eq ""} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_tie_high]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set ::tie_high [odb::dbNet_create $block scan_tie_high_net]
    [$tie findITerm L_HI] connect $::tie_high
  }
  return $::tie_high
}

# Find the test mode flop, if the level gates its scan outputs with it
# Every scan input and output is gated with the scan enable, which is constant outside shift, so the
# tester's port budgets stay off functional paths. The top also gates its outputs with the test mode.
set gate_net ""
set enable_port_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
if {[info exists ::env(SCAN_PORT_GATE)] && $::env(SCAN_PORT_GATE) ne ""} {
  foreach inst [$block getInsts] {
    if {[string match $::env(SCAN_PORT_GATE) [$inst getName]]} {
      set gate_net [[$inst findITerm Q] getNet]
    }
  }
  if {$gate_net eq "" || $gate_net eq "NULL"} {
    error "scan stitch: no test mode flop matches $::env(SCAN_PORT_GATE)"
  }
}

# Stitch each chain, with a lockup latch where the clock changes
set latch_count 0
set latch_master [$db findMaster sg13g2_dllrq_1]
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set port_name [lindex $::env(SCAN_INPUTS) $index]
  set source [port_net $port_name]
  set head [lindex [lindex $chain 0] 3 0]

  # Put a buffer at a scan input that the RTL left unread, since port buffering passed it over
  if {[llength [$source getITerms]] == 0} {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_in_buffer_$index"]
    set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block "scan_in_port_net_$index"]
    [$buffer findITerm X] connect $source
  }
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_in_gate_$index"]
  lassign [$head getLocation] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $enable_port_net
  set source [odb::dbNet_create $block "scan_in_net_$index"]
  [$gate findITerm X] connect $source
  set source_clock ""
  set source_flop ""
  set length 0
  foreach segment $chain {
    lassign $segment clock x y flops
    set head [lindex $flops 0]
    if {$source_clock ne "" && $clock ne $source_clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_[incr latch_count]"]
      lassign [$source_flop getLocation] latch_x latch_y
      $latch setLocation $latch_x $latch_y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$source_flop findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [tie_high_net $latch_x $latch_y]
      set source [odb::dbNet_create $block "scan_net_[incr ::net_count]"]
      [$latch findITerm Q] connect $source
    }
    [$head findITerm SCD] connect $source
    set source_flop [lindex $flops end]
    set source [output_net $source_flop]
    set source_clock $clock
    incr length [llength $flops]
  }

  # Hand the last output to the scan output, cut from the constant that the RTL drives there
  set sink [$block findBTerm [lindex $::env(SCAN_OUTPUTS) $index]]
  set output_net [$sink getNet]
  if {$output_net ne "NULL"} {
    set driver [scan_driver $output_net]
    if {[lindex $driver 0] eq "inst"} {
      set cell [[lindex $driver 1] getInst]
      if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        set sink [$cell findITerm A]
      }
    }
  }
  set gate_master [expr {$gate_net ne "" ? "sg13g2_and3_1" : "sg13g2_and2_1"}]
  set gate [odb::dbInst_create $block [$db findMaster $gate_master] "scan_out_gate_$index"]
  lassign [$source_flop getLocation] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $enable_port_net
  if {$gate_net ne ""} {
    [$gate findITerm C] connect $gate_net
  }
  set source [odb::dbNet_create $block "scan_out_net_$index"]
  [$gate findITerm X] connect $source
  $sink disconnect
  $sink connect $source
  puts "scan stitch: chain $index, $length flops, [llength $chain] segments"
}
puts "scan stitch: $latch_count lockup latches"

# Build a buffer tree for the scan enable by halving the sinks until each group fits one buffer
set enable_net [port_net $::env(SCAN_ENABLE)]
set ::buffer_master [$db findMaster sg13g2_buf_4]
set ::buffer_count 0
proc sink_location {sink} {
  if {[lindex $sink 0] eq "pin"} {
    set inst [[lindex $sink 1] getInst]
  } else {
    set inst [lindex $sink 1]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc drive_group {sinks} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::buffer_master "scan_enable_buffer_[incr ::buffer_count]"]
  set net [odb::dbNet_create $block "scan_enable_net_$::buffer_count"]
  [$buffer findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [sink_location $sink] x y
    incr sum_x $x
    incr sum_y $y
    if {[lindex $sink 0] eq "pin"} {
      [lindex $sink 1] connect $net
    } else {
      [[lindex $sink 1] findITerm A] connect $net
    }
  }
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  return [list buffer $buffer]
}
proc split_sinks {sinks} {
  if {[llength $sinks] <= 8} {
    return [list [drive_group $sinks]]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [sink_location $sink] $axis] $sink]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}
set sinks {}
foreach segment $segments {
  lappend sinks [list pin [[lindex $segment 3 0] findITerm SCE]]
}

# Take the clock gates that the RTL opens for shift into the same tree
foreach iterm [$enable_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "SCE"} {
    $iterm disconnect
    lappend sinks [list pin $iterm]
  }
}
while {[llength $sinks] > 8} {
  set sinks [split_sinks $sinks]
}
foreach sink $sinks {
  if {[lindex $sink 0] eq "pin"} {
    [lindex $sink 1] connect $enable_net
  } else {
    [[lindex $sink 1] findITerm A] connect $enable_net
  }
}

# Buffer the enable at its port, with the port gates, the tree and any block pins behind it
# Shift times the enable from the port, so the port must meet a buffer alone and keep within
# the fanout limit of 8. Block pins stay on the root net, which is left free for the lane pin
# buffers.
set root_sinks {}
set block_pins {}
foreach iterm [$enable_net getITerms] {
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend block_pins $iterm
  } else {
    lappend root_sinks [list pin $iterm]
  }
}
set root_limit [expr {8 - [llength $block_pins]}]
while {[llength $root_sinks] > $root_limit} {
  set root_sinks [split_sinks $root_sinks]
}
set root_buffer [odb::dbInst_create $block $::buffer_master scan_enable_buffer_root]
set root_net [odb::dbNet_create $block scan_enable_root]
[$root_buffer findITerm A] connect $enable_net
[$root_buffer findITerm X] connect $root_net
foreach sink $root_sinks {
  if {[lindex $sink 0] eq "pin"} {
    [lindex $sink 1] connect $root_net
  } else {
    [[lindex $sink 1] findITerm A] connect $root_net
  }
}
foreach iterm $block_pins {
  $iterm connect $root_net
}
set pin_box [[lindex [[$block findBTerm $::env(SCAN_ENABLE)] getBPins] 0] getBBox]
$root_buffer setLocation [$pin_box xMin] [$pin_box yMin]
$root_buffer setPlacementStatus PLACED
incr ::buffer_count
puts "scan stitch: scan enable tree of $::buffer_count buffers"

# Keep the port gates and the enable tree as built
# The enable is constant in func, so timing repair sees no reason to keep their buffers and fanout.
foreach inst [$block getInsts] {
  if {[string match scan_*_gate_* [$inst getName]] || [string match scan_*_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match scan_enable_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

global_connect
