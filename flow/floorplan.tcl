set build $::env(NMA_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NMA_THREADS)
source $::env(NMA_SETTINGS)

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
# the level's settings fix the outline
set core_width $::level::core_width
set core_height $::level::core_height
puts "outline: fixed by the level's settings at $core_width x $core_height um"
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

# logic under the macro pin edges
# the read data loads of a macro gathered just under its pin edge, so their wires all turned down the one gcell
# column beside the macro, which overflowed at the corner of the pending-write macros; a soft blockage 6 um deep
# under each pin edge and 2 um clear of the macro keeps them off it in global placement, and their wires fan out
# over it; taps and the cells that legalization puts there stay
foreach inst [concat $slot_macros $data_macros] {
    set box [$inst getBBox]
    set edge [expr {([$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]) / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu) - $::level::blockage_clearance}]
    create_blockage -region [list [expr {$edge - $::level::blockage_half_width}] [expr {$bottom - $::level::blockage_depth}] \
        [expr {$edge + $::level::blockage_half_width}] $bottom] -soft
}

# register file beside the operand select
# each 32-bit slice of the register file's storage flops shares a region with the operand and sibling registers of
# the same bits, which are the only ones that those flops feed; one region for all 1,280 flops overflowed the
# routes along its edges
set slice_width 32
set slice_cells {}
set slice_of {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^u_exec\.u_rf\.entry\\?\[\d+\\?\]\.data\\?\[(\d+)} $name -> bit]
        && ![regexp {^u_exec\.u_opsel\.(?:operand|sibling|held_operand|held_sibling)(?:_q)?\\?\[(\d+)} $name -> bit]
        && ![regexp {^u_exec\.p[56]_(?:operand|sibling)\\?\[(\d+)} $name -> bit]} {
        continue
    }
    dict lappend slice_cells [expr {$bit / $slice_width}] $inst
    dict set slice_of $name [expr {$bit / $slice_width}]
}
set slices [lsort -integer [dict keys $slice_cells]]
if {[llength $slices] != 4} {
    error "region: expected four slices of the register file and operand registers, found [llength $slices]"
}

# logic of each slice
# the placer keeps every other cell out of a region, so the read terms, write muxes and operand select of a slice
# stood around its edge and every wire between them and the flops crossed it; the cells within two levels of logic
# of a slice that reach no other slice join its region, and only the slice's inputs and outputs cross the edge
# nets of more than 32 pins are broadcast selects, matches and the scan enable, which tie a cell to no slice
proc slice_neighbours {inst} {
    set neighbours {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 32} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend neighbours [$other getInst]
            }
        }
    }
    return $neighbours
}
for {set level 1} {$level <= 2} {incr level} {
    set joined {}
    dict for {name slice} $slice_of {
        foreach cell [slice_neighbours [$block findInst $name]] {
            set master [$cell getMaster]
            if {[dict exists $slice_of [$cell getName]] || [dict exists $joined [$cell getName]] || [$master isSequential]
                || [$master isBlock] || [regexp {^(TIE|TAP)} [$master getName]]} {
                continue
            }
            set reached {}
            foreach other [slice_neighbours $cell] {
                if {[dict exists $slice_of [$other getName]]} {
                    dict set reached [dict get $slice_of [$other getName]] 1
                }
            }
            if {[dict size $reached] == 1} {
                dict set joined [$cell getName] [dict keys $reached]
            }
        }
    }
    dict for {name slice} $joined {
        dict lappend slice_cells $slice [$block findInst $name]
    }
    set slice_of [dict merge $slice_of $joined]
}

# region sizes
# the cells fill 55% of each region, which is 1.25 times as wide as it is tall; a storage flop and the operand
# register that it feeds share one region whose width and height add up to less than 60 um
set slice_area {}
set largest 0.0
foreach slice $slices {
    set area 0.0
    foreach inst [dict get $slice_cells $slice] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    dict set slice_area $slice $area
    set largest [expr {max($largest, $area)}]
}
set fill $::level::slice_fill
set region_height [expr {sqrt($largest / $fill / $::level::slice_aspect)}]
set region_width [expr {$::level::slice_aspect * $region_height}]
if {$region_width + $region_height > 60.0} {
    error [format "region: %.1f x %.1f um would let register file flops stand over 60 um from the operand registers" \
        $region_width $region_height]
}

# the slices stand two by two under the 128x64 row and centred on it, with 8 um channels between them for the
# slices' shared selects; every slice takes its held row from one macro of each facing pair, so the read data come
# down both pin channels, and with the slices under the west pair alone the data for the west slices crossed the
# east slices' edge and overflowed there
set channel $::level::slice_channel
set data_row_left [[[lindex $data_macros 0] getBBox] xMin]
set data_row_right [[[lindex $data_macros end] getBBox] xMax]
set block_centre [expr {($data_row_left + $data_row_right) / 2.0 / $dbu + $::level::slice_offset}]
# the slices stand 6 um below the macros, so that the logic at the mouths of the pin channels has rows of its own
# and their wires run west and east under the macros; with the slices 2 um below, in the macros' halo, those wires
# crossed over the west end of the 128x64 row, where the macro grid leaves few tracks
set block_top [expr {[[[lindex $data_macros 0] getBBox] yMin] / double($dbu) - $::level::slice_depth}]
foreach slice $slices {
    set column [expr {$slice % 2}]
    set row [expr {1 - $slice / 2}]
    set left [expr {$block_centre - $region_width - $channel / 2 + $column * ($region_width + $channel)}]
    set top [expr {$block_top - $row * ($region_height + $channel)}]
    set region [odb::dbRegion_create $block operands_$slice]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round(($top - $region_height) * $dbu)}] \
        [expr {round(($left + $region_width) * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region operands_$slice]
    foreach inst [dict get $slice_cells $slice] {
        $group addInst $inst
    }
    puts [format "region: slice %d, %d flops and cells, %.1f um2, in x %.1f to %.1f, y %.1f to %.1f" \
        $slice [llength [dict get $slice_cells $slice]] [dict get $slice_area $slice] $left [expr {$left + $region_width}] \
        [expr {$top - $region_height}] $top]
}

# clock gates of the slices
# the gates whose registers lie mostly in the slices stand in a 4 um square where the channels between the slices
# cross; the register file's entry gates stood west of the slices, and the upper nets of their trees, which keep
# to M6 and M7 at twice the spacing, ran across the west slices on M6 and overflowed there
set slice_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set inside 0
    set registers 0
    foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$pin getInst] ne $inst} {
            incr registers
            if {[dict exists $slice_of [[$pin getInst] getName]]} {
                incr inside
            }
        }
    }
    if {$registers > 0 && 2 * $inside > $registers} {
        lappend slice_gates $inst
    }
}
set gate_x [expr {$block_centre - 2.0}]
set gate_y [expr {$block_top - $region_height - $channel / 2 - 2.0}]
set region [odb::dbRegion_create $block slice_gates]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}] \
    [expr {round(($gate_x + 4.0) * $dbu)}] [expr {round(($gate_y + 4.0) * $dbu)}]
set group [odb::dbGroup_create $region slice_gates]
foreach inst $slice_gates {
    $group addInst $inst
}
puts [format "region: %d clock gates of the slices in x %.1f to %.1f, y %.1f to %.1f" \
    [llength $slice_gates] $gate_x [expr {$gate_x + 4.0}] $gate_y [expr {$gate_y + 4.0}]]

# channels between the slices
# they carry the slices' shared selects, the gated clocks from the square and nets that pass from west to east;
# a level can cap the cell density there, so that the placer leaves tracks for them
if {$::level::channel_density > 0} {
    set channel_left [expr {$block_centre - $channel / 2}]
    set channel_bottom [expr {$block_top - $region_height - $channel}]
    set slices_left [expr {$block_centre - $region_width - $channel / 2}]
    set slices_bottom [expr {$block_top - 2 * $region_height - $channel}]
    create_blockage -region [list $channel_left $slices_bottom [expr {$channel_left + $channel}] $block_top] \
        -max_density $::level::channel_density
    create_blockage -region [list $slices_left $channel_bottom [expr {$slices_left + 2 * $region_width + $channel}] \
        [expr {$channel_bottom + $channel}]] -max_density $::level::channel_density
    puts [format "region: cells at most %s%% of the channels between the slices" $::level::channel_density]
}

# taps
# row pieces under 14 um beside a macro would get no tap, so they are dropped with the pin channels
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 14

# free-row density before placement
# the cells that join no group of a region, taps included, over the rows outside the regions; spares, repair
# buffers and decap come later, so the level's limit leaves room for them
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set free_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    foreach region $region_boxes {
        lassign $region x1 y1 x2 y2
        set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
        set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area - double($dx) * $dy}]
        }
    }
    set free_rows [expr {$free_rows + $area / $dbu / $dbu}]
}
set free_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] ne "NULL"} {
        continue
    }
    set free_cells [expr {$free_cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set free_density [expr {100 * $free_cells / $free_rows}]
puts [format "density: cells and taps outside the regions %.1f um2 in %.1f um2 of free rows, %.1f%% (limit %s%% after placement)" \
    $free_cells $free_rows $free_density $::level::check_free_density]

# ports
source [file dirname [info script]]/pins.tcl

# power grid
source [file dirname [info script]]/power_grid.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
