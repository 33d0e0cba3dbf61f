# Timing of the test modes' own paths

# Lift every case analysis that the constraints set
proc lift_case_analysis {} {
  set constants $::env(RESULTS_DIR)/test_mode_constants.sdc
  write_sdc $constants
  set stream [open $constants]
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_case_analysis\s+\S+\s+(.*)$} $line -> objects]} {
      unset_case_analysis {*}[subst $objects]
    }
  }
  close $stream
}

# Read the constraints of a mode, or of the functional mode with none given
# Reading the constraints again keeps the case analysis already set, so it is lifted first.
proc read_mode_constraints {{mode ""}} {
  lift_case_analysis
  if {$mode eq ""} {
    unset -nocomplain ::env(ACQ_MODE)
  } else {
    set ::env(ACQ_MODE) $mode
  }
  source $::env(SDC_SOURCE)
  set_propagated_clock [all_clocks]
}

# Repair setup on the paths that a test mode times and misses
# Scan shift times the scan enable from its port through each chain's output gate to the scan
# output, port to port within 8 ns, and the functional mode holds the enable constant, so repair
# never sees these paths: on one top test_scan_en to test_scan_out[7] missed by 0.340 ns at
# sign-off, behind small repair buffers on the enable and on the gate's output. Every other path
# has the 40 ns shift period, so only these are repaired.
proc repair_test_setup {margin modes} {
  set repaired 0
  foreach mode $modes {
    read_mode_constraints $mode
    set worst [worst_slack -max]
    puts [format "test setup: worst %.3f ns in %s" $worst $mode]
    if {$worst < $margin} {
      repair_timing -setup -setup_margin $margin
      puts [format "test setup: worst %.3f ns in %s after repair" [worst_slack -max] $mode]
      set repaired 1
    }
  }
  read_mode_constraints
  return $repaired
}

# Find the last input pin on a path that no functional path passes
proc test_only_pin {pins} {
  for {set index [expr {[llength $pins] - 2}]} {$index > 0} {incr index -1} {
    set pin [lindex $pins $index]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[llength [find_timing_paths -through $pin -path_delay min -group_path_count 1]] == 0} {
      return $pin
    }
  }
  return ""
}

# Pad each path that only a test mode times and that misses hold
# The functional mode holds the test mode and the scan enable constant, so repair never sees the
# paths of scan shift alone, such as an accumulation bank's write data into its read register's
# test leg, which missed hold by 0.053 ns at sign-off on one top. Each path under the margin in
# a test mode gets a delay cell at the last pin on it that no functional path passes, so the
# functional paths keep their timing.
proc pad_test_hold {cell margin modes} {
  set paths {}
  foreach mode $modes {
    read_mode_constraints $mode
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
                        -endpoint_path_count 1] {
      set pins {}
      foreach point [get_property $path_end points] {
        lappend pins [get_property $point pin]
      }
      lappend paths [list $mode [get_full_name [get_property $path_end endpoint]] \
                       [get_property $path_end slack] $pins]
    }
  }
  read_mode_constraints

  set padded 0
  set skipped 0
  foreach path $paths {
    lassign $path mode endpoint slack pins
    set pin [test_only_pin $pins]
    if {$pin eq ""} {
      incr skipped
      continue
    }
    set name [get_full_name $pin]
    insert_buffer -buffer_cell $cell -load_pins [list $name] -buffer_name test_hold_pad_$padded \
      -net_name test_hold_net_$padded
    puts [format "test hold: %s in %s at %.3f ns, padded at %s" $endpoint $mode $slack $name]
    incr padded
  }
  puts "test hold: [llength $paths] paths under $margin ns in $modes,\
    $padded padded, $skipped with a functional path at every pin"
  return $padded
}
