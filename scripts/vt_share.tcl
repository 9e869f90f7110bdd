set build [expr {[info exists ::env(NMA_BUILD)] ? $::env(NMA_BUILD) : "build/nma"}]
set database [expr {[info exists ::env(NMA_CHECK_DB)] ? $::env(NMA_CHECK_DB) : "$build/2_place.odb"}]
set limit 35.0
read_db $database
set block [ord::get_db_block]

# logic cells by threshold voltage; taps, fill and macros are left out
set counts {R 0 L 0 SL 0}
set other {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        lappend other $name
    }
}
if {[llength $other] > 0} {
    puts "vt_share: [llength $other] cells of no known threshold voltage, such as [lindex $other 0]"
    exit 1
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
    puts "vt_share: no cells in $database"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt_share: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
if {$share > $limit} {
    puts [format "vt_share: FAIL, SLVT %.1f%% is over %.0f%%" $share $limit]
    exit 1
}
puts [format "vt_share: PASS, SLVT %.1f%% of at most %.0f%%" $share $limit]
