# Antenna diodes at the lane pins

# Put a diode beside each lane input and beside each gate that a lane output drives
# The lane's abstract carries no antenna figures, so the router cannot see a long top wire
# that ends on a lane input gate or starts from a lane output.
set block [ord::get_db_block]
set ::lane_diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::lane_diode_count 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::lane_diode "lane_antenna_[incr ::lane_diode_count]"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "acq_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if {[$sink isInputSignal] && ![[$gate getMaster] isBlock]} {
          lassign [$gate getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "lane antennas: $::lane_diode_count diodes"

# Connect the diodes' supplies and legalize them
global_connect
detailed_placement
check_placement
