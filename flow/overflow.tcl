# overflow in tracks, and the gcells that hold it, over the adjusted capacity, as the router's congestion report lists them
# the router writes the report only where it leaves overflow, so a report from an earlier run is removed first and a
# route that writes none has none
proc overflow_of {report} {
    set tracks 0
    set gcells 0
    if {![file exists $report]} {
        return [list 0 0]
    }
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {congestion:(\d+)} $line -> excess]} {
            incr tracks $excess
            incr gcells
        }
    }
    close $channel
    return [list $tracks $gcells]
}
