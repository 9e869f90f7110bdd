set build $::env(NMA_BUILD)
set reports $build/reports
set_thread_count $::env(NMA_THREADS)
source $::env(NMA_SETTINGS)

read_db $build/1_floorplan.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(NMA_SDC)
source [file dirname [info script]]/port_margin.tcl

# signals on M2 to M7, the clock tree from M4 up; M8 and M9 carry only the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
# a level can have the placer judge congestion against the capacity that the router keeps after its adjustment
if {$::level::place_route_adjustment} {
    set_global_routing_layer_adjustment M2-M7 $::level::route_adjustment
}
global_placement -timing_driven -routability_driven -density $::level::place_density

# the density caps serve global placement alone; the legalizer takes any blockage as a hard one
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# scan chains by location
source [file dirname [info script]]/scan_stitch.tcl

# ties, ports and electrical repair
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H

# ties of the macro pins
# the repair gives each constant macro pin a tie of its own, which is legalized into the nearest row at the pin's
# height; for a pin in a channel that row lies beyond the facing macro, so the wire crosses that macro; a level can
# give a few neighbouring pins one tie below the pin edge instead
if {$::level::macro_tie_group > 0} {
    source [file dirname [info script]]/macro_ties.tcl
}
estimate_parasitics -placement
buffer_ports
# the functional constraints hold scan_en at 0, which hides the slews of its buffer tree from repair, while sign-off
# checks them; the constant is lifted for the repair alone
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# spare cells
# created after global placement and its buffer removal, at fixed places that legalization then clears
source [file dirname [info script]]/spares.tcl

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new buffers and ties
global_connect
set block [ord::get_db_block]
set open_supplies {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies] > 0} {
    error "place: [llength $open_supplies] supply pins are unconnected, such as [lindex $open_supplies 0]"
}

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/2_place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/2_place_hold.txt
report_tns -digits 1 > $reports/2_place_tns.txt
report_wns -digits 1 > $reports/2_place_wns.txt
report_worst_slack -max -digits 1 > $reports/2_place_worst_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_place_electrical.txt
report_design_area > $reports/2_place_area.txt

# summary
set dbu [$block getDefUnits]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "place: %d instances, %.1f%% of the core taken by cells, taps and macros" $cells [expr {100 * $used / $core_area}]]
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps at the slow corner" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

write_db $build/2_place.odb
write_def $build/2_place.def
write_verilog $build/2_place.v
