set build $::env(NMA_BUILD)
set stage [expr {[info exists ::env(NMA_IMAGE_STAGE)] ? $::env(NMA_IMAGE_STAGE) : "2_place"}]
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $build/$stage.def

# cells, macros and ports, without the grid, which would hide them
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
set area {}
if {[info exists ::env(NMA_IMAGE_AREA)]} {
    set area [list -area $::env(NMA_IMAGE_AREA)]
}
save_image -resolution 0.1 {*}$area {*}$options $build/images/$stage.png
