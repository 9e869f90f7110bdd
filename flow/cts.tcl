set build $::env(NMA_BUILD)
set reports $build/reports
set_thread_count $::env(NMA_THREADS)
source $::env(NMA_SETTINGS)

read_db $build/2_place.odb
source [file dirname [info script]]/corners.tcl
read_sdc $::env(NMA_SDC)
source [file dirname [info script]]/port_margin.tcl

# the trunk and the upper levels of the tree stay on M6 and M7, the nets into register and macro pins take the
# signal layers; M1 holds cell pins only
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# register centre
# the mean position of the core's register clock pins, behind clock gates too
set clock_net [[$block findBTerm clk] getNet]
set sum_x 0.0
set sum_y 0.0
set sink_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        if {[[[$inst findITerm CLK] getNet] getName] eq "ring_clk" || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sink_count
    }
}
set tap_x [expr {round($sum_x / $sink_count)}]
set tap_y [expr {round($sum_y / $sink_count)}]

# trunk from the clock pin at the south-west corner to the register centre
# buffers at most one hop of wire apart along the straight line; the router turns each hop into steps on M6 and M7
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMax]
set length [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
set hops [expr {int(ceil($length / ($::level::trunk_hop * $dbu)))}]
set trunk_cell [$db findMaster BUFx16f_ASAP7_75t_L]
set clock_loads [$clock_net getITerms]
set net $clock_net
set trunk {}
for {set hop 1} {$hop <= $hops} {incr hop} {
    set x [expr {$pin_x + ($tap_x - $pin_x) * $hop / $hops}]
    set y [expr {$pin_y + ($tap_y - $pin_y) * $hop / $hops}]
    set buffer [odb::dbInst_create $block $trunk_cell clock_trunk_buffer_$hop]
    $buffer setLocation [expr {$x - [$trunk_cell getWidth] / 2}] [expr {$y - [$trunk_cell getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_net_$hop]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend trunk $buffer
}
set tap_net $net
foreach pin $clock_loads {
    $pin disconnect
    $pin connect $tap_net
}
puts [format "cts: trunk of %d %s from (%.1f, %.1f) to the register centre at (%.1f, %.1f) um, %d sinks" \
    $hops [$trunk_cell getName] [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] \
    [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] [llength $clock_loads]]

# register file macro clock pins
# each macro clock pin leaves the clock net for a leaf buffer of its own below the macro's pin edge, driven from
# the tap; the builder then balances those buffers and the pins behind them as it does the clock gates, where it
# would otherwise give the macros a tree of their own with another insertion delay
# the pins stand 30 um up the macro's edge, over the 6 um pin channels that hold no rows, so the wire is long and
# each pin gets its own buffer and a wire of twice the width to keep its slew down
create_ndr -name clock_macro -width *2 -spacing *2
set macro_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach name {rclk wclk} {
        if {[$inst getOrient] eq "MY"} {
            set x [expr {[$box xMax] - ($macro_count % 2 + 1) * [$macro_cell getWidth]}]
        } else {
            set x [expr {[$box xMin] + ($macro_count % 2) * [$macro_cell getWidth]}]
        }
        set y [expr {[$box yMin] - 2 * $dbu - [$macro_cell getHeight]}]
        set buffer [odb::dbInst_create $block $macro_cell clock_macro_buffer_$macro_count]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $tap_net
        set net [odb::dbNet_create $block clock_macro_net_$macro_count]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set pin [$inst findITerm $name]
        $pin disconnect
        $pin connect $net
        assign_ndr -ndr clock_macro -net [$net getName]
        incr macro_count
    }
}
puts "cts: $macro_count register file macro clock pins on leaf buffers of their own"

# clock gates
# the gates that synthesis left at ICGx1 in RVT drive the root of a tree of up to 360 registers and took 42 ps at
# the slow corner; the LVT twice the size puts the whole tree nearer its insertion target
set gate_cell [$db findMaster ICGx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_cell
    }
}
detailed_placement
global_connect
estimate_parasitics -placement

# gated branches and the ring clock first
# the builder then takes each gate's tree as the insertion delay behind its clock pin and balances the trunk's
# tree against it; built in one call, the gated trees came last and arrived 110 ps after the free-running
# registers, and the tap alone leaves the gated nets without a tree
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets [concat $gated_nets ring_clk] \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40

# balanced tree below the trunk
clock_tree_synthesis -clk_nets [list [$tap_net getName]] -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40
foreach buffer $trunk {
    set_dont_touch [get_cells [$buffer getName]]
}
set_dont_touch [get_cells clock_macro_buffer_*]

# timing with the tree
set ::clock_tree_built 1
read_sdc $::env(NMA_SDC)
source [file dirname [info script]]/port_margin.tcl
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/3_cts_latency_before_repair.txt

# setup, then hold at both corners
# hold is repaired where it misses the constraints' 10 ps of uncertainty and nowhere else; at a margin of 0 or more
# the repair also pads the ends that meet hold narrowly, and margins of 15 ps here and 10 ps on the global routes
# put about 4,800 buffers on paths that met hold on the routed wires; the routed stages repair what the wires change
repair_timing -setup -skip_last_gasp
repair_hold -hold_margin -0.1

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/3_cts_latency.txt
report_clock_skew -digits 1 > $reports/3_cts_skew.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/3_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner fast -digits 1 \
    > $reports/3_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_cts_electrical.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -group_path_count 1 -format end -digits 1
}

write_db $build/3_cts.odb
