set build $::env(NMA_BUILD)
set def [expr {[info exists ::env(NMA_PICTURE_DEF)] ? $::env(NMA_PICTURE_DEF) : "$build/5_final.def"}]
set used_list [expr {[info exists ::env(NMA_SPARES_USED)] ? $::env(NMA_SPARES_USED) : "flow/spares_used.txt"}]
set net_list [expr {[info exists ::env(NMA_PICTURE_NETS)] ? $::env(NMA_PICTURE_NETS) : ""}]
source [file dirname [info script]]/lefs.tcl
read_def $def
puts "picture: $def"

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {box} {
    global dbu
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc write_wires {channel kind net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set count 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia]} {
                puts $channel "$kind [[$shape getTechLayer] getName] [microns $shape]"
                incr count
            }
        }
    }
    return $count
}

proc read_names {file} {
    set names {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line ne ""} {
            lappend names $line
        }
    }
    close $channel
    return $names
}

# units by instance name
# the netlist is flat, and only registers, clock gates and synchronizers keep the name of their unit; logic
# without registers of its own, such as the byte merge, is drawn in the unit of the registers that it feeds
set unit_patterns {
    {^u_exec\.u_rf\.} rf
    {^u_exec\.u_opsel\.} opsel
    {^u_exec\.lane} lanes
    {^u_(intake|olt|park|mrq|dec|exec|enc|rsp|ring)\.} {}
}
set cells {}
set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match spare_* [$inst getName]]} {
        continue
    }
    lappend cells $inst
    foreach {pattern unit} $unit_patterns {
        if {[regexp $pattern [$inst getName] -> group]} {
            set unit_of($inst) [expr {$unit eq "" ? $group : $unit}]
            lappend named $inst
            break
        }
    }
}

# units by connection
# a cell takes the unit of the nearest cell that it feeds, or else of the nearest cell that feeds it; clock
# and scan nets run through every unit, so they are not followed
proc spread {queue direction} {
    global unit_of
    set count 0
    while {[llength $queue] > 0} {
        set next {}
        foreach inst $queue {
            foreach pin [$inst getITerms] {
                set net [$pin getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getName] in {SE SI}} {
                    continue
                }
                if {$direction eq "inputs" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[info exists unit_of($neighbour)] || [$other getIoType] eq [$pin getIoType]} {
                        continue
                    }
                    set unit_of($neighbour) $unit_of($inst)
                    lappend next $neighbour
                    incr count
                }
            }
        }
        set queue $next
    }
    return $count
}
if {[llength $named] == 0} {
    error "picture: no cell carries the name of a unit"
}
set by_load [spread $named inputs]
set by_driver [spread [array names unit_of] outputs]
puts "picture: [llength $named] cells by name, $by_load by the cells they feed, $by_driver by their drivers"

# cells, macros, region and clock trunk
set shapes [open $build/images/nma_shapes.txt w]
puts $shapes "die [$block getName] [microns [$block getDieArea]]"
set counts {}
foreach inst $cells {
    set unit [expr {[info exists unit_of($inst)] ? $unit_of($inst) : "other"}]
    dict incr counts $unit
    puts $shapes "cell $unit [microns [$inst getBBox]]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $shapes "macro [$inst getName] [microns [$inst getBBox]]"
    }
}
# spare clusters as one outline each, and decap
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
        set box [$inst getBBox]
        if {[dict exists $clusters $cluster]} {
            lassign [dict get $clusters $cluster] x0 y0 x1 y1
            dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    } elseif {[string match DECAP* [[$inst getMaster] getName]]} {
        puts $shapes "decap [$inst getName] [microns [$inst getBBox]]"
    }
}
dict for {cluster corners} $clusters {
    puts $shapes "spare $cluster [join [lmap value $corners {format %.3f [expr {$value / double($dbu)}]}]]"
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $shapes "region [$region getName] [microns $box]"
    }
}
# the trunk, once the clock tree stage has built it
foreach name {clock_trunk_buffer_1 clock_trunk_buffer_2} {
    if {[$block findInst $name] ne "NULL"} {
        puts $shapes "buffer $name [microns [[$block findInst $name] getBBox]]"
    }
}
foreach name {clk clock_trunk_net_1 clock_trunk_net_2} {
    if {[$block findNet $name] ne "NULL"} {
        write_wires $shapes wire [$block findNet $name]
    }
}

# spares that a change has used
set used_count 0
foreach name [read_names $used_list] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: $used_list names $name, which $def does not hold"
    }
    puts $shapes "used $name [microns [$inst getBBox]]"
    incr used_count
}
puts "picture: $used_count used spares from $used_list"

# wires of the changed nets
if {![file isfile $net_list]} {
    puts "picture: no changed net list at $net_list, so no changed wires are drawn"
} else {
    set net_count 0
    set wire_count 0
    foreach name [read_names $net_list] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "picture: $net_list names $name, which $def does not hold"
        }
        incr net_count
        incr wire_count [write_wires $shapes changed $net]
    }
    puts "picture: $net_count changed nets from $net_list, $wire_count wire segments"
}
close $shapes

dict for {unit count} [lsort -stride 2 $counts] {
    puts "picture: $count cells in $unit"
}
