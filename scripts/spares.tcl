set build [expr {[info exists ::env(NMA_BUILD)] ? $::env(NMA_BUILD) : "build/nma"}]
set database [expr {[info exists ::env(NMA_CHECK_DB)] ? $::env(NMA_CHECK_DB) : "$build/5_final.odb"}]
set created_list [expr {[info exists ::env(NMA_SPARES_CREATED)] ? $::env(NMA_SPARES_CREATED) : "$build/reports/spares_created.txt"}]
# an empty NMA_DECAP_INSERTED checks a database from before the decap stage
set decap_list [expr {[info exists ::env(NMA_DECAP_INSERTED)] ? $::env(NMA_DECAP_INSERTED) : "$build/reports/decap_inserted.txt"}]
set used_list [expr {[info exists ::env(NMA_SPARES_USED)] ? $::env(NMA_SPARES_USED) : "flow/spares_used.txt"}]
set flop_limit 20.0
set gate_limit 15.0

foreach file [list $database $created_list $used_list] {
    if {![file isfile $file]} {
        puts "spares: FAIL, $file not found"
        exit 1
    }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

proc read_rows {file} {
    set rows {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line ne ""} {
            lappend rows $line
        }
    }
    close $channel
    return $rows
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
    global dbu
    return [format %.1f [expr {$value / double($dbu)}]]
}

# spares as created, and those that a change has used
set created {}
foreach row [read_rows $created_list] {
    if {[llength $row] != 7} {
        puts "spares: FAIL, unreadable line in $created_list: $row"
        exit 1
    }
    lassign $row name master source unit x y clock
    dict set created $name [dict create master $master source $source unit $unit x $x y $y clock $clock]
}
if {[dict size $created] == 0} {
    puts "spares: FAIL, $created_list lists no spares"
    exit 1
}
set used {}
foreach row [read_rows $used_list] {
    if {[llength $row] != 1 || ![dict exists $created $row]} {
        puts "spares: FAIL, $used_list names no created spare: $row"
        exit 1
    }
    dict set used $row 1
}

# inventory
# every spare that no change has used stands where it was created, as the same cell
set free {}
dict for {name record} $created {
    if {[dict exists $used $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend failures "$name is missing"
        continue
    }
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] getName] ne [dict get $record master]} {
        lappend failures "$name is [[$inst getMaster] getName], created as [dict get $record master]"
    }
    if {$x != [dict get $record x] || $y != [dict get $record y]} {
        lappend failures "$name has moved from ([microns [dict get $record x]], [microns [dict get $record y]]) to ([microns $x], [microns $y])"
    }
    dict set free $name $inst
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $created [$inst getName]]} {
        lappend failures "[$inst getName] was not created as a spare"
    }
}

# clock root of a net, through the tree's buffers and inverters
proc clock_root {net} {
    global roots
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists roots([$net getName])]} {
            return $roots([$net getName])
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                set roots([$start getName]) [$term getName]
                return [$term getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set next ""
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} {
                set next [$pin getNet]
            }
        }
        if {$next eq ""} {
            return none
        }
        set net $next
    }
    return none
}

# ties and loads
# every input of a free spare but a flop's clock is driven by a tie cell, no output drives a load, and each flop's
# clock comes from clk or ring_clk
set flops {}
set gates {}
dict for {name inst} $free {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin_name [[$pin getMTerm] getName]
        set net [$pin getNet]
        if {[$pin isInputSignal]} {
            if {$pin_name eq "CLK"} {
                set root [expr {$net eq "NULL" ? "none" : [clock_root $net]}]
                if {$root ne [dict get $created $name clock]} {
                    lappend failures "$name/CLK is clocked from $root, created on [dict get $created $name clock]"
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend failures "$name/$pin_name is open"
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                lappend failures "$name/$pin_name is driven by [expr {$driver eq "NULL" ? "nothing" : [[$driver getInst] getName]}], not a tie cell"
            }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend failures "$name/$pin_name drives [$net getName]"
        }
    }
    if {[string match SDFH* $master]} {
        lappend flops [list {*}[centre $inst] [dict get $created $name clock] $name]
    } else {
        lappend gates [list {*}[centre $inst] $name]
    }
}

# distances
# from each register to the nearest free spare flop of its clock, and from each cell to the nearest free spare gate,
# as x plus y between cell centres; the spares are filed in 5 um bins and searched ring by ring
set bin [expr {round(5.0 * $dbu)}]
proc file_points {points} {
    global bin
    set bins {}
    foreach point $points {
        lassign $point x y
        dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] $point
    }
    return $bins
}
proc nearest {bins x y} {
    global bin
    set best 1e12
    set nearest ""
    set column [expr {$x / $bin}]
    set line [expr {$y / $bin}]
    for {set ring 0} {$ring < 60} {incr ring} {
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$line - $ring}]} {$j <= $line + $ring} {incr j} {
                if {max(abs($i - $column), abs($j - $line)) != $ring || ![dict exists $bins $i,$j]} {
                    continue
                }
                foreach point [dict get $bins $i,$j] {
                    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                    if {$distance < $best} {
                        set best $distance
                        set nearest [lindex $point end]
                    }
                }
            }
        }
        if {$best <= $ring * $bin} {
            break
        }
    }
    return [list $best $nearest]
}
set gate_bins [file_points $gates]
set flop_bins {}
foreach flop $flops {
    dict lappend flop_bins [lindex $flop 2] $flop
}
dict for {clock points} $flop_bins {
    dict set flop_bins $clock [file_points $points]
}
set worst_flop [list 0 "" ""]
set worst_gate [list 0 "" ""]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [string match spare_* $name] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    lassign [centre $inst] x y
    lassign [nearest $gate_bins $x $y] best nearest
    if {$best > [lindex $worst_gate 0]} {
        set worst_gate [list $best $name $nearest]
    }
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flop_bins $root]} {
        set worst_flop [list 1e12 $name ""]
        continue
    }
    lassign [nearest [dict get $flop_bins $root] $x $y] best nearest
    if {$best > [lindex $worst_flop 0]} {
        set worst_flop [list $best $name $nearest]
    }
}
foreach {what worst limit} [list register $worst_flop $flop_limit cell $worst_gate $gate_limit] {
    lassign $worst distance name nearest
    if {$name eq ""} {
        lappend failures "no $what was measured"
        continue
    }
    set where [centre [$block findInst $name]]
    set spare [expr {$nearest eq "" ? "none" : $nearest}]
    puts [format "spares: worst %s %s at (%s, %s) um, %s um from %s (at most %.0f)" $what $name \
        [microns [lindex $where 0]] [microns [lindex $where 1]] [expr {$nearest eq "" ? "inf" : [microns $distance]}] \
        $spare $limit]
    if {$nearest eq "" || $distance > $limit * $dbu} {
        lappend failures "$what $name is further than $limit um from every free spare of its kind"
    }
}

# inventory by kind, threshold voltage and region
set kinds {}
set area 0.0
dict for {name inst} $free {
    set master [$inst getMaster]
    regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> kind vt
    dict incr kinds "$kind $vt [dict get $created $name unit]"
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_* [$inst getName]] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "spares: %d of %d created spares free, %d used, %.1f um2 free, %.2f%% of the %.1f um2 of other cells" \
    [dict size $free] [dict size $created] [dict size $used] $area [expr {100.0 * $area / $logic_area}] $logic_area]
set by_kind {}
set by_region {}
dict for {key count} $kinds {
    lassign $key kind vt unit
    dict incr by_kind "$kind $vt" $count
    dict incr by_region $unit $count
}
foreach key [lsort [dict keys $by_kind]] {
    puts "spares: kind $key [dict get $by_kind $key]"
}
foreach key [lsort [dict keys $by_region]] {
    puts "spares: region $key [dict get $by_region $key]"
}

# decap
# once inserted, every decap cell stays where it was put, locked
if {$decap_list eq ""} {
    puts "spares: decap not counted, since $database comes before the decap stage"
} elseif {![file isfile $decap_list]} {
    lappend failures "$decap_list not found"
} else {
    set inserted {}
    foreach row [read_rows $decap_list] {
        if {[llength $row] != 5} {
            puts "spares: FAIL, unreadable line in $decap_list: $row"
            exit 1
        }
        lassign $row name master zone x y
        dict set inserted $name [list $master $zone $x $y]
    }
    set zones {}
    set found 0
    set decap_area 0.0
    foreach inst [$block getInsts] {
        if {[string match DECAP* [[$inst getMaster] getName]] && ![dict exists $inserted [$inst getName]]} {
            lappend failures "decap [$inst getName] was not inserted by the decap stage"
        }
    }
    dict for {name record} $inserted {
        lassign $record master zone x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend failures "decap $name is missing"
            continue
        }
        lassign [$inst getLocation] at_x at_y
        if {[[$inst getMaster] getName] ne $master || $at_x != $x || $at_y != $y} {
            lappend failures "decap $name has moved or changed"
        }
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            lappend failures "decap $name is [$inst getPlacementStatus], not LOCKED"
        }
        dict incr zones $zone
        incr found
        set decap_area [expr {$decap_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
    puts [format "spares: decap %d of %d inserted cells found, %.1f um2" $found [dict size $inserted] $decap_area]
    foreach zone [lsort [dict keys $zones]] {
        puts "spares: decap region $zone [dict get $zones $zone]"
    }
}

# utilization of the core, with and without the spares, the decap and the fillers
set areas {logic 0.0 spares 0.0 decap 0.0 fillers 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
        dict set areas spares [expr {[dict get $areas spares] + $area}]
    } elseif {[string match DECAP* [$master getName]]} {
        dict set areas decap [expr {[dict get $areas decap] + $area}]
    } elseif {[string match FILLER* [$master getName]]} {
        dict set areas fillers [expr {[dict get $areas fillers] + $area}]
    } else {
        dict set areas logic [expr {[dict get $areas logic] + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set sum 0.0
foreach {part label} {logic "cells, taps and macros" spares "with the spares" decap "with the decap" fillers "with the fillers"} {
    set sum [expr {$sum + [dict get $areas $part]}]
    puts [format "spares: utilization %.1f%% %s" [expr {100.0 * $sum / $core_area}] $label]
}

foreach failure [lrange $failures 0 19] {
    puts "spares: $failure"
}
if {[llength $failures] > 0} {
    puts "spares: FAIL, [llength $failures] problems"
    exit 1
}
puts "spares: PASS"
