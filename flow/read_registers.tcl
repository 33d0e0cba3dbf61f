# SRAM read registers

source $::env(FLOW_DIR)/scan_common.tcl
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Return the bottom of the row nearest to a macro edge, below or above it, that spans x
proc edge_row {x edge below} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    if {$below && [$box yMax] <= $edge && ($best eq "" || [$box yMin] > $best)} {
      set best [$box yMin]
    } elseif {!$below && [$box yMin] >= $edge && ($best eq "" || [$box yMin] < $best)} {
      set best [$box yMin]
    }
  }
  return $best
}

# Return the cells from a DOUT pin to its register: buffers, the test mode mux and the register
proc read_path {net register {reach 4}} {
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set cell [$sink getInst]
    if {$cell eq $register} {
      return [list $cell]
    }
    if {$reach == 0 || [[$cell getMaster] isBlock] || [scan_is_plain_flop $cell] || [scan_is_scan_flop $cell]} {
      continue
    }
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set rest [read_path [$output getNet] $register [expr {$reach - 1}]]
        if {$rest ne {}} {
          return [concat [list $cell] $rest]
        }
      }
    }
  }
  return {}
}

# Move each register and the cells before it out of the halo in front of its DOUT pin
# Global placement pulls the registers towards their many loads, which leaves the SRAM's late read
# data a long wire. Detailed placement then legalizes them where they stand.
set moved 0
set registers [read_registers]
foreach name [dict keys $registers] {
  set register [$block findInst $name]
  set macro [$block findInst [dict get $registers $name]]
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set path [read_path [$iterm getNet] $register]
    if {$path eq {}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set below [expr {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y}]

    # Stack the path away from the pin, one row a cell, from the first row outside the halo
    set edge [expr {$below ? [$macro_box yMin] : [$macro_box yMax]}]
    set first_row [edge_row $x $edge $below]
    if {$first_row eq ""} {
      error "read registers: no row in front of [$macro getName]/[[$iterm getMTerm] getName]"
    }
    set depth 0
    foreach cell $path {
      set y [expr {$below ? $first_row - $depth * $row_height : $first_row + $depth * $row_height}]
      set width [[$cell getMaster] getWidth]
      $cell setLocation [expr {$x - $width / 2}] $y
      $cell setPlacementStatus PLACED
      incr depth
    }
    incr moved
    break
  }
}
puts "read registers: $moved of [dict size $registers] placed at their DOUT pins"
