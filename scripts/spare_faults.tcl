set build [expr {[info exists ::env(NMA_BUILD)] ? $::env(NMA_BUILD) : "build/nma"}]
set faults $build/spare_faults
file mkdir $faults

# a decap cell missing after the routed ECO stage
if {$::env(NMA_FAULT_STAGE) eq "eco"} {
    read_db $build/4_eco.odb
    set block [ord::get_db_block]
    set decap [$block findInst decap_0]
    $decap setPlacementStatus PLACED
    odb::dbInst_destroy $decap
    write_db $faults/missing_decap.odb
    exit 0
}

# an open spare input
read_db $build/5_final.odb
set block [ord::get_db_block]
set spare [$block findInst spare_0_nand2]
$spare setDoNotTouch 0
[[[$block findInst spare_0_tie_gates] findITerm L] getNet] setDoNotTouch 0
[$spare findITerm A] disconnect
write_db $faults/open_input.odb

# a spare gate taken into the logic, which the used list then names
[$spare findITerm A] connect [[[$block findInst spare_0_tie_gates] findITerm L] getNet]
set logic_net ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]] && [$net getFirstOutput] ne "NULL"} {
        set logic_net $net
        break
    }
}
[$spare findITerm B] disconnect
[$spare findITerm B] connect $logic_net
write_db $faults/used_gate.odb
set channel [open $faults/used_gate.txt w]
puts $channel spare_0_nand2
close $channel

# a register 30 um from every free spare flop: the flops within 30 um of the register nearest the core's centre
# are listed as used
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best 1e12
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && ![string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best} {
            set best $distance
            set register $inst
        }
    }
}
lassign [$register getLocation] register_x register_y
set channel [open $faults/far_register.txt w]
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        if {abs($x - $register_x) + abs($y - $register_y) <= 30 * $dbu} {
            puts $channel [$inst getName]
        }
    }
}
close $channel
puts "spare_faults: register [$register getName] kept 30 um from every free spare flop"
