source [file dirname [info script]]/units.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# cluster cells, west to east in two rows
# the kit has no multiplexer, so the AO22 and an inverter stand in for one
set cluster_rows {
    {flop_0 SDFHx1 flop_1 SDFHx1 tie_flops TIELOx1 tie_gates TIELOx1 inv_0 INVx2 inv_1 INVx2}
    {buf BUFx4 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 ao22 AO22x1}
}
set row_height [[$db findMaster INVx2_ASAP7_75t_R] getHeight]
set site [expr {round(0.054 * $dbu)}]
set cluster_width 0
foreach row $cluster_rows {
    set width 0
    foreach {role cell} $row {
        incr width [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}

# grid
# staggered rows of sites, so that the worst distance to a site is one pitch in x plus y; the denser pitch
# covers the units where a fix is most likely
set dense_pitch [expr {round($::level::spare_dense_pitch * $dbu)}]
set base_pitch [expr {round($::level::spare_base_pitch * $dbu)}]
set window [expr {round($::level::spare_window * $dbu)}]

# rows by their lower edge
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# keep-outs: macros with their 2 um halo, placement blockages, fixed cells such as taps, and the clock gate square
# each is filed under the rows that it crosses
set halo [expr {round(2.0 * $dbu)}]
set row_origin [$core yMin]
set keep_outs {}
proc keep_out {box} {
    global keep_outs row_origin row_height
    lassign $box x0 y0 x1 y1
    set first [expr {int(floor(($y0 - $row_origin) / double($row_height)))}]
    set last [expr {int(ceil(($y1 - $row_origin) / double($row_height))) - 1}]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend keep_outs $row $box
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set operand_regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[string match operands_* [$region getName]]} {
            lappend operand_regions [list [$region getName] $corners]
        } else {
            keep_out $corners
        }
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1}]
}

# a legal place for a cluster with its lower row at y, or the reason there is none
# a cluster lies wholly inside a register file slice's region, and then joins its group, or wholly outside
proc cluster_place {x y} {
    global rows row_height row_origin cluster_width keep_outs operand_regions site
    set clearance [expr {4 * $site}]
    set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]]
    set wide [list [expr {$x - $clearance}] $y [expr {$x + $cluster_width + $clearance}] [expr {$y + 2 * $row_height}]]
    set orients {}
    foreach row_y [list $y [expr {$y + $row_height}]] {
        set found ""
        if {[dict exists $rows $row_y]} {
            foreach piece [dict get $rows $row_y] {
                lassign $piece x0 x1 orient
                if {$x0 <= $x - $clearance && $x + $cluster_width + $clearance <= $x1} {
                    set found $orient
                }
            }
        }
        if {$found eq ""} {
            return {}
        }
        lappend orients $found
    }
    set row [expr {($y - $row_origin) / $row_height}]
    foreach index [list $row [expr {$row + 1}]] {
        if {[dict exists $keep_outs $index]} {
            foreach keep_out [dict get $keep_outs $index] {
                if {[overlaps $wide $keep_out]} {
                    return {}
                }
            }
        }
    }
    set group ""
    foreach region $operand_regions {
        lassign $region name corners
        if {[inside $box $corners]} {
            set group $name
        } elseif {[overlaps $box $corners]} {
            return {}
        }
    }
    return [dict create box $box orients $orients group $group]
}

# search outward from a point for the nearest legal place, up to 8 um in x and y
set offsets {}
for {set dx -150} {$dx <= 150} {incr dx 4} {
    for {set dy -30} {$dy <= 30} {incr dy} {
        lappend offsets [list [expr {abs($dx * $site) + abs($dy * $row_height)}] $dx $dy]
    }
}
set offsets [lsort -integer -index 0 $offsets]

proc nearest_place {x y} {
    global offsets site row_height row_origin cluster_width
    set base_x [expr {$site * round(($x - $cluster_width / 2.0) / $site)}]
    set base_y [expr {$row_origin + $row_height * round(($y - $row_height - $row_origin) / double($row_height))}]
    foreach offset $offsets {
        lassign $offset distance dx dy
        set place [cluster_place [expr {$base_x + $dx * $site}] [expr {$base_y + $dy * $row_height}]]
        if {$place ne {}} {
            return $place
        }
    }
    return {}
}

# sites of the two grids, each unit window deciding which grid serves it
set bin [expr {round(2.0 * $dbu)}]
set registers [register_bins [register_places $block] $bin]
set clusters {}
set dropped 0
foreach {pitch kind} [list $dense_pitch dense $base_pitch base] {
    set columns [expr {int(([$core dx]) / $pitch)}]
    set lines [expr {int(([$core dy]) / $pitch)}]
    set x0 [expr {[$core xMin] + ([$core dx] - $columns * $pitch) / 2}]
    set y0 [expr {[$core yMin] + ([$core dy] - $lines * $pitch) / 2}]
    for {set j 0} {$j <= $lines} {incr j} {
        for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
            set x [expr {$x0 + $i * $pitch}]
            set y [expr {$y0 + $j * $pitch}]
            set unit [majority_unit $registers $bin $x $y $window]
            if {($unit in $::level::spare_dense_units) != ($kind eq "dense")} {
                continue
            }
            set place [nearest_place $x $y]
            if {$place eq {}} {
                incr dropped
                continue
            }
            dict set place unit $unit
            dict set place source $kind
            lappend clusters $place
            keep_out [dict get $place box]
        }
    }
}
puts "spares: [llength $clusters] clusters on the grids, $dropped grid sites with no legal place near them"

# cover
# the cells are counted in 1 um bins; a bin still further than the target from every cluster's outline gets a
# cluster at the nearest legal place, so that the worst cell stays within 15 um of a spare gate once legalized
set cover_target [expr {round($::level::spare_cover * $dbu)}]
set cell_bin [expr {round(1.0 * $dbu)}]
# global placement leaves some cells over the macros, which legalization moves out, so those are not counted
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set occupied {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over_macro 0
    foreach macro $macro_boxes {
        if {[inside [list $x $y $x $y] $macro]} {
            set over_macro 1
        }
    }
    if {!$over_macro} {
        dict set occupied [expr {$x / $cell_bin}],[expr {$y / $cell_bin}] 1
    }
}
proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}
set bin_centres {}
set distance {}
foreach key [dict keys $occupied] {
    lassign [split $key ,] i j
    set x [expr {$i * $cell_bin + $cell_bin / 2}]
    set y [expr {$j * $cell_bin + $cell_bin / 2}]
    set best 1000000000
    foreach cluster $clusters {
        set best [expr {min($best, [box_distance $x $y [dict get $cluster box]])}]
    }
    lappend bin_centres [list $x $y]
    lappend distance $best
}
set added 0
set unreached 0
while {$added + $unreached < 400} {
    set worst [tcl::mathfunc::max {*}$distance]
    if {$worst <= $cover_target} {
        break
    }
    set worst_index [lsearch -exact $distance $worst]
    lassign [lindex $bin_centres $worst_index] x y
    set place [nearest_place $x $y]
    if {$place eq {} || [box_distance $x $y [dict get $place box]] > $cover_target} {
        lset distance $worst_index 0
        if {$unreached < 5} {
            puts [format "spares: no place for the bin at (%.1f, %.1f), %.1f um from a cluster" [expr {$x / double($dbu)}] \
                [expr {$y / double($dbu)}] [expr {$worst / double($dbu)}]]
        }
        incr unreached
        continue
    }
    lassign [dict get $place box] x0 y0 x1 y1
    dict set place unit [majority_unit $registers $bin [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $window]
    dict set place source cover
    lappend clusters $place
    keep_out [dict get $place box]
    incr added
    set index 0
    foreach centre $bin_centres d $distance {
        lassign $centre x y
        lset distance $index [expr {min($d, [box_distance $x $y [dict get $place box]])}]
        incr index
    }
}
puts "spares: $added clusters added to bring every cell within [expr {$cover_target / double($dbu)}] um of one, $unreached bins with no legal place near enough"

# clocks of the spare flops
# a cluster where the ring node's registers are the majority within 6 um takes the ring clock, the others the
# core clock, and both are free-running; a ring register still over 16 um from a ring cluster gets one of its own
set core_clock [[$block findBTerm clk] getNet]
set ring_clock [[$block findBTerm ring_clk] getNet]
set domain_places {}
set ring_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set domain [expr {[[$inst findITerm CLK] getNet] eq $ring_clock ? "ring" : "core"}]
    lappend domain_places [list $x $y $domain]
    if {$domain eq "ring"} {
        lappend ring_registers [list $x $y]
    }
}
set domains [register_bins $domain_places $bin]
set ring_window [expr {round(6.0 * $dbu)}]
set ring_target [expr {round(16.0 * $dbu)}]
set index 0
foreach cluster $clusters {
    lassign [dict get $cluster box] x0 y0 x1 y1
    set domain [majority_unit $domains $bin [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $ring_window]
    lset clusters $index [dict replace $cluster clock [expr {$domain eq "ring" ? "ring" : "core"}]]
    incr index
}
set ring_added 0
foreach register $ring_registers {
    lassign $register x y
    set best 1000000000
    foreach cluster $clusters {
        if {[dict get $cluster clock] eq "ring"} {
            set best [expr {min($best, [box_distance $x $y [dict get $cluster box]])}]
        }
    }
    if {$best <= $ring_target} {
        continue
    }
    set place [nearest_place $x $y]
    if {$place eq {}} {
        continue
    }
    dict set place unit ring
    dict set place source ring
    dict set place clock ring
    lappend clusters $place
    keep_out [dict get $place box]
    incr ring_added
}
puts "spares: $ring_added clusters added for the ring node's registers"

# cells
# gates and tie cells are dont_touch, so that no repair removes or resizes them; flops are not, since the tree
# builder stops at a dont_touch sink
set report [open $::env(NMA_BUILD)/reports/spares_created.txt w]
set index 0
set area 0.0
foreach cluster $clusters {
    set unit [dict get $cluster unit]
    set gate_vt [expr {$unit in $::level::spare_slvt_units ? "SL" : "R"}]
    set clock [expr {[dict get $cluster clock] eq "ring" ? $ring_clock : $core_clock}]
    lassign [dict get $cluster box] x y
    set prefix spare_$index
    set low_flops [odb::dbNet_create $block ${prefix}_low_flops]
    set low_gates [odb::dbNet_create $block ${prefix}_low_gates]
    set group [expr {[dict get $cluster group] eq "" ? "NULL" : [$block findGroup [dict get $cluster group]]}]
    foreach row $cluster_rows orient [dict get $cluster orients] row_y [list $y [expr {$y + $row_height}]] {
        set cell_x $x
        foreach {role cell} $row {
            set vt [expr {[string match SDFH* $cell] ? "R" : $gate_vt}]
            set master [$db findMaster ${cell}_ASAP7_75t_$vt]
            if {$master eq "NULL"} {
                error "spares: no cell ${cell}_ASAP7_75t_$vt"
            }
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            foreach pin [$inst getITerms] {
                if {[$pin getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set pin_name [[$pin getMTerm] getName]
                if {[string match SDFH* $cell]} {
                    if {$pin_name eq "CLK"} {
                        $pin connect $clock
                    } elseif {$pin_name in {D SE SI}} {
                        $pin connect $low_flops
                    }
                } elseif {$role eq "tie_flops"} {
                    $pin connect $low_flops
                } elseif {$role eq "tie_gates"} {
                    $pin connect $low_gates
                } elseif {[$pin isInputSignal]} {
                    $pin connect $low_gates
                }
            }
            if {![string match SDFH* $cell]} {
                $inst setDoNotTouch 1
            }
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            puts $report [format "%s %s %s %s %d %d %s" [$inst getName] [$master getName] [dict get $cluster source] \
                $unit $cell_x $row_y [expr {[string match SDFH* $cell] ? [$clock getName] : "-"}]]
            incr cell_x [$master getWidth]
        }
    }
    foreach net [list $low_flops $low_gates] {
        $net setDoNotTouch 1
    }
    incr index
}
close $report
puts [format "spares: %d clusters, %.1f um2" [llength $clusters] $area]
