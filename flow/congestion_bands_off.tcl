# Trial without the Metal5 VSS bands

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the bottom of the capture stack
set stack_bottom ""
foreach inst [$block getInsts] {
  if {[string match u_capture.g_bank* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set bottom [[$inst getBBox] yMin]
    if {$stack_bottom eq "" || $bottom < $stack_bottom} {
      set stack_bottom $bottom
    }
  }
}
if {$stack_bottom eq ""} {
  error "bands off: no capture bank found"
}

# Remove the VSS Metal5 shapes longer than 100 um below the stack
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" && [$box getDX] > 100 * $dbu && \
        [$box yMax] < $stack_bottom} {
      puts [format "bands off: VSS Metal5 band at y %.2f to %.2f um, x %.2f to %.2f um removed" \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed != 3} {
  error "bands off: removed $removed bands, expected 3"
}
write_db $::env(DESIGN_ODB)
