# the tree builder's own bounds on leaf slew and skew
set ::clock_tree_options [list -max_slew $::clock_max_slew -max_skew $::clock_max_skew]
close_reachable_ends
