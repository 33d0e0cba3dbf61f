# Trial with the capture banks' Metal5 straps on twice the pitch

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the capture banks
set banks {}
foreach inst [$block getInsts] {
  if {[string match u_capture.g_bank* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] == 0} {
  error "SRAM pitch: no capture bank found"
}

# Remove every second Metal5 strap of each rail over each bank, with the vias on it
# A strap is a horizontal Metal5 wire that lies over one bank, within its halo. Its vias are the
# via shapes whose centre lies on the strap.
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach bank $banks {
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" && [$box getDX] > [$bank getDX] / 2 && \
          [$box xMin] >= [$bank xMin] - 10 * $dbu && [$box xMax] <= [$bank xMax] + 10 * $dbu && \
          [$box yMin] >= [$bank yMin] - 2 * $dbu && [$box yMax] <= [$bank yMax] + 2 * $dbu} {
        lappend straps [list [$box yMin] $box]
      }
    }
    set removed 0
    set vias 0
    set index 0
    foreach pair [lsort -integer -index 0 $straps] {
      if {[incr index] % 2 == 1} {
        continue
      }
      set strap [lindex $pair 1]
      lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] left bottom right top
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          odb::dbSBox_destroy $box
          incr vias
        }
      }
      odb::dbSBox_destroy $strap
      incr removed
    }
    puts [format "SRAM pitch: %s, bank at y %.2f um: %d of %d Metal5 straps and %d vias removed" $net_name \
      [expr {[$bank yMin] / double($dbu)}] $removed [llength $straps] $vias]
    if {$removed == 0} {
      error "SRAM pitch: no $net_name strap removed over the bank at y [expr {[$bank yMin] / double($dbu)}] um"
    }
  }
}
write_db $::env(DESIGN_ODB)
