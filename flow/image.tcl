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

# cells, macros and ports, with the upper straps left out so the rows stay visible
set options {}
foreach layer {M7 M8 M9 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
set area {}
if {[info exists ::env(NMA_IMAGE_AREA)]} {
    set area [list -area $::env(NMA_IMAGE_AREA)]
}
save_image -resolution 0.1 {*}$area {*}$options $build/images/$stage.png
