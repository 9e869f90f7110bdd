set build $::env(NMA_BUILD)
source [file dirname [info script]]/lefs.tcl
read_def $build/5_final.def

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {box} {
    global dbu
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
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
foreach name {clock_trunk_buffer_1 clock_trunk_buffer_2} {
    puts $shapes "buffer $name [microns [[$block findInst $name] getBBox]]"
}
foreach name {clk clock_trunk_net_1 clock_trunk_net_2} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin [[$block findNet $name] getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia]} {
                puts $shapes "wire [[$shape getTechLayer] getName] [microns $shape]"
            }
        }
    }
}
close $shapes

dict for {unit count} [lsort -stride 2 $counts] {
    puts "picture: $count cells in $unit"
}
