# Test clock registers

# Gather the test clock's registers into the pocket beside its pin
# Placement puts them in the spine, 1.45 mm north of the pin, and the tree to them then took 14
# levels of cells. Their data paths run at the test clock's 40 ns, and their crossings into the
# core clock are bounded without latency, so the distance costs nothing there. They move before
# the clock tree is built, because legalizing them after it displaced cells of the clk tree.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign $::env(TEST_CLOCK_AREA) area_x0 area_y0 area_x1 area_y1
set row_height 3.78
set x $area_x0
set y $area_y0
set moved 0
foreach cell [all_registers -cells -clock $::env(TEST_CLOCK)] {
  set inst [$block findInst [get_full_name $cell]]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$x + $width > $area_x1} {
    set x $area_x0
    set y [expr {$y + $row_height}]
  }
  if {$y + $row_height > $area_y1} {
    error "test clock registers: [get_full_name $cell] does not fit in $::env(TEST_CLOCK_AREA)"
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set x [expr {$x + $width}]
  incr moved
}
detailed_placement
check_placement
puts "test clock registers: $moved moved into $::env(TEST_CLOCK_AREA)"
