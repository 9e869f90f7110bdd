set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set row_height [[$db findMaster INVx2_ASAP7_75t_R] getHeight]
set row_origin [[$block getCoreArea] yMin]
set group_size $::level::macro_tie_group

# constant macro pins, by macro and tie master
set created 0
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set constants {}
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {[$other isOutputSignal] && [regexp {^TIE(HI|LO)} [$master getName]]} {
                set box [[lindex [[$pin getMTerm] getMPins] 0] getBBox]
                dict lappend constants [$master getName] [list [$box yMin] $pin $other]
            }
        }
    }

    # one new tie for each group of neighbouring pins, in the first row below the halo at the macro's pin edge
    set box [$macro getBBox]
    set x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + round($::level::macro_tie_offset * $dbu) : [$box xMin] - round($::level::macro_tie_offset * $dbu)}]
    set below [expr {[$box yMin] - 2 * $dbu - $row_height}]
    set y [expr {$row_origin + $row_height * (($below - $row_origin) / $row_height)}]
    dict for {master_name entries} $constants {
        set entries [lsort -integer -index 0 $entries]
        set master [$db findMaster $master_name]
        for {set first 0} {$first < [llength $entries]} {incr first $group_size} {
            set tie [odb::dbInst_create $block $master macro_tie_$created]
            set net [odb::dbNet_create $block macro_tie_net_$created]
            [lindex [lmap pin [$tie getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] connect $net
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            foreach entry [lrange $entries $first [expr {$first + $group_size - 1}]] {
                lassign $entry pin_y pin driver
                $pin disconnect
                $pin connect $net
                incr moved
            }
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            incr created
        }
    }
}

# old ties left without loads
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] || [string match macro_tie_* [$inst getName]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] == 1} {
            set net [$pin getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            break
        }
    }
}
puts "place: $moved constant macro pins on $created ties below the pin edges, $removed ties left without loads removed"
