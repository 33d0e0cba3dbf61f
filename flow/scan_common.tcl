# Scan helpers for the swap and the stitch

set ::scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_is_plain_flop {inst} {
  return [dict exists $::scan_twins [[$inst getMaster] getName]]
}

proc scan_is_scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# Read registers of the SRAMs stay plain flops and off the chains. Their data pin sees the
# write data in test mode, so scan gains nothing from them and their setup stays small.
proc scan_is_excluded {inst} {
  set name [$inst getName]
  if {[dict exists [read_registers] $name]} {
    return 1
  }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Return the output pin that drives a net, an instance pin or a port
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# Follow a net back through buffers to the flop whose Q drives it
proc scan_source_flop {net} {
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set driver [scan_driver $net]
    if {[lindex $driver 0] ne "inst"} {
      return ""
    }
    set iterm [lindex $driver 1]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[scan_is_plain_flop $inst] || [scan_is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "Q"} {
        return $inst
      }
      return ""
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Name the clock source of a flop: the port or cell at the root of its clock net
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set driver [scan_driver $net]
    if {$driver eq {}} {
      return "[$net getName]/$inverted"
    }
    lassign $driver kind term
    if {$kind eq "port"} {
      return "[$term getName]/$inverted"
    }
    set cell [$term getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return "[$cell getName]/$inverted"
    }
  }
  return "[$net getName]/$inverted"
}

# Return the flop that a plain flop follows in a shift register, or ""
# A follower reads the Q of a flop on the same clock net through wires and buffers only.
proc scan_leader {inst} {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return ""
  }
  set leader [scan_source_flop $data]
  if {$leader eq "" || $leader eq $inst || [scan_is_excluded $leader]} {
    return ""
  }
  if {[[$leader findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
    return ""
  }
  return $leader
}

# Map every register that a macro's DOUT pin reaches, through buffers and the test mode mux, to its macro
# Synthesis builds that mux as one cell or as two gates.
proc read_registers {} {
  if {[info exists ::read_register_map]} {
    return $::read_register_map
  }
  set ::read_register_map [dict create]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set frontier [list [$iterm getNet] 0]
      while {$frontier ne {}} {
        set frontier [lassign $frontier net depth]
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          set cell [$sink getInst]
          if {[scan_is_plain_flop $cell] || [scan_is_scan_flop $cell]} {
            if {[[$sink getMTerm] getName] eq "D"} {
              dict set ::read_register_map [$cell getName] [$macro getName]
            }
            continue
          }
          set step [expr {[string match sg13g2_buf_* [[$cell getMaster] getName]] ? 0 : 1}]
          if {$depth + $step > 2 || [[$cell getMaster] isBlock]} {
            continue
          }
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend frontier [$output getNet] [expr {$depth + $step}]
            }
          }
        }
      }
    }
  }
  return $::read_register_map
}
