# placement and repair effort for every stage
set_effort normal

# Repair goes by the worst end and stops early when a few ends cannot meet.
# A level that has such ends asks for the others to be closed all the same,
# in each stage's hook once the design is loaded.
proc close_reachable_ends {} {
    if {[info exists ::repair_close_reachable] && $::repair_close_reachable} {
        set_opt_config -close_reachable 1
    }
}
