set build $::env(NMA_BUILD)
set reports $build/reports
set_thread_count $::env(NMA_THREADS)
source $::env(NMA_SETTINGS)

read_db $build/4_route.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/overflow.tcl
set ::clock_tree_built 1
read_sdc $::env(NMA_SDC)
source [file dirname [info script]]/port_margin.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

# extracted wires at both corners
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/4_eco_before.spef
read_spef -corner slow $build/4_eco_before.spef
read_spef -corner fast $build/4_eco_before.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# cells as they stand
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the routed wires
# unchanged cells are locked through legalization, so that only new and resized cells move
set_global_routing_layer_adjustment M2-M7 $::level::route_adjustment
global_route -start_incremental
# slews on the extracted wires, the scan enable tree included
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp
# hold margin for the top level
# a top's flat timing reads hold inside a block 4 to 6 ps worse than the block alone, so every end within 6 ps is
# repaired here, and only those, in both modes at once: with scan_en free the shift paths are timed too
set hold_target 6.0
unset_case_analysis [get_ports scan_en]
set near_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_target]]
set guarded_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_target + 4.0}]]]
puts "eco: $near_ends ends within $hold_target ps of hold and $guarded_ends within [expr {$hold_target + 4.0}] ps, worst [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
if {$guarded_ends > 0} {
    # four more picoseconds cover the difference between this estimate and sign-off's, which read a register file pin
    # 1.9 ps and an input port 2.4 ps worse; without -hold_missed_only the repair also padded ends that met the
    # margin, 1,403 buffers for 35 ends
    # the port buffers are kept as they are: the repair once resized one into a delay cell, which then drove 88 um
    # of wire at 0.342 ns against the 0.32 ns limit
    set port_buffers [get_cells -quiet {input* output*}]
    set_dont_touch $port_buffers
    repair_hold -hold_margin [expr {$hold_target + 4.0}] -hold_missed_only
    unset_dont_touch $port_buffers
}
puts "eco: worst hold after repair [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
set_case_analysis 0 [get_ports scan_en]
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [dict get $before [$inst getName]] master x y
        if {$master eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved are taken up and routed again
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    incr changed_cells
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $changed_nets] nets of $changed_cells new, moved or resized cells routed again"
file delete $reports/4_eco_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/4_eco_congestion.rpt
lassign [overflow_of $reports/4_eco_congestion.rpt] tracks gcells
puts "eco: global route of the repair over the adjusted capacity by $tracks tracks in $gcells gcells"
if {$tracks > $::level::route_overflow_limit} {
    error "eco: global routing left $tracks tracks of overflow in $gcells gcells, over the level's limit of\
        $::level::route_overflow_limit, see $reports/4_eco_congestion.rpt"
}
global_connect

# detailed route of what changed
detailed_route -output_drc $reports/4_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

write_db $build/4_eco.odb
