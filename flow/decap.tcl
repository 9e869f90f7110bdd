source [file dirname [info script]]/units.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_origin [$core yMin]
set row_height [[$db findMaster INVx2_ASAP7_75t_R] getHeight]
set site [expr {round(0.054 * $dbu)}]

# cells by row
set occupants {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $row_origin) / $row_height)}]
    set last [expr {([$box yMax] - $row_origin + $row_height - 1) / $row_height - 1}]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend occupants $row [list [$box xMin] [$box xMax] $inst]
    }
}

# zones
# each clock buffer's own row and the level's number of rows above and below it, within the level's reach to either
# side, and the 10 um tiles where the lanes' registers are the majority
set reach [expr {round($::level::decap_reach * $dbu)}]
set zone_rows {}
for {set offset -$::level::decap_rows} {$offset <= $::level::decap_rows} {incr offset} {
    lappend zone_rows $offset
}
set clock_zones {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master] || [$inst findITerm Y] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $row_origin) / $row_height}]
    foreach zone_row [lmap offset $zone_rows {expr {$row + $offset}}] {
        dict lappend clock_zones $zone_row [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] [$inst getName]]
    }
}

# local charge
# with a charge ratio, each clock buffer's zone takes decap of that many times the capacitance that its output
# net switches at each edge, pins and global-route wires at the slow corner, and the lane tiles take none; each
# gate pair of a DECAPxN cell is counted at the input capacitance of an INVx1, whose devices are the same
set ratio $::level::decap_charge_ratio
set needed {}
set placed_ff 0.0
if {$ratio ne ""} {
    set scene [sta::find_scene slow]
    set pair_ff [sta::capacitance_sta_ui [[[sta::find_liberty_cell INVx1_ASAP7_75t_R] find_liberty_port A] capacitance $scene max]]
    set clock_ff 0.0
    foreach zone [dict values $clock_zones] {
        foreach span $zone {
            set name [lindex $span 2]
            if {![dict exists $needed $name]} {
                set net [get_nets -of_objects [get_pins $name/Y]]
                set load [sta::capacitance_sta_ui [$net capacitance $scene max]]
                dict set needed $name [expr {$ratio * $load}]
                set clock_ff [expr {$clock_ff + $load}]
            }
        }
    }
    puts [format "decap: %d clock buffers switch %.1f fF, so the budget at %s times is %.1f fF at %.3f fF a gate pair" \
        [dict size $needed] $clock_ff $ratio [expr {$ratio * $clock_ff}] $pair_ff]
}
set bin [expr {round(2.0 * $dbu)}]
set registers [register_bins [register_places $block] $bin]
set tile [expr {round(10.0 * $dbu)}]
set lane_tiles {}
if {$ratio eq ""} {
    for {set x [expr {[$core xMin] + $tile / 2}]} {$x < [$core xMax]} {incr x $tile} {
        for {set y [expr {[$core yMin] + $tile / 2}]} {$y < [$core yMax]} {incr y $tile} {
            if {[majority_unit $registers $bin $x $y [expr {$tile / 2}]] eq "lanes"} {
                dict set lane_tiles [expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}] 1
            }
        }
    }
}

# decap
# one cell in each free gap of a zone, the widest that leaves a site at each end for later buffers, with the
# threshold voltage of its west neighbour so that the implant runs on; locked, because the decap cells have the
# fillers' class and a filler removal would take them too
# a level that fills its gaps puts abutting cells into a gap, down to DECAPx1, for as long as a buffer whose zone
# holds the gap still lacks charge, and gives each cell to the buffer that lacks the most
set sizes [expr {$::level::decap_gap_fill ? {10 6 4 2 1} : {10 6 4 2}}]
set widths {}
foreach size $sizes {
    dict set widths $size [[$db findMaster DECAPx${size}_ASAP7_75t_R] getWidth]
}
set inserted [open $::env(NMA_BUILD)/reports/decap_inserted.txt w]
set count 0
set area 0.0
set zone_counts {}

# zone and owner of a gap from x0 to x1 in a row, as a list, or an empty zone
proc gap_owner {index x0 x1 middle} {
    upvar clock_zones clock_zones needed needed ratio ratio lane_tiles lane_tiles core core tile tile box box
    set zone ""
    set owner ""
    set most 0.0
    if {[dict exists $clock_zones $index]} {
        foreach span [dict get $clock_zones $index] {
            lassign $span span_x0 span_x1 buffer
            if {$x0 < $span_x1 && $x1 > $span_x0} {
                if {$ratio eq ""} {
                    set zone clock
                    set owner $buffer
                } elseif {$::level::decap_gap_fill} {
                    if {[dict get $needed $buffer] > $most} {
                        set zone clock
                        set owner $buffer
                        set most [dict get $needed $buffer]
                    }
                } elseif {[dict get $needed $buffer] > 0} {
                    set zone clock
                    set owner $buffer
                }
            }
        }
    }
    if {$zone eq "" && [dict exists $lane_tiles [expr {($middle - [$core xMin]) / $tile}],[expr {([$box yMin] - [$core yMin]) / $tile}]]} {
        set zone lanes
    }
    return [list $zone $owner]
}

foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $row_origin) / $row_height}]
    set pieces {}
    if {[dict exists $occupants $index]} {
        foreach piece [dict get $occupants $index] {
            if {[lindex $piece 1] > [$box xMin] && [lindex $piece 0] < [$box xMax]} {
                lappend pieces $piece
            }
        }
    }
    set pieces [lsort -integer -index 0 $pieces]
    set edge [$box xMin]
    set west ""
    foreach piece [concat $pieces [list [list [$box xMax] [$box xMax] ""]]] {
        lassign $piece start end inst
        set gap [expr {$start - $edge}]
        if {$gap > 0} {
            set vt R
            if {$west ne "" && [regexp {_ASAP7_75t_(R|L|SL)$} [[$west getMaster] getName] -> west_vt]} {
                set vt $west_vt
            }
            set gap_start [expr {$edge + $site}]
            set gap_end [expr {$start - $site}]
            if {!$::level::decap_gap_fill} {
                set gap_start $edge
                set gap_end $start
            }
            while 1 {
                lassign [gap_owner $index $edge $start [expr {($edge + $start) / 2}]] zone owner
                if {$zone eq ""} {
                    break
                }
                set placed 0
                set choices $sizes
                if {$::level::decap_gap_fill && $zone eq "clock" && $ratio ne ""} {
                    # the smallest cell that covers what the buffer still lacks, ahead of the wider ones
                    set lacking [dict get $needed $owner]
                    set covering [lsearch -all -inline -integer -not -exact [lmap size $sizes {
                        expr {$size * $pair_ff >= $lacking ? $size : 0}}] 0]
                    if {[llength $covering] > 0} {
                        set smallest [lindex $covering end]
                        set choices [concat $smallest [lsearch -all -inline -not -exact $sizes $smallest]]
                    }
                }
                foreach size $choices {
                    set width [dict get $widths $size]
                    if {$::level::decap_gap_fill} {
                        if {$gap_start + $width > $gap_end} {
                            continue
                        }
                        set x $gap_start
                    } else {
                        if {$width + 2 * $site > $gap} {
                            continue
                        }
                        set x [expr {$edge + $site * (($gap - $width) / 2 / $site)}]
                    }
                    set master [$db findMaster DECAPx${size}_ASAP7_75t_$vt]
                    set cell [odb::dbInst_create $block $master decap_$count]
                    $cell setOrient [$row getOrient]
                    $cell setLocation $x [$box yMin]
                    $cell setPlacementStatus LOCKED
                    puts $inserted "decap_$count [$master getName] $zone $x [$box yMin]"
                    if {$ratio ne ""} {
                        dict set needed $owner [expr {[dict get $needed $owner] - $size * $pair_ff}]
                        set placed_ff [expr {$placed_ff + $size * $pair_ff}]
                    }
                    incr count
                    dict incr zone_counts $zone
                    set area [expr {$area + double($width) * $row_height / $dbu / $dbu}]
                    set gap_start [expr {$x + $width}]
                    set placed 1
                    break
                }
                if {!$placed || !$::level::decap_gap_fill} {
                    break
                }
            }
        }
        set edge [expr {max($edge, $end)}]
        if {$inst ne ""} {
            set west $inst
        }
    }
}
close $inserted
global_connect
if {$ratio ne ""} {
    set met 0
    dict for {name left} $needed {
        if {$left <= 0} {
            incr met
        }
    }
    puts [format "decap: %.1f fF placed, and %d of %d clock buffers have their share beside them" $placed_ff $met \
        [dict size $needed]]
}
puts [format "decap: %d cells, %.1f um2, %s" $count $area [join [lmap {zone number} $zone_counts {string cat "$number by the $zone"}] ", "]]
