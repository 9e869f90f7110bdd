set design $::env(ECO_DB)
set spef $::env(ECO_SPEF)
set report $::env(ECO_REPORT)
set_thread_count $::env(NMA_THREADS)

read_db $design
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(NMA_SDC)
read_spef -corner slow $spef
read_spef -corner fast $spef

# the 32 counter flops: the worst path into each and the worst from its event register, setup at the slow
# corner, and hold at the fast one; slacks are in ps, the constraints' unit
set out [open $report w]
puts $out [format "%-26s %9s %9s %9s  %s" endpoint setup_ps event_ps hold_ps "setup startpoint"]
set worst_setup 1e9
set worst_hold 1e9
set count 0
foreach counter {corrected_count uncorrectable_count} {
    for {set bit 0} {$bit < 16} {incr bit} {
        set pin [get_pins "u_ring.${counter}\\\[$bit\\\]*/D"]
        if {[llength $pin] != 1} {
            error "endpoints: no single D pin for u_ring.${counter}\[$bit\]"
        }
        set setup_path [find_timing_paths -to $pin -path_delay max -corner slow]
        set hold_path [find_timing_paths -to $pin -path_delay min -corner fast]
        set event_flop [get_cells "u_dec.[string map {_count _event} $counter]*"]
        set event_path [find_timing_paths -from $event_flop -to $pin -path_delay max -corner slow]
        set setup [get_property $setup_path slack]
        set event [get_property $event_path slack]
        set hold [get_property $hold_path slack]
        set start [get_full_name [get_property $setup_path startpoint]]
        puts $out [format "%-26s %9.1f %9.1f %9.1f  %s" "${counter}\[$bit\]" $setup $event $hold $start]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
        incr count
    }
}

# the paths through each spare that a change used, where the list is given
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
    puts $out ""
    puts $out [format "%-26s %9s %9s  %s" "through spare" setup_ps hold_ps "setup endpoint"]
    set channel [open $::env(ECO_SPARES)]
    foreach name [split [string trim [read $channel]] \n] {
        if {[string match #* $name]} {
            continue
        }
        set pin [get_pins $name/Y]
        set setup_path [find_timing_paths -through $pin -path_delay max -corner slow]
        set hold_path [find_timing_paths -through $pin -path_delay min -corner fast]
        puts $out [format "%-26s %9.1f %9.1f  %s" $name [get_property $setup_path slack] [get_property $hold_path slack] \
            [get_full_name [get_property $setup_path endpoint]]]
    }
    close $channel
}
close $out
puts [format "endpoints: %d counter flops, worst setup %.1f ps at the slow corner, worst hold %.1f ps at the fast corner, in %s" \
    $count $worst_setup $worst_hold $report]
