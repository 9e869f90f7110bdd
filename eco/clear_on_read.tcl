set base $::env(ECO_BASE)
set build $::env(ECO_BUILD)
set reports $build/reports
set_thread_count $::env(NMA_THREADS)

read_db $base/5_final.odb
source flow/corners.tcl
source flow/overflow.tcl
set ::clock_tree_built 1
read_sdc $::env(NMA_SDC)
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# netlist queries
# names are matched without the escapes of their brackets
proc cell {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is open"
    }
    return $net
}

proc driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    error "eco: [$net getName] has no driving cell"
}

proc expect {inst function} {
    if {![string match "${function}*" [[$inst getMaster] getName]]} {
        error "eco: [$inst getName] is a [[$inst getMaster] getName], not the $function that the patch was derived for"
    }
    return $inst
}

# the load of net that is a cell of the function, with its pins on the nets given
proc load_on {net function pins} {
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![string match "${function}*" [[$inst getMaster] getName]]} {
            continue
        }
        set match 1
        foreach {name other} $pins {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] ne $other} {
                set match 0
            }
        }
        if {$match} {
            return $inst
        }
    }
    error "eco: no $function on [$net getName] with [llength $pins] pins as given"
}

# the inverted event nearest the counters: from the event register's output along its inverters and buffers
proc event_low {register} {
    set net [net_of $register QN]
    set inverted 1
    set last $net
    while 1 {
        set next {}
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            if {[$pin isInputSignal] && [regexp {^(INV|BUF)} [$master getName] -> kind]} {
                lappend next [list [$pin getInst] $kind]
            }
        }
        if {[llength $next] != 1} {
            return $last
        }
        lassign [lindex $next 0] inst kind
        set net [net_of $inst Y]
        if {$kind eq "INV"} {
            set inverted [expr {!$inverted}]
        }
        if {$inverted} {
            set last $net
        }
    }
}

# access registers and reset
set busy_low [net_of [cell {u_ring.busy$*}] QN]
set write_low [net_of [cell {u_ring.held_write$*}] QN]
set data0_low [net_of [cell {u_ring.held_data\[0\]$*}] QN]
set address0_low [net_of [cell {u_ring.held_address\[0\]$*}] QN]
set address1_low [net_of [cell {u_ring.held_address\[1\]$*}] QN]
# the ring node samples the core reset through its synchronizer
set reset [net_of [cell {u_ring.u_ring_sync.first_stage\[0\]$*}] D]
set busy [net_of [load_on $busy_low INV {}] Y]
set address1 [net_of [load_on $address1_low INV {}] Y]
set address2_low [net_of [load_on $address0_low NAND2 [list A $address1 B $address0_low]] Y]
set address3 [net_of [load_on $address0_low NOR2 [list A $address0_low B $address1_low]] Y]

# each counter's bit 0 and its load term
# the flop holds through an OAI22 when neither loaded nor counting; its A1 input is bit 0's next value, an AOI22
# of the count term (A1, A2) and the write term (B1 strobe, B2 data); the count term's A1 is the inverted load,
# a NAND2 of the inverted reset and the inverted write strobe, which also enables bits 1 to 15
foreach {counter event_register} {corrected u_dec.corrected_event$* uncorrectable u_dec.uncorrectable_event$*} {
    set flop [cell "u_ring.${counter}_count\\\[0\\\]\$*"]
    set hold [expect [driver [net_of $flop D]] OAI22]
    set next [expect [driver [net_of $hold A1]] AOI22]
    if {[net_of $next A2] ne [net_of $flop QN]} {
        error "eco: [$next getName] is not bit 0's next value of $counter"
    }
    set load_low [expect [driver [net_of $next A1]] INV]
    set load [expect [driver [net_of $load_low A]] NAND2]
    set strobe_low [net_of [expect [driver [net_of $next B1]] INV] A]
    if {[net_of $load A] eq $strobe_low} {
        set load_pin A
    } elseif {[net_of $load B] eq $strobe_low} {
        set load_pin B
    } else {
        error "eco: [$load getName] does not take the write strobe of $counter"
    }
    if {[net_of $next B2] ne [net_of [expect [driver [net_of $next B2]] INV] Y] || \
        [net_of [driver [net_of $next B2]] A] ne $data0_low} {
        error "eco: [$next getName] does not load held data bit 0"
    }
    dict set patch $counter [dict create load $load load_pin $load_pin next $next event_low [event_low [cell $event_register]]]
}
set old_data0 [net_of [dict get $patch corrected next] B2]

# spares
# the cluster nearest to both counters' bit 0 gates, all of whose gates are still free
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [centre [dict get $patch corrected next]] x1 y1
lassign [centre [dict get $patch uncorrectable next]] x2 y2
set x [expr {($x1 + $x2) / 2}]
set y [expr {($y1 + $y2) / 2}]
# a spare is free while its output drives nothing
set kinds {inv_0 ao22 nand2 nor2 aoi21 aoi22 oai22}
set best {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_nand2$} [$inst getName] -> index]} {
        continue
    }
    set free 1
    foreach kind $kinds {
        set spare [$block findInst spare_${index}_$kind]
        if {$spare eq "NULL" || [[$spare findITerm Y] getNet] ne "NULL"} {
            set free 0
        }
    }
    if {!$free} {
        continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $index $distance]
    }
}
lassign $best cluster distance
set dbu [$block getDbUnitsPerMicron]
puts [format "eco: cluster %d, %.1f um from the counters' bit 0 gates" $cluster [expr {$distance / double($dbu)}]]
set tie [$block findNet spare_${cluster}_low_gates]

# rewiring
# a spare gate's inputs leave the cluster's tie net for the nets given, and its output drives a new net
set changed {}
proc use_spare {kind output inputs} {
    global block cluster tie changed
    set spare [$block findInst spare_${cluster}_$kind]
    $spare setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$spare findITerm $pin]
        if {[$iterm getNet] ne $tie} {
            error "eco: [$spare getName]/$pin is not on its tie net"
        }
        $iterm disconnect
        $iterm connect $net
        dict set changed [$net getName] $net
    }
    dict set changed [$tie getName] $tie
    set net [odb::dbNet_create $block $output]
    [$spare findITerm Y] connect $net
    $spare setDoNotTouch 1
    dict set changed $output $net
    lappend ::spares_used [$spare getName]
    return $net
}

proc move_pin {inst pin net} {
    global changed
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set changed [$old getName] $old
    dict set changed [$net getName] $net
    puts "eco: [$inst getName]/$pin moved from [$old getName] to [$net getName]"
}

# the router follows every connection made from here on
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

$tie setDoNotTouch 0
set spares_used {}
set write [use_spare inv_0 eco_held_write [list A $write_low]]
# address 2 decode: !busy or !address 2, an AO22 with each input pair tied together
set access2_low [use_spare ao22 eco_access2_low [list A1 $busy_low A2 $busy_low B1 $address2_low B2 $address2_low]]
set access3_low [use_spare nand2 eco_access3_low [list A $busy B $address3]]
set access2 [use_spare nor2 eco_access2 [list A $access2_low B $reset]]
# NOR2 as an AOI21 with A1 and A2 tied
set access3 [use_spare aoi21 eco_access3 [list A1 $access3_low A2 $access3_low B $reset]]
# bit 0 loads the held data on a write and the event on a read
set data2 [use_spare aoi22 eco_corrected_data0 \
    [list A1 $write A2 $data0_low B1 $write_low B2 [dict get $patch corrected event_low]]]
set data3 [use_spare oai22 eco_uncorrectable_data0 \
    [list A1 $write_low A2 $data0_low B1 $write B2 [dict get $patch uncorrectable event_low]]]
$tie setDoNotTouch 1

foreach {counter access access_low data} [list corrected $access2 $access2_low $data2 uncorrectable $access3 $access3_low $data3] {
    set load [dict get $patch $counter load]
    set next [dict get $patch $counter next]
    move_pin $load [dict get $patch $counter load_pin] $access_low
    move_pin $next B1 $access
    move_pin $next B2 $data
}

# the inverter of held data bit 0 loses both its loads; it stays in place with its input on its old net, so
# that the held data register sees the same load and no wire is added
if {[llength [$old_data0 getITerms]] != 1} {
    error "eco: [$old_data0 getName] still has loads"
}
puts "eco: [[driver $old_data0] getName] keeps its input and drives nothing"

# routing of the changed nets only
set reroute {}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend reroute $name
}
set channel [open $reports/eco_nets.txt w]
puts $channel [join [lsort $reroute] \n]
close $channel
puts "eco: [llength $reroute] nets to route: [lsort $reroute]"

file delete $reports/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
lassign [overflow_of $reports/eco_congestion.rpt] tracks gcells
puts "eco: incremental global route over the adjusted capacity by $tracks tracks in $gcells gcells"
if {$tracks > 0} {
    error "eco: global routing left $tracks tracks of overflow in $gcells gcells, see $reports/eco_congestion.rpt"
}
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set violations 0
set drc [open $reports/eco_drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc
puts "eco: $violations router violations left, see $reports/eco_drc.rpt"
if {$violations > 0} {
    error "eco: detailed routing left $violations violations"
}
check_antennas -report_file $reports/eco_antenna.txt

set channel [open $reports/eco_spares_used.txt w]
puts $channel [join $spares_used \n]
close $channel
write_db $build/6_eco.odb
write_def $build/6_eco.def
write_verilog $build/6_eco.v
puts "eco: $build/6_eco.odb, 6_eco.def and 6_eco.v written, [llength $spares_used] spares of cluster $cluster used"

# timing on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_eco.spef
read_spef -corner slow $build/6_eco.spef
read_spef -corner fast $build/6_eco.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
