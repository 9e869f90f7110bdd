set build [expr {[info exists ::env(NMA_BUILD)] ? $::env(NMA_BUILD) : "build/nma"}]
set database [expr {[info exists ::env(NMA_CHECK_DB)] ? $::env(NMA_CHECK_DB) : "$build/5_final.odb"}]
set sdc [expr {[info exists ::env(NMA_SDC)] ? $::env(NMA_SDC) : "constraints/func.sdc"}]
set spare_vt $::env(NMA_TRIAL_VT)

# a one-gate metal fix tried on the worst setup path into the given endpoints at the slow corner: the nearest free spare NAND2 of the given
# threshold voltage is put into the path's middle net, both inputs on the old net, and the latest arrival at the old
# load pin is compared on placement estimates before and after, so that both sides share one wire model; the gate
# inverts, so the endpoint's slack after the change also follows the other edge
set_thread_count $::env(NMA_THREADS)
read_db $database
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# the data pins of a path, from the launching register or input port to the endpoint; the path lists its pins from
# the endpoint back to the clock port
proc data_pins {path_end} {
    set pins [lreverse [[$path_end path] pins]]
    set start 0
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {([llength $cell] == 0 && [get_full_name $pin] ni {clk ring_clk})
            || ([llength $cell] > 0 && [get_property $pin direction] eq "output" && [get_property $cell is_sequential])} {
            break
        }
        incr start
    }
    return [lrange $pins $start end]
}

# the worst path into the endpoints that has three gates or more
set pattern $::env(NMA_TRIAL_TO)
set path_end ""
foreach candidate [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    if {![string match $pattern [get_full_name [$candidate pin]]]} {
        continue
    }
    set pins [data_pins $candidate]
    set drivers {}
    foreach pin [lrange $pins 1 end] {
        if {[get_property $pin direction] eq "output"} {
            lappend drivers $pin
        }
    }
    if {[llength $drivers] >= 3} {
        set path_end $candidate
        break
    }
}
if {$path_end eq ""} {
    puts "spare_trial: no path of three gates or more ends on $pattern"
    exit 1
}
set endpoint [get_full_name [$path_end pin]]
set before [sta::time_sta_ui [$path_end slack]]
set driver [lindex $drivers [expr {[llength $drivers] / 2}]]
set load [lindex $pins [expr {[lsearch -exact $pins $driver] + 1}]]
set net [$block findNet [get_full_name [get_nets -of_objects $driver]]]
set load_term [$block findITerm [get_full_name $load]]
set load_inst [$load_term getInst]
set arrival_before [get_property $load arrival_max]

# nearest free spare NAND2 of the threshold voltage
set box [$load_inst getBBox]
set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
set best 1e12
foreach inst [$block getInsts] {
    if {[string match spare_*_nand2 [$inst getName]] && [[$inst getMaster] getName] eq "NAND2x1_ASAP7_75t_$spare_vt"} {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $load_x) + abs(([$box yMin] + [$box yMax]) / 2 - $load_y)}]
        if {$distance < $best} {
            set best $distance
            set spare $inst
        }
    }
}

# the fix
$spare setDoNotTouch 0
foreach name {A B} {
    set term [$spare findITerm $name]
    [$term getNet] setDoNotTouch 0
    $term disconnect
    $term connect $net
}
set fixed [odb::dbNet_create $block trial_fix_net]
[$spare findITerm Y] connect $fixed
$load_term disconnect
$load_term connect $fixed
estimate_parasitics -placement
set after [get_property [$path_end pin] slack_max]
set arrival_after [get_property $load arrival_max]
puts [format "spare_trial: %s at the slow corner, endpoint %s, net %s into %s" $sdc $endpoint [$net getName] [$load_inst getName]]
puts [format "spare_trial: %s %s at %.1f um from the load, %.1f ps added at the load pin, endpoint slack %.1f ps before and %.1f ps after" \
    [$spare getName] [[$spare getMaster] getName] [expr {$best / double($dbu)}] [expr {$arrival_after - $arrival_before}] $before $after]
