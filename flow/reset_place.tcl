# Lane reset registers

# Place each lane's reset register beside the lane's reset pin
# The lane sets its reset copies from this pin at once and releases them on the first edge after
# it falls, so the wire into the lane is timed as recovery and removal inside the lane. Beside the
# pin that wire is a few microns, and the long run from the synchronizer becomes a register path.
# Placement had put the four registers by the synchronizer, 70 to 470 um from their pins.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gap [expr {round($::env(LANE_RESET_GAP) * $dbu)}]
set moved 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "acq_lane"} {
    continue
  }

  # Follow the lane's reset net back to its register, through any buffers
  set iterm [$lane findITerm $::env(LANE_RESET_PIN)]
  set net [$iterm getNet]
  set register ""
  while {$net ne "NULL" && $register eq ""} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[[$driver getMaster] isSequential]} {
      set register $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$register eq ""} {
    error "lane reset registers: no register drives [$lane getName]/$::env(LANE_RESET_PIN)"
  }

  # Put the register just outside the lane's edge, facing the pin
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$lane getBBox]
  set height [[$register getMaster] getHeight]
  if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
    set y [expr {[$box yMin] - $gap - $height}]
  } else {
    set y [expr {[$box yMax] + $gap}]
  }
  $register setLocation $pin_x $y
  $register setPlacementStatus PLACED
  puts [format "lane reset registers: %s beside %s at (%.1f, %.1f)" [$register getName] [$lane getName] \
    [expr {$pin_x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr moved
}
if {$moved != 4} {
  error "lane reset registers: $moved moved, not 4"
}
