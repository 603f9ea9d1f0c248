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
source flow/$level/views.tcl
read_def $build_dir/$stage.def

# signal wires on M2 to M7 over the tiles and cells, supplies hidden
set options {}
foreach {control visible} {
    Layers/* true Layers/M1 false Layers/M8 false Layers/M9 false
    Nets/* true Nets/Power false Nets/Ground false
    Instances/* true Misc/Instances/names false
} {
    lappend options -display_option [list $control $visible]
}
save_image -width 1200 {*}$options $build_dir/$stage.routed.png
save_image -width 640 {*}$options $build_dir/$stage.routed.small.png

# the hub at the crossbar column, closer
save_image -area {280 90 540 245} -width 1200 {*}$options $build_dir/$stage.routed.hub.png
