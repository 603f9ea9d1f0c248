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

# Tiles, pins and the M7 straps, with the cells as a density map: single
# cells are below a pixel at this scale.
set options {}
foreach {control visible} {
    Layers/* false Layers/M7 true
    Nets/* false Nets/Power true Nets/Ground true
    Instances/* true Instances/Physical/* false Misc/Instances/names true
    {Heat Maps/Placement Density} true
} {
    lappend options -display_option [list $control $visible]
}
save_image -resolution 0.5 {*}$options $build_dir/$stage.overview.png
save_image -resolution 1.5 {*}$options $build_dir/$stage.overview.small.png
