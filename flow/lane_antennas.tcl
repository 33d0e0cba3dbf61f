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
# Buffer each lane input beside its pin
# Sign-off adds the lane's own input wiring from its abstract to the top's wire, and a broadcast
# net run on Metal3 to the lane pin reached a ratio of 365 against 200. A buffer beside the pin
# keeps the top's part of the pin's net short, and leaves the long wire on a standard-cell gate,
# which the router's antenna repair can protect.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set input_buffers 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "acq_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [$iterm getName]] -location [list $x $y] \
      -buffer_name lane_input_buffer_$input_buffers -net_name lane_input_net_$input_buffers
    incr input_buffers
  }
}
puts "lane antennas: $input_buffers input buffers"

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
