# usage: tclsh tools/proof/verdict.tcl LABEL EXPECTED JOB_DIR
package require json
lassign $argv label expected job

set channel [open $job/status]
set status [string trim [read $channel]]
close $channel

set report {}
if {[file exists $job/report.json]} {
    set channel [open $job/report.json]
    set report [json::json2dict [read $channel]]
    close $channel
}

# only exit 0 is a proof, and a difference counts once the report holds its witness
set outcome undecided
set difference {}
if {$status eq "0"} {
    set outcome equivalent
} elseif {$status eq "1" && [dict exists $report comparison differences]} {
    set difference [lindex [dict get $report comparison differences] 0]
    if {[dict exists $difference witness]} {
        set outcome differs
    }
}

if {$outcome eq "undecided"} {
    puts "$label: no verdict, the equivalence tool ended with exit $status ($job/run.log)"
    if {[file exists $job/run.log]} {
        puts [exec tail -5 $job/run.log]
    }
    exit 1
}

puts "$label: $outcome"

# counterexample, with the bits of each bus joined into one hex word
if {$outcome eq "differs"} {
    puts "  [dict get $difference golden] in frame [dict get $difference frames], waves in $job/difference.vcd"
    set words {}
    set bits {}
    dict for {name value} [dict get $difference witness] {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
            dict lappend words $bus [list $index $value]
        } elseif {$name ne {$race}} {
            lappend bits "$name=$value"
        }
    }
    puts "  [join [lsort $bits] { }]"
    foreach bus [lsort [dict keys $words]] {
        set word 0
        foreach pair [dict get $words $bus] {
            lassign $pair index value
            set word [expr {$word | ($value << $index)}]
        }
        puts [format "  %s=%d'h%x" $bus [llength [dict get $words $bus]] $word]
    }
}

if {[dict exists $report resources]} {
    set resources [dict get $report resources]
    puts [format "  %.1f s, %d MB, %d threads, in %s" [dict get $resources wall_s] [dict get $resources peak_rss_mb] [dict get $resources hardware_threads] $job]
}

if {$outcome ne $expected} {
    puts "$label: fails, because the verdict should be $expected"
    exit 1
}
