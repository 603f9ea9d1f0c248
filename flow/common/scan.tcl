proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Replace every plain flip-flop by its scan twin, with the same name and pins, and
# tie the new enable to scan_en. The odb edit keeps D, CLK and QN on their nets.
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $block scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
    puts "scan: $swapped flip-flops swapped to scan flip-flops, $plain plain ones left"
    if {$plain} { error "scan: flip-flops without a scan twin remain" }
}

proc scan_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set inst
    }
}

proc cell_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Join scan cells in order from a net, and return the net of the last one's output.
proc scan_walk {previous insts} {
    foreach inst $insts {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    return $previous
}

# Join each ordered list of scan cells into a chain from scan_in[k] to scan_out[k].
# The constant that drove scan_out[k] before stitching is left without a load and removed.
proc scan_stitch {chains} {
    set block [ord::get_db_block]
    set index 0
    foreach chain $chains {
        set previous [scan_walk [port_net $block "scan_in\[$index\]"] $chain]
        set output [$block findBTerm "scan_out\[$index\]"]
        set old [$output getNet]
        if {$old ne "NULL"} {
            $output disconnect
            scan_remove_constant $old
        }
        $output connect $previous
        puts "scan: chain $index holds [llength $chain] cells"
        incr index
    }
}

proc scan_remove_constant {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { return }
    }
    foreach driver $drivers {
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue }]
        odb::dbInst_destroy $inst
        foreach upstream $inputs { scan_remove_constant $upstream }
    }
    odb::dbNet_destroy $net
}
