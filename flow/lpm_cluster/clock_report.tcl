# register clock pins behind a net, through the buffers and inverters of the tree
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc latency_figures {names corner} {
    set values {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set value [clock_pin_latency $pin $corner]
        if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} { return "none" }
    format "%d pins, mean %.1f ps, min %.1f, max %.1f" [llength $values] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Clock arrival by branch: the tiles' clock pins, the edge registers on the
# port paths, each crossbar clock gate's registers and the free registers.
proc report_clock_branches {stage} {
    set block [ord::get_db_block]
    set tile_pins {}
    set gates {}
    set edge_pins {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {$master eq $::tile_master_name} {
            lappend tile_pins $name/clk
        } elseif {[string match ICG* $master]} {
            dict set gates $name [clock_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp $::sequential_masters $master]} {
            if {[is_edge_name $name]} { lappend edge_pins $name/CLK }
        }
    }
    set gated [concat {*}[dict values $gates]]
    set free {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $::tile_master_name} continue
        set name [get_full_name $pin]
        lappend free $name
    }
    set file [open $::build_dir/$stage.branches.rpt w]
    foreach corner $::corners {
        set lines [list "$corner tile clock pins: [latency_figures $tile_pins $corner]" \
            "$corner registers: [latency_figures $free $corner]" \
            "$corner edge registers: [latency_figures $edge_pins $corner]"]
        dict for {gate sinks} $gates {
            lappend lines "$corner $gate: [latency_figures $sinks $corner]"
        }
        foreach pin $tile_pins {
            lappend lines "$corner $pin: [latency_figures [list $pin] $corner]"
        }
        foreach line $lines {
            puts "$stage $line"
            puts $file $line
        }
    }
    close $file
}
