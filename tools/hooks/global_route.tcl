# the clock tree evened out again on the global routes, before repair
close_reachable_ends
repair_clock_tree
