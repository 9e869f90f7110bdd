set build $::env(NMA_BUILD)
set reports $build/reports
set_thread_count $::env(NMA_THREADS)
source $::env(NMA_SETTINGS)

read_db $build/3_cts.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/overflow.tcl
set ::clock_tree_built 1
read_sdc $::env(NMA_SDC)
source [file dirname [info script]]/port_margin.tcl

# signals on M2 to M7, M1 holding cell pins only; M8 and M9 carry the grid
# the trunk and upper levels of the clock tree keep to M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7

# global route
set_global_routing_layer_adjustment M2-M7 $::level::route_adjustment
file delete $reports/4_congestion.rpt $reports/4_congestion_repaired.rpt
global_route -congestion_report_file $reports/4_congestion.rpt -verbose
puts [format "route: first global route over the adjusted capacity by %d tracks in %d gcells" \
    {*}[overflow_of $reports/4_congestion.rpt]]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

# repair on the global routes
# logic that the placer left beside its inputs can drive a far register file flop through a weak gate, which the
# routes show as slews up to 560 ps
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp
# the setup repair resizes thousands of cells on paths that met, and the hold repair then padded some 1,200 ends
# that still met hold; only the ends that miss are repaired
repair_hold -hold_margin -0.1
detailed_placement

# global route again, in full
# the setup repair resizes some 8,000 cells and moves cells along late paths; an incremental update of their routes
# left 8 to 27 tracks of overflow where the first route had 1 to 3, and a route in full matches the first
global_route -congestion_report_file $reports/4_congestion_repaired.rpt
lassign [overflow_of $reports/4_congestion_repaired.rpt] tracks gcells
puts "route: repaired global route over the adjusted capacity by $tracks tracks in $gcells gcells"
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/4_global_route_paths.txt

# antennas
# the kit's LEF has no antenna rules and the library no diode, so the check stands where a repair would
check_antennas -report_file $reports/4_antenna_global.txt

# a trial stops here, with the repaired global route saved for its record
if {[info exists ::env(NMA_GLOBAL_ONLY)]} {
    write_db $build/4_global.odb
    write_def $build/4_global.def
    exit
}

# detailed route
# the router detours overflow into long wires and spacing trouble, so it starts only from a global route within the
# level's limit
if {$tracks > $::level::route_overflow_limit} {
    error "route: global routing left $tracks tracks of overflow in $gcells gcells, over the level's limit of\
        $::level::route_overflow_limit, see $reports/4_congestion_repaired.rpt"
}
# decap
# before detailed routing, so that the router sees the cells
source [file dirname [info script]]/decap.tcl

detailed_route -output_drc $reports/4_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $reports/4_antenna.txt

# summary
set violations 0
set drc [open $reports/4_route_drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
puts "route: $violations router violations left, see $reports/4_route_drc.rpt"

write_db $build/4_route.odb
