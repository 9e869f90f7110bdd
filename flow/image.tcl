set build $::env(NMA_BUILD)
set stage [expr {[info exists ::env(NMA_IMAGE_STAGE)] ? $::env(NMA_IMAGE_STAGE) : "2_place"}]
source [file dirname [info script]]/lefs.tcl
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
