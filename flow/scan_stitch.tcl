set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 16
# the constraints shift the last chain on ring_clk
set ring_chain 15
set first_stage_pattern *first_stage*

# clock port behind a clock pin, through buffers, inverters and clock gates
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
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        set clock_pin [$driver findITerm CLK]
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

# removes a constant driver left without loads, and whatever fed only it
proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        set loads 0
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
            return
        }
        set next "NULL"
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                set next [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# scan flops by clock
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    switch $clock {
        clk      { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default  { error "scan: [$inst getName] is clocked from '$clock', not from clk or ring_clk" }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a chain leaves the south edge, runs north along the west half of its strip and back south along the east half
proc loop_order {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
    set half [expr {[llength $by_x] / 2}]
    set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $north $south] {lindex $entry 0}]
}

# along that loop, the next flop is the first of the next sixteen that shares a clock net with the flop before it,
# else the first of them; a shift from one clock gate's tree into another's meets the skew between the two, which
# needed a hold buffer at most such steps, while flops of one tree stand a few ps apart
set gate_window 16
proc gate_order {flops} {
    global gate_window
    set pending [lmap inst $flops {list $inst [[[$inst findITerm CLK] getNet] getName]}]
    set ordered {}
    set clock ""
    while {[llength $pending] > 0} {
        set pick 0
        set last [expr {min($gate_window, [llength $pending]) - 1}]
        for {set index 0} {$index <= $last} {incr index} {
            if {[lindex $pending $index 1] eq $clock} {
                set pick $index
                break
            }
        }
        lassign [lindex $pending $pick] inst clock
        lappend ordered $inst
        set pending [lreplace $pending $pick $pick]
    }
    return $ordered
}

# the flop that ends a chain must not be a synchronizer's first stage, so such an end trades places with the
# nearest flop before it that is not one
proc safe_end {flops} {
    global first_stage_pattern
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $first_stage_pattern [[lindex $flops $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: a chain holds only synchronizer first stages"
    }
    set end [lindex $flops $index]
    return [linsert [lreplace $flops $index $index] end $end]
}

# core chains as strips of equal count from west to east
set core_chains [expr {$chain_count - 1}]
set by_x [lmap entry [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[centre $inst]}]] {lindex $entry 0}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chains}]
    set next [expr {($chain + 1) * [llength $by_x] / $core_chains}]
    lappend chains [safe_end [gate_order [loop_order [lrange $by_x $first [expr {$next - 1}]]]]]
}
lappend chains [safe_end [loop_order $ring_flops]]

# stitch
set tie_net [$block findNet scan_tie]
set report [open $::env(NMA_BUILD)/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set crossings 0
    set clock_net ""
    foreach inst $flops {
        set flop_clock [[$inst findITerm CLK] getNet]
        if {$clock_net ne "" && $flop_clock ne $clock_net} {
            incr crossings
        }
        set clock_net $flop_clock
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $net
        }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set constant [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_unloaded $constant
    set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    puts $report "chain $chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    puts "scan: chain $chain on $clock, [llength $flops] flops, $crossings steps from one clock net to another"
}
close $report
remove_unloaded $tie_net
