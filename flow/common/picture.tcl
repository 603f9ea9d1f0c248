set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set stage $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(KIT_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name [split [string trim [read [open $kit/memories.txt]]] "\n"] {
    read_lef $kit/lef/$name.lef
}
if {[file exists flow/$level/views.tcl]} {
    source flow/$level/views.tcl
}
read_def $build_dir/$stage.def

# cells, macros and pins, with the straps faint
set options {}
foreach {control visible} {
    Layers/* false Layers/M5 true Layers/M6 true
    Nets/* false Nets/Power true Nets/Ground true
    Instances/* true Misc/Instances/names false
} {
    lappend options -display_option [list $control $visible]
}
save_image -resolution 0.1 {*}$options $build_dir/$stage.png
# a small picture of cells and macros only
set options {}
foreach {control visible} {Layers/* false Nets/* false Instances/* true Misc/Instances/names false} {
    lappend options -display_option [list $control $visible]
}
save_image -width 560 {*}$options $build_dir/$stage.small.png
