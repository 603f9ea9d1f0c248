set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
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
read_def $build_dir/3_place.def

source flow/$level/settings.tcl

# The map comes from this tool's own global route, with the same layer
# adjustment, since the layout tool draws no pictures.
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_iterations 5

set options {}
foreach {control visible} {
    Layers/* false Nets/* false
    Instances/* true Instances/Physical/* false Misc/Instances/names true
    {Heat Maps/Routing Congestion} true
} {
    lappend options -display_option [list $control $visible]
}
save_image -resolution 0.5 {*}$options $build_dir/3_place.congestion.png
