# The reset reaches key_ready and result_valid through one gate, with 104 ps
# between the port budgets. The flow's timer credits no common clock path
# between the reference registers at the two ends of such a port-to-port
# path, so it reads them as missing hold by the derate on the clock latency
# and pads them, which breaks their setup and delays the reset's paths into
# the registers. The sign-off timing, which credits it, meets hold on them
# with no more than the port buffers. These ports therefore get their port
# buffers here, their nets stay untouched for the rest of the flow, and the
# registers on rst_n get a buffer of their own that hold repair can pad.
# The buffers' names carry no brackets, because a bus index in an instance name
# was read as a bus bit and left its nets without parasitics in sign-off.
foreach port [get_ports $direct_ports] {
    set name [get_full_name $port]
    set stem [string map {[ _ ] {}} $name]
    set net [[$block findBTerm $name] getNet]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${stem}_port \
        -net_name ${stem}_buffered
}

set direct_inputs [get_ports $direct_ports -filter "direction == input"]

proc is_register {inst} {
    regexp $::sequential_masters [[$inst getMaster] getName]
}

# gates on the way from each input to the outputs, within a few levels
proc direct_gates {net depth} {
    set gates {}
    if {$depth == 0} { return $gates }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set next [$output getNet]
            set reached [direct_gates $next [expr {$depth - 1}]]
            if {[llength [$next getBTerms]] || [llength $reached]} {
                lappend gates $inst {*}$reached
            }
        }
    }
    return [lsort -unique $gates]
}

foreach port $direct_inputs {
    set port_buffer_inst [[lindex [[[$block findBTerm [get_full_name $port]] getNet] getITerms] 0] getInst]
    set net [[$port_buffer_inst findITerm Y] getNet]
    set register_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
            lappend register_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $register_loads]} {
        set stem [string map {[ _ ] {}} [get_full_name $port]]
        insert_buffer -load_pins $register_loads -buffer_cell $port_buffer \
            -buffer_name ${stem}_register -net_name ${stem}_register
    }
    set gates [direct_gates $net 4]
    puts "direct paths: [get_full_name $port] reaches the ports through [llength $gates] gates"
    foreach inst $gates {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                set_dont_touch [get_nets [[$iterm getNet] getName]]
            }
        }
    }
}

# the port buffers and the nets on both sides of them
foreach port [get_ports $direct_ports] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
        foreach buffer_pin [[$iterm getInst] getITerms] {
            if {[$buffer_pin getNet] ne "NULL" && [[$buffer_pin getNet] getSigType] eq "SIGNAL"} {
                set_dont_touch [get_nets [[$buffer_pin getNet] getName]]
            }
        }
    }
}
