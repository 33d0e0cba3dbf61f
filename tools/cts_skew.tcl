# Clock tree skew bound

# Bound the tree's skew where the level sets one
# Unbounded, the tree builder spends skew on data paths, and at the top that spread the
# registers' clock arrivals over 0.76 ns.
if {[info exists ::env(CTS_MAX_SKEW)] && [info exists ::env(CTS_ARGS)]} {
  append ::env(CTS_ARGS) " -max_skew $::env(CTS_MAX_SKEW)"
}

# Scale the slew that the tree's leaves aim at, where the level asks for it
# The tree builder's load ratio scales its aim by value/0.6, so a scale of 1.5 is a ratio of 0.9.
if {[info exists ::env(CTS_LEAF_SLEW_SCALE)] && [info exists ::env(CTS_ARGS)]} {
  append ::env(CTS_ARGS) " -load_ratio [expr {0.6 * $::env(CTS_LEAF_SLEW_SCALE)}]"
}
