set build $::env(NMA_BUILD)
set reports $build/reports
set_thread_count $::env(NMA_THREADS)

read_db $build/4_eco.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(NMA_SDC)

# fill
# plain fillers only, because decap cells put in after routing can break spacing to the wires; each threshold
# voltage has its own, so that the implant runs on along the row
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# an instance and a net of one name make the netlist unreadable
set block [ord::get_db_block]
set clashes {}
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        lappend clashes [$inst getName]
    }
}
if {[llength $clashes] > 0} {
    error "final: [llength $clashes] instances share a name with a net: [lrange $clashes 0 9]"
}

# final database, written before extraction, which drops the router's patches
write_db $build/5_final.odb
write_def $build/5_final.def
write_verilog $build/5_final.v

# timing on extracted wires, one file for both corners since the kit has one set of rules
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_final.spef
read_spef -corner slow $build/5_final.spef
read_spef -corner fast $build/5_final.spef
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/5_final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/5_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_final_electrical.txt
report_clock_skew -digits 1 > $reports/5_final_skew.txt
report_design_area > $reports/5_final_area.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -group_path_count 1 -format end -digits 1
}
puts "final: $build/5_final.odb, 5_final.def and 5_final.v written before extraction"

# electrical limits on the extracted wires
# a pin over its slew or load limit here stopped sign-off, so the stage fails on it
set report [open $reports/5_final_electrical.txt]
set violations [regexp -all {VIOLATED} [read $report]]
close $report
if {$violations > 0} {
    error "final: $violations pins over their slew, load or fanout limits, see $reports/5_final_electrical.txt"
}
