set build [expr {[info exists ::env(NMA_BUILD)] ? $::env(NMA_BUILD) : "build/nma"}]
set database [expr {[info exists ::env(NMA_CHECK_DB)] ? $::env(NMA_CHECK_DB) : "$build/2_place.odb"}]
set limit 60.0
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# instance path of the register file, from the module instantiations in the RTL
set children {}
set rtl [expr {[info exists ::env(NMA_RTL)] ? $::env(NMA_RTL) : "[file dirname [info script]]/../rtl"}]
foreach file [glob $rtl/*.v] {
    set channel [open $file]
    set text [regsub -all {//[^\n]*} [read $channel] {}]
    close $channel
    set parent [file rootname [file tail $file]]
    foreach {match module instance} [regexp -all -inline {\m(nma_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(} $text] {
        dict lappend children $parent [list $module $instance]
    }
}
proc paths_to {target module prefix} {
    global children
    set found {}
    if {$module eq $target} {
        return [list $prefix]
    }
    if {[dict exists $children $module]} {
        foreach child [dict get $children $module] {
            lassign $child child_module instance
            lappend found {*}[paths_to $target $child_module [concat $prefix [list $instance]]]
        }
    }
    return $found
}
# generate blocks may add a level between instances in the flat names
foreach {module variable} {nma_rf rf_pattern nma_opsel operand_pattern} {
    set paths [paths_to $module nma {}]
    if {[llength $paths] != 1} {
        puts "rf_distance: the RTL instantiates $module [llength $paths] times: $paths"
        exit 1
    }
    set $variable "[join [lindex $paths 0] .*].*"
}

set storage {}
foreach inst [$block getInsts] {
    # storage flops are the entries' data bits; tags and state flops feed no operand register
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [string match $rf_pattern [$inst getName]]
        && [regexp {\.entry\\?\[\d+\\?\]\.data\\?\[} [$inst getName]]} {
        lappend storage $inst
    }
}
if {[llength $storage] == 0} {
    puts "rf_distance: no register file flops match $rf_pattern"
    exit 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# fan-out cone of each storage flop, through logic, to the data pins of the operand registers
set worst {}
set pairs 0
foreach flop $storage {
    lassign [centre $flop] x y
    set nets {}
    foreach pin [$flop getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
    set seen {}
    set ends {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                # the operand registers are the operand and sibling windows that the lanes read
                if {[[$pin getMTerm] getName] eq "D" && [string match $operand_pattern [$inst getName]]
                    && [regexp {\.(operand|sibling)_q\\?\[} [$inst getName]]} {
                    dict set ends $inst 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    foreach end [dict keys $ends] {
        lassign [centre $end] end_x end_y
        set distance [expr {(abs($end_x - $x) + abs($end_y - $y)) / $dbu}]
        lappend worst [list $distance [$flop getName] [$end getName]]
        incr pairs
    }
}
if {$pairs == 0} {
    puts "rf_distance: no register file flop feeds an operand register under $operand_pattern"
    exit 1
}

set worst [lsort -real -decreasing -index 0 $worst]
puts "rf_distance: [llength $storage] register file flops under $rf_pattern feed $pairs operand registers under $operand_pattern"
foreach entry [lrange $worst 0 9] {
    lassign $entry distance from to
    puts [format "  %6.1f um  %s -> %s" $distance $from $to]
}
set largest [lindex $worst 0 0]
if {$largest > $limit} {
    puts [format "rf_distance: FAIL, %.1f um is over the %.0f um bound" $largest $limit]
    exit 1
}
puts [format "rf_distance: PASS, the worst is %.1f um of %.0f" $largest $limit]
