# Top-level lane and SRAM placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Sort the macros by kind, each list in name order
set lanes {}
set capture_banks {}
set accumulation_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "acq_lane"} {
    lappend lanes [$inst getName]
  } elseif {[string match RM_IHPSG13_1P_64x64_* $master]} {
    lappend capture_banks [$inst getName]
  } elseif {[string match RM_IHPSG13_2P_256x32_* $master]} {
    lappend accumulation_banks [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
set capture_banks [lsort -dictionary $capture_banks]
set accumulation_banks [lsort -dictionary $accumulation_banks]
if {[llength $lanes] != 4 || [llength $capture_banks] != 4 || [llength $accumulation_banks] != 4} {
  error "expected 4 lanes, 4 capture banks and 4 accumulation banks"
}

proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place two lanes above the spine facing down, and two below it mirrored and shifted east past the keep-out
# A lane width plus the channel is a whole number of strap pitches, so every lane's straps share one grid.
lassign [master_size [lindex $lanes 0]] lane_width lane_height
set channel $::env(LANE_CHANNEL)
set spine_bottom [expr {$core_bottom + $lane_height}]
set spine_top [expr {$spine_bottom + $::env(SPINE_HEIGHT)}]
set north_x [list $core_left [expr {$core_left + $lane_width + $channel}]]
set south_left [expr {$core_left + $::env(ROW_SHIFT)}]
set south_x [list $south_left [expr {$south_left + $lane_width + $channel}]]
foreach name [lrange $lanes 0 1] x $north_x {
  place_macro -macro_name $name -location [list $x $spine_top] -orientation R0 -exact
}
foreach name [lrange $lanes 2 3] x $south_x {
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX -exact
}

# Stack the capture banks as two facing pairs, pins toward each pair's channel, 60 um east of
# the pocket above the keep-out
# The pocket has no other way out than north. With the stack over it, its logic could only
# cross the stack on TopMetal1 and global routing overflowed there.
# Every lane pin edge faces a strip of open rows, where the spine's east-west wiring runs. Strips
# of 40 um overflowed at global routing; 80 um strips routed clean but left the top's region at
# 57.7% against its 62% target, and strips of 65 um at the accumulation banks and 67.5 um at the
# capture stack route clean too, with the spine at 162 rows (specification, Top outline).
# CAPTURE_SOUTH_STRIP, where set, gives the south strip in um in place of the middle of the spine.
set strip 65.0
set pin_channel $::env(CAPTURE_PIN_CHANNEL)
set back_gap 20.0
lassign [master_size [lindex $capture_banks 0]] capture_width capture_height
set stack [expr {4 * $capture_height + 2 * $pin_channel + $back_gap}]
set capture_x [on_grid [expr {$core_left + $::env(ROW_SHIFT) + 60.0}] 0.48]
set y [expr {$spine_bottom + ($::env(SPINE_HEIGHT) - $stack) / 2.0}]
if {[info exists ::env(CAPTURE_SOUTH_STRIP)]} {
  set y [expr {$spine_bottom + $::env(CAPTURE_SOUTH_STRIP)}]
}
if {$y < $spine_bottom + 40.0 || $y + $stack > $spine_top - 40.0} {
  error "capture banks leave a strip under 40 um in the spine"
}
foreach name $capture_banks orientation {MX R0 MX R0} gap [list $pin_channel $back_gap $pin_channel 0] {
  place_macro -macro_name $name -location [list $capture_x [on_grid $y 0.01]] -orientation $orientation -exact
  set y [expr {$y + $capture_height + $gap}]
}

# Put the accumulation banks in the east as a pair of rows facing each other across a pin channel
lassign [master_size [lindex $accumulation_banks 0]] bank_width bank_height
set right_x [on_grid [expr {$core_right - 60.0 - $bank_width}] 0.48]
set left_x [on_grid [expr {$right_x - 20.0 - $bank_width}] 0.48]
set lower_y [on_grid [expr {$spine_bottom + $strip}] 0.01]
set upper_y [on_grid [expr {$spine_top - $strip - $bank_height}] 0.01]
if {$upper_y - $lower_y - $bank_height < $pin_channel} {
  error "accumulation pin channel below $pin_channel um"
}
foreach name $accumulation_banks x [list $left_x $right_x $left_x $right_x] \
    y [list $lower_y $lower_y $upper_y $upper_y] orientation {MX MX R0 R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep rows clear of the macro edges and out of the keep-out and channels
cut_rows -halo_width_x 10 -halo_width_y 10
puts "top macros: lanes [join $lanes], spine from $spine_bottom to $spine_top"
