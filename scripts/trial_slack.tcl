# setup slack of a trial's database at the slow corner at both periods of the core clock, on a fresh global route
# (or on the extracted wires of a routed database, with NMA_TRIAL_SPEF)
set database $::env(NMA_TRIAL_DB)
set_thread_count $::env(NMA_THREADS)
source $::env(NMA_SETTINGS)
read_db $database
source flow/corners.tcl
set ::clock_tree_built 1
set_routing_layers -signal M2-M7 -clock M6-M7
if {[info exists ::env(NMA_TRIAL_SPEF)] && $::env(NMA_TRIAL_SPEF) ne ""} {
    read_spef -corner slow $::env(NMA_TRIAL_SPEF)
    set wires "extracted wires"
} else {
    set_global_routing_layer_adjustment M2-M7 $::level::route_adjustment
    global_route -allow_congestion
    set wires "global routes"
}
foreach {grade sdc} {833 constraints/func_fast.sdc 941 constraints/func.sdc} {
    read_sdc $sdc
    if {$wires eq "global routes"} {
        estimate_parasitics -global_routing
    }
    puts [format "trial_slack: %s at %s ps on %s, WNS %.1f ps, TNS %.1f ps" [file tail $database] $grade $wires \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
