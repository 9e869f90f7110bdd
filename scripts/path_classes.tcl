set build [expr {[info exists ::env(NMA_BUILD)] ? $::env(NMA_BUILD) : "build/nma"}]
set database [expr {[info exists ::env(NMA_CHECK_DB)] ? $::env(NMA_CHECK_DB) : "$build/5_final.odb"}]
set spef [expr {[info exists ::env(NMA_CHECK_SPEF)] ? $::env(NMA_CHECK_SPEF) : ""}]
set sdc [expr {[info exists ::env(NMA_SDC)] ? $::env(NMA_SDC) : "constraints/func.sdc"}]
set stage [file rootname [file tail $database]]
set output $build/reports/path_classes_$stage.txt
file delete -force $output

foreach file [list $database $sdc {*}$spef] {
    if {![file isfile $file]} {
        puts "path_classes: $file not found"
        exit 1
    }
}

# slow corner, on extracted wires once routed and on estimates before
set_thread_count $::env(NMA_THREADS)
read_db $database
source flow/libraries.tcl
set ::clock_tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
read_sdc $sdc
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    read_spef $spef
} elseif {$routed} {
    puts "path_classes: $database is routed, so it needs its SPEF"
    exit 1
} else {
    estimate_parasitics -placement
}

# port delays count from the mean clock arrival at the registers, whose proc comes with the constraints
if {[info commands mean_clock_arrival] eq ""} {
    puts "path_classes: the constraints did not define mean_clock_arrival"
    exit 1
}
set mean [mean_clock_arrival clk]
set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]

# start groups
set start_group {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    switch -glob -- $name {
        rdd_* - mrq_* - wrd_* {set group east}
        req_* - rsp_* {set group west}
        rst_n - ring_rst_n {set group reset}
        scan_* {set group scan}
        ring_in_* {set group ring}
        clk - ring_clk {continue}
        default {set group misc}
    }
    dict lappend start_group $group $port
}

# register groups, by clock and unit
# the loop registers are the ones that scripts/loop_paths.tcl times, and the register file is read from its
# data bits alone, since its tags and state feed the allocation as well
set register_group {}
foreach cell [all_registers -cells -clock ring_clk] {
    dict set register_group [get_full_name $cell] ring
    dict lappend start_group ring $cell
}
set macros [get_cells -filter "ref_name =~ fakeregfile_*" *]
if {[llength $macros] != 9} {
    puts "path_classes: expected 9 macros, found [llength $macros]"
    exit 1
}
foreach cell $macros {
    dict set register_group [get_full_name $cell] macro
    dict lappend start_group memory $cell
}
foreach cell [all_registers -cells -clock clk] {
    set name [get_full_name $cell]
    if {[dict exists $register_group $name]} {
        continue
    }
    switch -glob -- $name {
        u_exec.u_opsel.operand_q* - u_exec.u_opsel.sibling_q* {set group loop}
        u_exec.u_rf.entry*.data* {set group file}
        u_dec.* - u_enc.* {set group codec}
        default {set group core}
    }
    dict set register_group $name $group
    dict lappend start_group [expr {$group eq "file" ? "memory" : $group}] $cell
}
if {"file" ni [dict values $register_group]} {
    puts "path_classes: no register file data bits under u_exec.u_rf"
    exit 1
}
set loop_count [expr {[dict exists $start_group loop] ? [llength [dict get $start_group loop]] : 0}]
if {$loop_count != 256} {
    puts "path_classes: expected 256 operand and sibling registers, found $loop_count"
    exit 1
}

# endpoint group, from its pin and the clock that captures it
proc end_group {pin clock} {
    global register_group
    if {![regexp {^(.*)/([^/]+)$} $pin -> cell name]} {
        switch -glob -- $pin {
            rdd_* - mrq_* - wrd_* {return east}
            req_* - rsp_* {return west}
            scan_* {return scan}
            ring_* {return ring}
            default {return misc}
        }
    }
    if {$name eq "SI"} {
        return scan
    }
    if {$clock eq "ring_clk"} {
        return ring
    }
    if {[dict exists $register_group $cell]} {
        switch -- [dict get $register_group $cell] {
            loop {return loop}
            macro {return memory}
        }
    }
    if {[string match u_dec.* $cell] || [string match u_enc.* $cell]} {
        return codec
    }
    if {[string match u_olt.* $cell] || [string match u_park.* $cell]} {
        return table
    }
    return core
}

# class of a path from its start and end groups
# a path that fits two classes goes to the first in this order, and an endpoint that paths of several classes
# reach is counted in each of them with the worst path of that class, so only the total counts it once
set classes {crossings scan {east inputs} {east outputs} {west inputs} {west outputs} loop {operand select} \
    {sram reads} {sram writes} {decoder and encoder} {open-line table} other}
proc path_class {start end} {
    if {$start eq "reset" || ($start eq "ring" && $end ni {ring scan}) || ($start ne "ring" && $end eq "ring")} {
        return crossings
    }
    if {$start eq "scan" || $end eq "scan"} {
        return scan
    }
    if {$start eq "east"} {
        return {east inputs}
    }
    if {$end eq "east"} {
        return {east outputs}
    }
    if {$start eq "west"} {
        return {west inputs}
    }
    if {$end eq "west"} {
        return {west outputs}
    }
    if {$start eq "loop" && $end eq "loop"} {
        return loop
    }
    # the p4 registers, the later stages, the register file and the decoder leg into the operand registers
    if {$end eq "loop" && $start ne "memory"} {
        return {operand select}
    }
    if {$start eq "memory"} {
        return {sram reads}
    }
    if {$end eq "memory"} {
        return {sram writes}
    }
    if {$start eq "codec" && $end eq "codec"} {
        return {decoder and encoder}
    }
    if {$end eq "table"} {
        return {open-line table}
    }
    return other
}

# worst path to every endpoint from each start group
# path ends do not outlive the next search, so only their figures are kept
set path_limit [expr {[sta::endpoint_count] + 1}]
proc worst_paths {args} {
    global path_limit
    set found {}
    foreach end [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 {*}$args] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [sta::time_sta_ui [$end slack]]
        if {[dict exists $found $pin] && [lindex [dict get $found $pin] 0] <= $slack} {
            continue
        }
        set clock [get_property $end endpoint_clock]
        set start [get_property $end startpoint]
        dict set found $pin [list $slack [get_full_name $start] \
            [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end data_required_time]] \
            [expr {$clock eq "" ? "" : [get_name $clock]}] $start [get_property $end endpoint]]
    }
    return $found
}

set worst {}
dict for {group starts} $start_group {
    dict for {pin figures} [worst_paths -from $starts] {
        set class [path_class $group [end_group $pin [lindex $figures 4]]]
        if {![dict exists $worst $class $pin] || [lindex [dict get $worst $class $pin] 0] > [lindex $figures 0]} {
            dict set worst $class $pin $figures
        }
    }
}
set all [worst_paths]

# every endpoint must fall in some class
set missing {}
foreach pin [dict keys $all] {
    set found 0
    foreach class $classes {
        if {[dict exists $worst $class $pin]} {
            set found 1
            break
        }
    }
    if {!$found} {
        lappend missing $pin
    }
}

# outside delay of a port path, from the report of that path
proc outside_delay {start end} {
    with_output_to_variable text [list report_checks -path_delay max -from $start -to $end -format full -digits 3]
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[v^]\s+)?(?:input|output) external delay} $text -> delay]} {
        return ""
    }
    return [expr {abs($delay)}]
}

# summary
set lines {}
lappend lines "path_classes: $database, [expr {$spef eq "" ? "estimated wires" : $spef}], $sdc, clk [format %.0f $period] ps,\
mean clock arrival [format %.1f $mean] ps"
lappend lines [format "%-20s %8s %10s %7s %9s %8s %8s %7s %7s  %s" class "wns ps" "tns ps" failing endpoints \
    arrival required outside inside "worst path"]
set empty {}
foreach class [concat $classes all] {
    set paths [expr {$class eq "all" ? $all : ([dict exists $worst $class] ? [dict get $worst $class] : {})}]
    if {[dict size $paths] == 0} {
        lappend empty $class
        lappend lines [format "%-20s %8s %10s %7d %9d" $class - - 0 0]
        continue
    }
    set tns 0.0
    set failing 0
    set worst_pin ""
    dict for {pin figures} $paths {
        set slack [lindex $figures 0]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
        if {$worst_pin eq "" || $slack < [lindex [dict get $paths $worst_pin] 0]} {
            set worst_pin $pin
        }
    }
    lassign [dict get $paths $worst_pin] slack start arrival required clock start_pin end_pin

    # inside time of a port path from the mean clock arrival, to the flop's input less the outside delay or to the output
    set outside -
    set inside -
    if {[string match {east *} $class] || [string match {west *} $class]} {
        set outside [outside_delay $start_pin $end_pin]
        if {$outside eq ""} {
            puts "path_classes: no outside delay on $start to $worst_pin"
            exit 1
        }
        set inside [format %.1f [expr {[string match *inputs $class] ? $arrival - $mean - $outside : $arrival - $mean}]]
        set outside [format %.0f $outside]
    }
    lappend lines [format "%-20s %8.1f %10.1f %7d %9d %8.1f %8.1f %7s %7s  %s -> %s" $class $slack $tns $failing \
        [dict size $paths] $arrival $required $outside $inside $start $worst_pin]
}

puts [join $lines \n]
if {[llength $missing] > 0} {
    puts "path_classes: [llength $missing] endpoints in no class, such as [lrange $missing 0 4]"
    exit 1
}
if {[llength $empty] > 0} {
    puts "path_classes: no endpoints in [join $empty {, }]"
    exit 1
}
set report [open $output w]
puts $report [join $lines \n]
close $report
