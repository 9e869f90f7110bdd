set sdc $::env(NMA_SDC)
set output $::env(NMA_COMPARE_OUTPUT)
set spef $::env(NMA_HANDOFF_LAYOUT).spef
file delete -force $output

foreach file [list $::env(NMA_HANDOFF_LAYOUT).odb $spef $sdc] {
    if {![file isfile $file]} {
        puts "handoff_compare: $file not found"
        exit 1
    }
}

# libraries of one corner and the final layout
set_thread_count $::env(NMA_THREADS)
source flow/handoff_corner.tcl

# the kit has one set of extraction rules, so one SPEF serves both corners
read_spef $spef
read_sdc $sdc

# worst slack of every path through each port, the clock ports aside
proc slack_text {value} {
    if {[string is double -strict $value] && abs($value) < 1e9} {
        return [format %.2f $value]
    }
    return -
}

set lines {}
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
        set pin [sta::get_port_pin $port]
        if {[sta::is_clock_src $pin]} {
            continue
        }
        set setup [slack_text [get_property $pin slack_max]]
        set hold [slack_text [get_property $pin slack_min]]
        if {$setup eq "-" && $hold eq "-"} {
            continue
        }
        lappend lines [format "%s %s %s %s" [get_full_name $port] $direction $setup $hold]
    }
}
if {[llength $lines] == 0} {
    puts "handoff_compare: no port of $sdc has a timing path"
    exit 1
}

# the last line gives the count, so that a cut file shows
set file [open $output.new w]
puts $file "# $sdc at $process on [file tail $::env(NMA_HANDOFF_LAYOUT)].odb and .spef, slack in ps: port direction setup hold"
puts $file [join $lines \n]
puts $file "# [llength $lines] ports"
close $file
file rename -force $output.new $output
puts "handoff_compare: [llength $lines] ports of $sdc at $process written to $output"
