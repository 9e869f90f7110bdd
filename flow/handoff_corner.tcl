set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [string toupper $::env(NMA_VIEW)]

# one corner in the session, because with both loaded the fast view takes the slow clock-to-output
foreach vt $::env(NMA_VT) {
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
# the register file macros have a typical view only, so the same file serves both corners
read_liberty $liberty_dir/fakeregfile_128x64.lib
read_liberty $liberty_dir/fakeregfile_64x64.lib

read_db $::env(NMA_HANDOFF_LAYOUT).odb
set ::clock_tree_built 1

# mean late and early arrival of each clock over its registers, the same registers that the sign-off procedure
# averages, so that their midpoint is its mean arrival
proc write_arrivals {path label} {
    set output [open $path w]
    foreach clock {clk ring_clk} {
        set late 0.0
        set early 0.0
        set count 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell is_macro]} {
                continue
            }
            if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
                continue
            }
            set late [expr {$late + [get_property $pin arrival_max_rise]}]
            set early [expr {$early + [get_property $pin arrival_min_rise]}]
            incr count
        }
        set late [expr {$late / $count}]
        set early [expr {$early / $count}]
        set mean [mean_clock_arrival $clock]
        if {abs(($late + $early) / 2 - $mean) > 0.05} {
            error "handoff: the arrivals of $clock, late $late and early $early ps, are not centred on the mean $mean ps"
        }
        puts $output [format "%s {late %.1f early %.1f mean %.1f registers %d}" $clock $late $early $mean $count]
        puts [format "handoff: %s %s, mean %.1f ps, late %.1f, early %.1f, over %d registers" \
            $clock $label $mean $late $early $count]
    }
    close $output
}
