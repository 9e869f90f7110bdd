set build $::env(NMA_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NMA_THREADS)

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
source [file dirname [info script]]/libraries.tcl

read_verilog $::env(NMA_NETLIST)
link_design nma
read_sdc $::env(NMA_SDC)

# scan flops
# swapped ahead of sizing, so that the outline counts them at their own area
source [file dirname [info script]]/scan_swap.tcl

# outline
# cells and macros fill 53% of the core, which is 1.2 times as wide as it is tall
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.53
set aspect 1.2
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_height [expr {sqrt($core_area / $aspect)}]
set derived_width [expr {$aspect * $derived_height}]

# the height is a whole number of 2.16 um steps, eight rows or 45 M4 tracks, so the macro pins land on tracks
set row_step 2.16
set column_step 0.432
set core_height [expr {$row_step * round($derived_height / $row_step)}]
set core_width [expr {$column_step * round($aspect * $core_height / $column_step)}]
puts [format "outline: cells %.1f um2 (scan flops included), macros %.1f um2, at %.0f%% a core of %.1f um2" \
    $cell_area $macro_area [expr {100 * $utilization}] $core_area]
puts [format "outline: %.1f / %.1f = %.2f um tall, %.2f um wide; on the row and track grid %.2f x %.2f um" \
    $core_area $aspect $derived_height $derived_width $core_width $core_height]
if {$::env(CORE_WIDTH) ne "" || $::env(CORE_HEIGHT) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
    puts "outline: fixed by CORE_WIDTH and CORE_HEIGHT at $core_width x $core_height um"
}
puts [format "outline: %.1f%% of the core taken by cells and macros before taps" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# the margin is four rows deep on every side, for the port pins and the grid's ends
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# macros
source [file dirname [info script]]/macros.tcl

# register file beside the operand select
# the storage flops and the operand and sibling registers share one region that starts at 75/155 of the core width
# under the 128x64 row, so that every read port reaches the operand registers within 60 um; the read muxes, the
# lanes and the other flops of both units are free to join them
set operand_flops {}
set operand_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_exec.u_rf.entry*.data*} $name] || [string match {u_exec.u_opsel.operand_q*} $name]
        || [string match {u_exec.u_opsel.sibling_q*} $name]} {
        if {[[$inst getMaster] isSequential]} {
            lappend operand_flops $inst
            set operand_area [expr {$operand_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
        }
    }
}
# the flops fill 55% of the region, which is 1.25 times as wide as it is tall; its width and height add up to
# no more than 60 um, so no two flops inside it can be farther apart than that; at 70% the routes along its edges
# overflowed, since the select logic had no room beside its flops
set region_height [expr {sqrt($operand_area / 0.55 / 1.25)}]
set region_width [expr {1.25 * $region_height}]
if {$region_width + $region_height > 60.0} {
    error [format "region: %.1f x %.1f um would let register file flops stand over 60 um from the operand registers" \
        $region_width $region_height]
}
set region_left [expr {$margin + 75.0 * $core_width / 155.0}]
set region_top [expr {[[[lindex $data_macros 0] getBBox] yMin] / double($dbu) - 2.0}]
set region [odb::dbRegion_create $block operands]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($region_left * $dbu)}] [expr {round(($region_top - $region_height) * $dbu)}] \
    [expr {round(($region_left + $region_width) * $dbu)}] [expr {round($region_top * $dbu)}]
set group [odb::dbGroup_create $region operands]
foreach inst $operand_flops {
    $group addInst $inst
}
puts [format "region: %d register file and operand flops, %.1f um2, in x %.1f to %.1f, y %.1f to %.1f" \
    [llength $operand_flops] $operand_area $region_left [expr {$region_left + $region_width}] \
    [expr {$region_top - $region_height}] $region_top]

# taps
# row pieces under 14 um beside a macro would get no tap, so they are dropped with the pin channels
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 14

# ports
source [file dirname [info script]]/pins.tcl

# power grid
source [file dirname [info script]]/power_grid.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
