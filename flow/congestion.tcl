set build $::env(NMA_BUILD)
source [file dirname [info script]]/lefs.tcl
set stage [expr {[info exists ::env(NMA_CONGESTION_STAGE)] ? $::env(NMA_CONGESTION_STAGE) : "5_final"}]
read_def $build/$stage.def

# usage and capacity of each gcell, from the global route of the same layout
set grid [[ord::get_db_block] getGCellGrid]
set tech [ord::get_db_tech]
set map [open $build/images/congestion_map.txt]
set count 0
while {[gets $map line] >= 0} {
    lassign $line name x y capacity usage
    set layer [$tech findLayer $name]
    $grid setCapacity $layer $x $y $capacity
    $grid setUsage $layer $x $y $usage
    incr count
}
close $map
if {$count == 0} {
    error "congestion: the map of the global route is empty"
}

# heat map over the cells and macros
# most gcells stand above 60% in this map, where the router reports 35% of the derated tracks in use, so only
# gcells from 85% up are coloured; that leaves the cells visible and shows where the router ran short
# the heat map is filled only while the GUI runs, so the picture is drawn inside it, off screen
gui::show {
    set options {}
    foreach {control visible} {
        Nets/* false
        {Shape Types/Routing/*} false
        Instances/Physical/* false
        {Heat Maps/Routing Congestion} true
    } {
        lappend options -display_option [list $control $visible]
    }
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing DisplayMin 85
    save_image -width 800 {*}$options [file normalize $build/images/congestion.png]
} false
