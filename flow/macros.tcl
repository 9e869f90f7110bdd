set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_span [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

# macro rows
# each row runs west to east; a macro turned MY faces east, one at R0 faces west
# a facing pair keeps a 6 um pin channel between them, and backs abut
proc place_macro_row {instances orientations x top} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set site 0.054
    foreach inst $instances orientation $orientations next [lrange $orientations 1 end] {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        # the origin sits on a 0.048 um step, so the M4 pins are on M4 tracks; the top stays within 0.048 of the core edge
        set y [expr {0.048 * floor(($top - $height) / 0.048 + 1e-6)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts [format "macro: %-40s %-20s %s at x %7.3f to %7.3f, y %7.3f to %7.3f" [$inst getName] \
            [$master getName] $orientation $x [expr {$x + $width}] $y [expr {$y + $height}]]
        set step $width
        if {$orientation eq "MY" && $next eq "R0"} {
            set step [expr {$width + $::level::macro_pin_channel}]
        }
        # backs of two macros closer than this break metal spacing on M1 to M3 at their edges
        if {$orientation eq "R0" && $next eq "MY"} {
            set step [expr {$width + 0.432}]
        }
        set x [expr {$x + $site * ceil($step / $site - 1e-6)}]
    }
    return $x
}

proc macros_of {master_name} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

set data_macros [macros_of fakeregfile_128x64]
set slot_macros [macros_of fakeregfile_64x64]
if {[llength $data_macros] != 4 || [llength $slot_macros] != 5} {
    error "macros: expected four 128x64 and five 64x64, found [llength $data_macros] and [llength $slot_macros]"
}

# the metadata macro faces west into the request registers, the pending-write pairs face their channels
set metadata {}
set pending {}
foreach inst $slot_macros {
    if {[string match *meta* [$inst getName]]} {
        lappend metadata $inst
    } else {
        lappend pending $inst
    }
}
if {[llength $metadata] != 1} {
    error "macros: no single 64x64 instance is named as the request metadata: [lmap m $slot_macros {$m getName}]"
}

# row positions come from the level's settings, on the site grid
set site 0.054
set slot_row_x [expr {$core_left + $site * round($::level::macro_west_band / $site)}]
set slot_row_end [place_macro_row [concat [list $metadata] $pending] {R0 MY R0 MY R0} $slot_row_x $core_top]

set data_row_width [expr {4 * 8.36 + 2 * $::level::macro_pin_channel}]
set data_row_x [expr {$core_left + $site * round($::level::macro_data_row_start / $site)}]
# between the rows, a piece of row narrower than 14 um plus the halos would be dropped, so the gap is that or more
set data_row_x [expr {max($data_row_x, $slot_row_end + $site * ceil($::level::macro_row_gap_min / $site))}]
if {$data_row_x + $data_row_width > $core_left + $core_span} {
    error "macros: the 128x64 row does not fit east of the 64x64 row in a core of $core_span um"
}
set data_row_end [place_macro_row $data_macros {MY R0 MY R0} $data_row_x $core_top]
puts [format "macro: rows span x %.2f to %.2f and %.2f to %.2f of a core from %.2f to %.2f" \
    $slot_row_x $slot_row_end $data_row_x $data_row_end $core_left [expr {$core_left + $core_span}]]
