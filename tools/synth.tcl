# Sunward-ACQ synthesis

# Read the run settings from the environment
set design $::env(DESIGN)
set out_dir $::env(SYNTH_OUT)
set rtl_files $::env(RTL_FILES)
set sdc_file $::env(SDC)
set cell_lib $::env(CELL_LIB)
set macro_libs $::env(MACRO_LIBS)
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $out_dir
puts "synthesis of $design into $out_dir"

set_thread_count $threads

# Load the slow corner, macros last
read_liberty $cell_lib
foreach lib [concat $macro_libs $block_libs] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [concat $::env(MACRO_LEFS) $block_lefs] {
  read_lef $lef
}

# Bar scan, latch, delay and layout-only cells, which later steps place themselves
set_dont_use {
  sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
  sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the RTL, where a block's Liberty cell stands for its module
read_rtl -top $design {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Add the level's synthesis budgets, where it has any
if {[info exists ::env(SYNTH_EXTRA_SDC)] && $::env(SYNTH_EXTRA_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_EXTRA_SDC)
}

# Aim at a period shorter than the fastest clock by the time that placement adds
# The tool spends every spare picosecond on area, so without this margin placement starts at zero slack.
set clock_margin [expr {[info exists ::env(SYNTH_CLOCK_MARGIN)] ? $::env(SYNTH_CLOCK_MARGIN) : 0.4}]
set periods {}
foreach clock [get_clocks *] {
  lappend periods [get_property $clock period]
}
set fastest [tcl::mathfunc::min {*}$periods]
set aim [expr {1.0 - $clock_margin / $fastest}]
puts [format "synthesis aims at %.2f ns for the %.2f ns clock" [expr {$aim * $fastest}] $fastest]
set_layout_estimate -figures [list aim $aim]

synthesize -effort medium

# Write the netlist and report the figures
write_netlist $out_dir/$design.v
report_results
report_design_area
report_cell_usage
