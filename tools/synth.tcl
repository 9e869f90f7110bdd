set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out

set_thread_count $::env(THREADS)

# libraries, the macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# cells that scan insertion can't swap, and cells left to later steps
# only DFFHQNx1 to x3 have a scan twin (SDFHx1 to x3), so every other flop and every latch is barred
set_dont_use {*DFFHQx4_* *DFFLQ* *DFFASRHQN* *DHLx* *DLLx* *SDF*}

read_rtl -top $top $sources

# registers stay as written and store their own polarity, so that the sign-off register check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, even one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

synthesize -stages $out/stages

write_netlist $out/$top.v
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 10 > $out/paths.txt
report_self_check > $out/self_check.txt
