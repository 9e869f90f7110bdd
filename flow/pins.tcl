set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# ports in edge order, highest bit first, so that each bus runs straight into its register
proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            lappend bits [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary -decreasing $bits]
    }
    return $names
}

# spreads ports from a start along an edge, at a pitch of whole tracks
proc place_edge {names layer edge start step} {
    global die_width die_height
    # M4 rows and M5 columns of tracks both start at 0.012 um
    set offset 0.012
    set position $start
    foreach name $names {
        set track [expr {$offset + 0.048 * round(($position - $offset) / 0.048)}]
        switch $edge {
            west  { place_pin -pin_name $name -layer $layer -location [list 0 $track] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer $layer -location [list $die_width $track] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $layer -location [list $track 0] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

# pitch that spreads a list over a span, in whole M4 or M5 tracks of 0.048 um
proc edge_pitch {count span} {
    set pitch [expr {0.048 * floor($span / $count / 0.048)}]
    if {$pitch < 0.096} {
        error "pins: $count ports do not fit in $span um at two tracks each"
    }
    return $pitch
}

# west edge, north to south: requests, then responses
set west [ordered_ports {req_valid req_ready req_opcode* req_tag* req_addr* req_sector req_window req_be* req_data*
    rsp_valid rsp_ready rsp_tag* rsp_status* rsp_data*}]
set west_pitch [edge_pitch [llength $west] [expr {$die_height - 8.0}]]
place_edge $west M4 west [expr {$die_height - 4.0}] [expr {-$west_pitch}]

# east edge, north to south: fills into the decoder, fetches, then coded writes
set east [ordered_ports {rdd_valid rdd_id* rdd_sector rdd_data* mrq_valid mrq_addr* mrq_id* mrq_up mrq_credit
    wrd_valid wrd_addr* wrd_sector wrd_data* wrd_credit}]
set east_pitch [edge_pitch [llength $east] [expr {$die_height - 8.0}]]
place_edge $east M4 east [expr {$die_height - 4.0}] [expr {-$east_pitch}]

# south edge from the south-west corner: clocks and resets, the ring, then scan
# the chip's spine reaches the block at this corner, so the clock pins come first; the clock tree stage is to run a
# trunk of large buffers from clk on M6 and M7 north-east to the register file region below the 128x64 row, the
# centre of the register mass, and balance the tree from there
set south [ordered_ports {clk rst_n ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*
    scan_en scan_in* scan_out*}]
place_edge $south M5 south 3.0 0.24

set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins: [llength $unplaced] ports have no edge: [lrange $unplaced 0 19]"
}
puts [format "pins: west %d at %.3f um, east %d at %.3f um, south %d at 0.24 um" \
    [llength $west] $west_pitch [llength $east] $east_pitch [llength $south]]
