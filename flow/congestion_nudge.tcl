# Trial that moves a few cells far from the congestion

# Move the first cells that lie in a box by some sites, to see how far global routing's figures
# move on their own. The clock tree stage's copy is legalized again by the routing hook.
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(NUDGE) x0 y0 x1 y1 count sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach inst [$block getInsts] {
  if {$moved >= $count} {
    break
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $x0 * $dbu || $x > $x1 * $dbu || $y < $y0 * $dbu || $y > $y1 * $dbu} {
    continue
  }
  $inst setLocation [expr {$x + $sites * $site_width}] $y
  incr moved
}
if {$moved < $count} {
  error "nudge: moved $moved cells of $count"
}
puts "nudge: $moved cells in ($x0 $y0) ($x1 $y1) um moved by $sites sites"
write_db $::env(DESIGN_ODB)
