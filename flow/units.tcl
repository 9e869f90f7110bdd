# unit of a register by its name
# the netlist is flat, and registers, clock gates and synchronizers keep the names of their units
proc unit_of_register {name} {
    if {[regexp {^u_exec\.u_rf\.} $name]} {
        return rf
    }
    if {[regexp {^u_exec\.u_opsel\.} $name]} {
        return opsel
    }
    if {[regexp {^u_exec\.lane} $name]} {
        return lanes
    }
    if {[regexp {^u_(intake|olt|park|mrq|dec|exec|enc|rsp|ring)\.} $name -> unit]} {
        return $unit
    }
    return other
}

# registers with their centres and units, in database units
proc register_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
            || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [unit_of_register [$inst getName]]]
    }
    return $places
}

# registers counted by unit in square bins
proc register_bins {places bin} {
    set bins {}
    foreach place $places {
        lassign $place x y unit
        dict update bins [expr {$x / $bin}],[expr {$y / $bin}] counts {
            dict incr counts $unit
        }
    }
    return $bins
}

# the unit with the most registers in the bins within a square window around a point, or none
proc majority_unit {bins bin x y half} {
    set counts {}
    set reach [expr {$half / $bin}]
    set column [expr {$x / $bin}]
    set line [expr {$y / $bin}]
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$line - $reach}]} {$j <= $line + $reach} {incr j} {
            if {[dict exists $bins $i,$j]} {
                dict for {unit count} [dict get $bins $i,$j] {
                    dict incr counts $unit $count
                }
            }
        }
    }
    set best none
    set most 0
    dict for {unit count} $counts {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    return $best
}
