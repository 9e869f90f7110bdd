set build $::env(NMA_BUILD)
set_thread_count $::env(NMA_THREADS)
set stage [expr {[info exists ::env(NMA_CONGESTION_STAGE)] ? $::env(NMA_CONGESTION_STAGE) : "5_final"}]
read_db $build/$stage.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(NMA_SDC)

# global route in memory, with the layers and derating of the route stage
# the database keeps the route stage's overflow markers but not its usage of each gcell, and the router leaves
# nets that have wires alone, so the wires are dropped first; nothing is written back
set block [ord::get_db_block]
$block destroyNetWires
set_routing_layers -signal M2-M7 -clock M6-M7
source $::env(NMA_SETTINGS)
set_global_routing_layer_adjustment M2-M7 $::level::route_adjustment
global_route -verbose

# capacity and usage of every gcell on every routing layer
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set used 0
set over 0
set map [open $build/images/congestion_map.txt w]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0} {
        continue
    }
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set capacity [$grid getCapacity $layer $x $y]
            set usage [$grid getUsage $layer $x $y]
            if {$capacity > 0 || $usage > 0} {
                puts $map "[$layer getName] $x $y $capacity $usage"
            }
            if {$usage > 0} {
                incr used
            }
            if {$usage > $capacity} {
                incr over
            }
        }
    }
}
close $map
if {$used == 0} {
    error "congestion: the global route left no usage in the gcell grid"
}
puts "congestion: $columns x $rows gcells, $used gcell layers in use, $over of them over capacity"
