# Test clock tree

# Build the test clock's tree again, from strong buffers alone
# The tree builder takes one cell list for every clock, and with the stock list the tree from the
# pin to the wrapper registers was 14 cells deep.
set block [ord::get_db_block]
clock_tree_synthesis -clk_nets $::env(TEST_CLOCK) -buf_list $::env(TEST_CLOCK_BUFFERS) \
  -root_buf [lindex $::env(TEST_CLOCK_BUFFERS) 0] -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none
detailed_placement

# Keep the tree's buffers as built
# The routed repair evens out every clock tree for skew alone, and in the release 1.0 run it
# swapped cells of the test clock's tree for ones two to four times smaller.
set kept 0
foreach inst [$block getInsts] {
  if {[string match *$::env(TEST_CLOCK) [$inst getName]] && [[$inst getMaster] getName] in $::env(TEST_CLOCK_BUFFERS)} {
    set_dont_touch [get_cells [$inst getName]]
    incr kept
  }
}
puts "test clock tree: $kept buffers kept as built"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
