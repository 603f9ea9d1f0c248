# The edge registers sit beside the clock pin. On the routed top their clock
# came 42 ps before the mean arrival at SS, where sign-off allows 35 ps, while
# the global route's estimate had them level. Each leaf buffer that clocks edge
# registers therefore gets one more buffer ahead of it.
set block [ord::get_db_block]
set leaf_inputs {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set clock [$inst findITerm CLK]
    if {![is_edge_name $name] || $clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    foreach iterm [[$clock getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set leaf [$iterm getInst]
        if {![string match BUF* [[$leaf getMaster] getName]]} {
            error "edge clock: [$leaf getName] drives the clock of $name and is no buffer"
        }
        lappend leaf_inputs "[$leaf getName]/A"
    }
}
foreach pin [lsort -unique $leaf_inputs] {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $edge_clock_buffer \
        -buffer_name edge_clock -net_name edge_clock
}
foreach net [$block getNets] {
    if {[string match edge_clock* [$net getName]]} { $net setSigType CLOCK }
}
puts "edge clock: [llength [lsort -unique $leaf_inputs]] leaf buffers delayed by a $edge_clock_buffer"
