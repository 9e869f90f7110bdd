set build [expr {[info exists ::env(NMA_BUILD)] ? $::env(NMA_BUILD) : "build/nma"}]
set database [expr {[info exists ::env(NMA_CHECK_DB)] ? $::env(NMA_CHECK_DB) : "$build/3_cts.odb"}]
set sdc [expr {[info exists ::env(NMA_SDC)] ? $::env(NMA_SDC) : "constraints/func.sdc"}]
set insertion_limit 350.0
set skew_limit 80.0

# slow corner alone, with the tree propagated
read_db $database
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $sdc

# extracted wires once the design is routed, estimates before
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file rootname $database]_clock_report.spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# clock pins of the core's registers and macros
# late arrivals, derated as the constraints say; ring registers are counted apart
set arrivals {}
set ring_arrivals {}
set slews {}
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set names {rclk wclk}
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set names {CLK}
    } else {
        continue
    }
    foreach name $names {
        set pin [get_pins [$inst getName]/$name]
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        set arrival [get_property $pin arrival_max_rise]
        if {[llength $clocks] != 1 || $arrival eq "" || abs($arrival) > 1e6} {
            lappend unclocked "[$inst getName]/$name"
            continue
        }
        if {$clocks eq "ring_clk"} {
            lappend ring_arrivals [list $arrival [$inst getName]/$name]
        } else {
            lappend arrivals [list $arrival [$inst getName]/$name]
        }
        lappend slews [list [get_property $pin slew_max] [$inst getName]/$name]
    }
}
if {[llength $unclocked] > 0} {
    puts "clock_report: FAIL, [llength $unclocked] clock pins have no single clock or no arrival, such as [lindex $unclocked 0]"
    exit 1
}
if {[llength $arrivals] == 0} {
    puts "clock_report: FAIL, no clock pins of clk found in $database"
    exit 1
}

proc summary {name entries} {
    set sorted [lsort -real -index 0 $entries]
    set early [lindex $sorted 0]
    set late [lindex $sorted end]
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    set skew [expr {[lindex $late 0] - [lindex $early 0]}]
    puts [format "clock_report: %s, %d pins, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $name [llength $entries] [lindex $early 0] [lindex $late 0] $mean $skew]
    puts "clock_report:   earliest [lindex $early 1], latest [lindex $late 1]"
    return [list [lindex $late 0] $skew]
}

puts "clock_report: $database at the slow corner, late arrivals from the clock port"
lassign [summary clk $arrivals] insertion skew
if {[llength $ring_arrivals] > 0} {
    summary ring_clk $ring_arrivals
}
set worst_slew [lindex [lsort -real -index 0 $slews] end]
puts [format "clock_report: largest clock pin slew %.1f ps at %s" {*}$worst_slew]

set failures {}
if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %.1f ps is over %.0f ps" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps is over %.0f ps" $skew $skew_limit]
}
if {[llength $failures] > 0} {
    puts "clock_report: FAIL, [join $failures {, }]"
    exit 1
}
puts [format "clock_report: PASS, insertion %.1f of at most %.0f ps, skew %.1f of at most %.0f ps" \
    $insertion $insertion_limit $skew $skew_limit]
