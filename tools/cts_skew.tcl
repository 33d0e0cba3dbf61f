# Clock tree skew bound

# Bound the tree's skew where the level sets one
# Unbounded, the tree builder spends skew on data paths, and at the top that spread the
# registers' clock arrivals over 0.76 ns.
if {[info exists ::env(CTS_MAX_SKEW)] && [info exists ::env(CTS_ARGS)]} {
  append ::env(CTS_ARGS) " -max_skew $::env(CTS_MAX_SKEW)"
}
