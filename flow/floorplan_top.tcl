# Top-level floorplan hook

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Block the keep-out at the south-west corner for placement and on every metal and cut layer
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
odb::dbBlockage_create $block 0 0 $keepout $keepout
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer 0 0 $keepout $keepout
  }
}

# Cut the rows short of the keep-out, so that no rail is drawn there
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout || [$box xMin] >= $keepout} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {int(ceil(double($keepout) / $site_width)) * $site_width}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_width
  }
}

# Keep cells out of the channels between the lanes of each row
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set lane [[ord::get_db] findMaster acq_lane]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set channel $::env(LANE_CHANNEL)
set north_bottom [expr {$core_bottom + $lane_height + $::env(SPINE_HEIGHT)}]
foreach {x y} [list \
    [expr {$core_left + $lane_width}] $north_bottom \
    [expr {$core_left + $::env(ROW_SHIFT) + $lane_width}] $core_bottom] {
  odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($x + $channel) * $dbu)}] [expr {round(($y + $lane_height) * $dbu)}]
}

# Swap flops for scan flops before the grid is built
source $::env(FLOW_DIR)/scan_swap.tcl
