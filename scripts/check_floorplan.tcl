set build [expr {[info exists ::env(NMA_BUILD)] ? $::env(NMA_BUILD) : "build/nma"}]
set database [expr {[info exists ::env(NMA_CHECK_DB)] ? $::env(NMA_CHECK_DB) : "$build/2_place.odb"}]
read_db $database
source $::env(NMA_SETTINGS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

# runs one rule; an error inside it counts as a failure, so a rule that cannot be read never passes
proc rule {name body} {
    global failures
    if {[catch {uplevel 1 $body} problems]} {
        set problems [list "could not be checked: $problems"]
    }
    if {[llength $problems] == 0} {
        puts "PASS $name"
    } else {
        puts "FAIL $name: [llength $problems] problems, first [join [lrange $problems 0 4] {; }]"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

lassign $::level::check_utilization utilization_min utilization_max
rule "utilization: cells, taps and macros take $utilization_min to $utilization_max% of the core" {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set share [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]
    puts [format "  utilization %.1f%%" $share]
    expr {$share >= $utilization_min && $share <= $utilization_max ? {} : [list [format "%.1f%%" $share]]}
}

# free rows: the rows outside the register file regions and the clock gate square; macros, their halos and the
# pin channels hold no rows
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc overlap_area {box x1 y1 x2 y2} {
    lassign $box bx1 by1 bx2 by2
    set dx [expr {min($x2, $bx2) - max($x1, $bx1)}]
    set dy [expr {min($y2, $by2) - max($y1, $by1)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
# the placed database is held to the level's placement limit; a routed one, with NMA_CHECK_STAGE=routed, to the
# level's routed limits for the cells alone and with the decap
set routed [expr {[info exists ::env(NMA_CHECK_STAGE)] && $::env(NMA_CHECK_STAGE) eq "routed"}]
if {$routed} {
    set density_limit $::level::check_free_density_routed
    set decap_limit $::level::check_free_density_decap
    set density_rule "density: cells, taps and spares take at most $density_limit% of the free rows when routed, and\
        $decap_limit% with the decap"
} else {
    set density_limit $::level::check_free_density
    set decap_limit ""
    set density_rule "density: cells, taps and spares take at most $density_limit% of the free rows"
}
rule $density_rule {
    set free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {double([$box dx]) * [$box dy]}]
        foreach region $region_boxes {
            set area [expr {$area - [overlap_area $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
        }
        set free [expr {$free + $area}]
    }
    set used 0.0
    set decap 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach region $region_boxes {
            lassign $region x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set inside 1
            }
        }
        if {$inside} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[string match DECAP* [$master getName]]} {
            set decap [expr {$decap + $area}]
        } else {
            set used [expr {$used + $area}]
        }
    }
    set share [expr {100 * $used / $free}]
    puts [format "  free rows %.1f um2, cells, taps and spares %.1f um2 (%.1f%%), with decap %.1f%%" [expr {$free / $dbu / $dbu}] \
        [expr {$used / $dbu / $dbu}] $share [expr {100 * ($used + $decap) / $free}]]
    set problems {}
    if {$share > $density_limit} {
        lappend problems [format "%.1f%%" $share]
    }
    set with_decap [expr {100 * ($used + $decap) / $free}]
    if {$decap_limit ne "" && $with_decap > $decap_limit} {
        lappend problems [format "%.1f%% with decap" $with_decap]
    }
    set problems
}

lassign $::level::check_aspect aspect_min aspect_max
rule "aspect: the core is $aspect_min to $aspect_max times as wide as it is tall" {
    set aspect [expr {double([$core dx]) / [$core dy]}]
    puts [format "  core %.3f x %.3f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
    expr {$aspect >= $aspect_min && $aspect <= $aspect_max ? {} : [list [format "aspect %.3f" $aspect]]}
}

rule "macros: nine, each R0 or MY and flush with the north core edge" {
    set problems {}
    if {[llength $macros] != 9} {
        lappend problems "[llength $macros] macros"
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MY}} {
            lappend problems "[$inst getName] is [$inst getOrient]"
        }
        if {[$core yMax] - [$box yMax] >= 0.048 * $dbu || [$box yMax] > [$core yMax]} {
            lappend problems [format "%s ends %.3f um below the core edge" [$inst getName] [um [expr {[$core yMax] - [$box yMax]}]]]
        }
    }
    set problems
}

# keep-outs: a 2 um halo round every macro, and the channel between the pin edges of a facing pair
set halo [expr {round(2.0 * $dbu)}]
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_outs [list "halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[$inst getOrient] ne "MY"} {
        continue
    }
    foreach other $macros {
        set other_box [$other getBBox]
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        if {[$other getOrient] eq "R0" && $gap > 0 && $gap <= 6.5 * $dbu} {
            lappend keep_outs [list "channel of [$inst getName]" [$box xMax] [expr {min([$box yMin], [$other_box yMin]) - $halo}] \
                [$other_box xMin] [$core yMax]]
        }
    }
}

rule "keep-outs: pin channels and macro halos hold no cells" {
    set problems {}
    foreach inst $cells {
        set box [$inst getBBox]
        foreach keep_out $keep_outs {
            lassign $keep_out name x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                lappend problems "[$inst getName] in the $name"
            }
        }
    }
    set problems
}

rule "macros: each pin edge faces a channel or open core, never another macro" {
    set problems {}
    foreach inst $macros {
        set box [$inst getBBox]
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            if {[$inst getOrient] eq "R0"} {
                set gap [expr {[$box xMin] - [$other_box xMax]}]
            } else {
                set gap [expr {[$other_box xMin] - [$box xMax]}]
            }
            if {$gap >= 0 && $gap < 5.9 * $dbu && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                lappend problems [format "%s faces %s at %.2f um" [$inst getName] [$other getName] [um $gap]]
            }
        }
    }
    set problems
}

rule "pins: req_ and rsp_ west, mrq_, rdd_ and wrd_ east, clocks, resets, ring_ and scan_ south in the west quarter" {
    set problems {}
    set quarter [expr {[$die xMax] / 4}]
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$port getName]
        set box [$port getBBox]
        if {[$box xMin] <= [$die xMin]} {
            set side west
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
        } elseif {[$box yMax] >= [$die yMax]} {
            set side north
        } else {
            set side inside
        }
        switch -glob $name {
            req_* - rsp_* { set wanted west }
            mrq_* - rdd_* - wrd_* { set wanted east }
            default { set wanted south }
        }
        if {$side ne $wanted} {
            lappend problems "$name on the $side side"
        } elseif {$wanted eq "south" && [$box xMax] > $quarter} {
            lappend problems [format "%s at x %.2f um" $name [um [$box xMin]]]
        }
    }
    set problems
}

rule "layers: ports on M7 or below, and the flow's signal and clock layers end at M7" {
    set problems {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
                    lappend problems "[$port getName] on $layer"
                }
            }
        }
    }
    set settings 0
    foreach script [glob [file dirname [info script]]/../flow/*.tcl] {
        set file [open $script]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^\s*set_routing_layers\s} $line]} {
                incr settings
                foreach {option range} [lrange $line 1 end] {
                    if {![regexp {^M\d-M7$} $range]} {
                        lappend problems "[file tail $script]: $option $range"
                    }
                }
            }
        }
        close $file
    }
    if {$settings == 0} {
        lappend problems "no set_routing_layers in the flow"
    }
    set problems
}

rule "rows: every row at least 14 um long, clear of the macro halos, with a tap" {
    set problems {}
    set taps {}
    foreach inst $cells {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} {
            dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < 14 * $dbu} {
            lappend problems [format "%s is %.2f um long" [$row getName] [um [$box dx]]]
        }
        foreach keep_out $keep_outs {
            lassign $keep_out name x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                lappend problems "[$row getName] under the $name"
            }
        }
        set tapped 0
        if {[dict exists $taps [$box yMin]]} {
            foreach x [dict get $taps [$box yMin]] {
                if {$x >= [$box xMin] && $x < [$box xMax]} {
                    set tapped 1
                }
            }
        }
        if {!$tapped} {
            lappend problems "[$row getName] has no tap"
        }
    }
    set problems
}

# scan chains
# the chain is traced from each scan_in port through buffers and inverters to scan flops and on from their QN
proc pass_through {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found $port
            }
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]] && [[$pin getMTerm] getName] eq "SI"} {
                lappend found $pin
            } elseif {[$pin isInputSignal] && [pass_through $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set clock_pin [$driver findITerm CLK]
        set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

rule "scan: 16 chains, each on one clock, the ring flops alone on one, none ending on a synchronizer's first stage" {
    set problems {}
    set scan_flops {}
    foreach inst $cells {
        # spare flops stand outside the chains until a change stitches them in
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            dict set scan_flops [$inst getName] [clock_port [$inst findITerm CLK]]
        }
    }
    set ring_total [llength [lsearch -all -exact [dict values $scan_flops] ring_clk]]
    set on_chains 0
    set ring_chains {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            lappend problems "no port scan_in\[$chain\]"
            continue
        }
        set net [$port getNet]
        set flops {}
        set end ""
        while {[llength $flops] <= [dict size $scan_flops]} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set end "a fork or an open after [llength $flops] flops ([llength $loads] scan loads)"
                break
            }
            set load [lindex $loads 0]
            if {[string match *dbBTerm* $load]} {
                set end [$load getName]
                break
            }
            set inst [$load getInst]
            lappend flops [$inst getName]
            set net [[$inst findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$chain\]"} {
            lappend problems "chain $chain ends at $end"
            continue
        }
        set clocks [lsort -unique [lmap flop $flops {dict get $scan_flops $flop}]]
        puts "  chain $chain: [llength $flops] flops on $clocks"
        incr on_chains [llength $flops]
        if {[llength $clocks] != 1} {
            lappend problems "chain $chain mixes $clocks"
        } elseif {$clocks eq "ring_clk"} {
            lappend ring_chains $chain
            if {[llength $flops] != $ring_total} {
                lappend problems "chain $chain holds [llength $flops] of the $ring_total ring flops"
            }
        } elseif {$clocks ne "clk"} {
            lappend problems "chain $chain is clocked from '$clocks'"
        }
        if {[string match *first_stage* [lindex $flops end]]} {
            lappend problems "chain $chain ends on [lindex $flops end]"
        }
    }
    if {[llength $ring_chains] != 1} {
        lappend problems "the ring flops are on chains {$ring_chains}"
    }
    if {$on_chains != [dict size $scan_flops]} {
        lappend problems "$on_chains of [dict size $scan_flops] scan flops are on chains"
    }
    set problems
}

if {$failures > 0} {
    puts "check_floorplan: $failures rules failed on $database"
    exit 1
}
puts "check_floorplan: every rule passed on $database"
