# Lane SRAM placement

# Find the two SRAMs by their kind
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set power_ram ""
set code_ram ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_* $master]} {
    set power_ram $inst
  } elseif {[string match RM_IHPSG13_1P_* $master]} {
    set code_ram $inst
  }
}
if {$power_ram eq "" || $code_ram eq ""} {
  error "lane SRAMs not found"
}

set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set pin_channel 80.0

# Snap to the site grid so that rows line up on both sides
proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Face the two SRAMs toward each other along the north edge, centred over the lane
set power_master [$power_ram getMaster]
set power_width [expr {[$power_master getWidth] / double($dbu)}]
set power_height [expr {[$power_master getHeight] / double($dbu)}]
set power_y [on_grid [expr {$core_top - $power_height}] 0.01]
set power_x [on_grid [expr {$middle - $power_width / 2.0}] 0.48]
place_macro -macro_name [$power_ram getName] -location [list $power_x $power_y] -orientation R0 -exact

set code_master [$code_ram getMaster]
set code_width [expr {[$code_master getWidth] / double($dbu)}]
set code_height [expr {[$code_master getHeight] / double($dbu)}]
set code_y [on_grid [expr {$power_y - $pin_channel - $code_height}] 0.01]
set code_x [on_grid [expr {$middle - $code_width / 2.0}] 0.48]
place_macro -macro_name [$code_ram getName] -location [list $code_x $code_y] -orientation MX -exact

foreach inst [list $power_ram $code_ram] {
  $inst setPlacementStatus FIRM
}

# Keep rows clear of the SRAM edges
cut_rows -halo_width_x 10 -halo_width_y 10
puts "lane SRAMs: [$power_ram getName] at $power_x $power_y R0, [$code_ram getName] at $code_x $code_y MX"
