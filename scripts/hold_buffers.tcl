set build [expr {[info exists ::env(NMA_BUILD)] ? $::env(NMA_BUILD) : "build/nma"}]
set database [expr {[info exists ::env(NMA_CHECK_DB)] ? $::env(NMA_CHECK_DB) : "$build/5_final.odb"}]
set spef [expr {[info exists ::env(NMA_CHECK_SPEF)] ? $::env(NMA_CHECK_SPEF) : "$build/5_final.spef"}]
set mode [expr {[info exists ::env(NMA_HOLD_MODE)] ? $::env(NMA_HOLD_MODE) : "func"}]
set output [expr {[info exists ::env(NMA_HOLD_REPORT)] ? $::env(NMA_HOLD_REPORT) : "$build/reports/hold_buffers_$mode.tsv"}]

# both corners on the extracted wires, in one mode
read_db $database
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef -corner slow $spef
read_spef -corner fast $spef

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the hold repair names every cell that it adds hold<n>
proc is_hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

# nearest clock gate above a register, or the free-running tree
proc clock_branch {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        return ""
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            foreach port [$net getBTerms] {
                if {[$port getName] eq "ring_clk"} {
                    return ring
                }
            }
            return free
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return free
        }
        set net [$input getNet]
    }
    return free
}

# chain heads: hold buffers driven by anything but another hold buffer
set heads {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![is_hold_buffer $driver]} {
        lappend heads $inst
    }
}

# each chain with its cells and area
proc chain_of {head} {
    set cells {}
    set frontier [list $head]
    while {[llength $frontier] > 0} {
        set inst [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        lappend cells $inst
        foreach pin [[[$inst findITerm Y] getNet] getITerms] {
            set load [$pin getInst]
            if {[$pin isInputSignal] && [is_hold_buffer $load]} {
                lappend frontier $load
            }
        }
    }
    return $cells
}

# worst hold path through a chain at one corner, and the delay of its hold buffers
proc worst_through {pin corner} {
    set ends [find_timing_paths -path_delay min -corner $corner -through [get_pins $pin] -group_path_count 1]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    set buffer_delay 0.0
    set previous ""
    foreach point [get_property $end points] {
        set pin_name [get_property [get_property $point pin] full_name]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [regexp {^(hold[0-9]+)/Y$} $pin_name]} {
            set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    return [list [sta::time_sta_ui [$end slack]] $buffer_delay \
        [get_property [get_property $end startpoint] full_name] [get_property [get_property $end endpoint] full_name]]
}

set chains {}
set buffers {}
set buffers_needed {}
set areas {}
set report [open $output w]
puts $report [join {head cells area_um2 class endpoint startpoint launch_branch capture_branch slack_ss slack_ff unbuffered_ss unbuffered_ff members} \t]
foreach head $heads {
    set cells [chain_of $head]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set row [list [$head getName] [llength $cells] [format %.4f $area]]
    set figures {}
    set endpoint ""
    set startpoint ""
    foreach corner {slow fast} {
        set worst [worst_through [$head getName]/A $corner]
        if {[llength $worst] == 0} {
            lappend figures - -
            continue
        }
        lassign $worst slack delay start end
        lappend figures [format %.1f $slack] [format %.1f [expr {$slack - $delay}]]
        if {$corner eq "fast" || $endpoint eq ""} {
            set endpoint $end
            set startpoint $start
        }
    }

    # class of the endpoint
    # scan steps are split by whether launch and capture flop hang below the same clock gate or free tree
    set end_inst ""
    set start_inst ""
    if {[regexp {^(.*)/([^/]+)$} $endpoint -> end_name end_pin]} {
        set end_inst [$block findInst $end_name]
    } else {
        set end_pin port
    }
    if {[regexp {^(.*)/([^/]+)$} $startpoint -> start_name start_pin]} {
        set start_inst [$block findInst $start_name]
    }
    set launch [expr {$start_inst ne "" && $start_inst ne "NULL" ? [clock_branch $start_inst] : "port"}]
    set capture [expr {$end_inst ne "" && $end_inst ne "NULL" ? [clock_branch $end_inst] : "port"}]
    if {$endpoint eq ""} {
        set class untimed
    } elseif {$end_inst ne "" && $end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
        set class macro
    } elseif {$end_pin eq "SI" && $launch eq "port"} {
        set class scan_port
    } elseif {$end_pin eq "SI"} {
        set class [expr {$launch eq $capture ? "scan_same_branch" : "scan_across_branches"}]
    } elseif {$capture eq "ring"} {
        set class ring
    } elseif {$launch eq "port" || $capture eq "port"} {
        set class port
    } elseif {$launch ne $capture} {
        set class gated_across_branches
    } else {
        set class same_branch
    }
    set needed [expr {[llength [lsearch -all -regexp [list [lindex $figures 1] [lindex $figures 3]] {^-[0-9]}]] > 0}]
    dict incr chains $class
    dict incr buffers $class [llength $cells]
    dict incr buffers_needed $class [expr {$needed ? [llength $cells] : 0}]
    dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
    puts $report [join [list {*}$row $class $endpoint $startpoint $launch $capture \
        [lindex $figures 0] [lindex $figures 2] [lindex $figures 1] [lindex $figures 3] [lmap inst $cells {$inst getName}]] \t]
}
close $report

# summary by class
# a chain is needed where the slack less its own delay misses at either corner; the others only keep a margin
puts "hold_buffers: $database in $mode, [llength $heads] chains, see $output"
puts [format "hold_buffers: %-22s %7s %8s %8s %9s" class chains buffers needed "area um2"]
foreach class [lsort [dict keys $buffers]] {
    puts [format "hold_buffers: %-22s %7d %8d %8d %9.1f" $class [dict get $chains $class] [dict get $buffers $class] \
        [dict get $buffers_needed $class] [dict get $areas $class]]
}
