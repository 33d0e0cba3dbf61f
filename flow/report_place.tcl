# Placement timing at the slow corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(SDC_SOURCE)
source [file join [file dirname [info script]] layer_rc.tcl]

# Judge with 5% on-chip variation and the clock uncertainties of the limits
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
estimate_parasitics -placement

# Repeat the setup figure without the scan ports, whose budgets belong to the shift mode
proc is_scan_port {name} {
  return [expr {[regsub {\[.*} $name {}] in $::env(SCAN_PORTS)}]
}
set core_wns none
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
  set from [get_full_name [get_property $path_end startpoint]]
  set to [get_full_name [get_property $path_end endpoint]]
  if {![is_scan_port $from] && ![is_scan_port $to]} {
    set core_wns [format %.3f [get_property $path_end slack]]
    break
  }
}

# Count cells, flops and areas, fill and macros apart
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match {sg13g2_*df*} $name] || [string match {sg13g2_dl[hl]*} $name]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

# Write the figures
set report [open $::env(REPORT) w]
foreach line [list \
    "design $::env(DESIGN)" \
    [format "setup_wns_ns %.3f" [worst_slack -max]] \
    [format "setup_tns_ns %.3f" [total_negative_slack -max]] \
    "setup_wns_without_scan_ports_ns $core_wns" \
    [format "hold_wns_ns %.3f" [worst_slack -min]] \
    [format "hold_tns_ns %.3f" [total_negative_slack -min]] \
    "cells $cells" \
    "flops $flops" \
    [format "cell_area_um2 %.0f" $cell_area] \
    [format "macro_area_um2 %.0f" $macro_area] \
    [format "core_area_um2 %.0f" $core_area]] {
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -sort_by_slack -group_path_count 5
report_checks -path_delay min -sort_by_slack -group_path_count 3
