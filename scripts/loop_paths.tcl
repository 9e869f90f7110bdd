set build [expr {[info exists ::env(NMA_BUILD)] ? $::env(NMA_BUILD) : "build/nma"}]
set database [expr {[info exists ::env(NMA_CHECK_DB)] ? $::env(NMA_CHECK_DB) : "$build/5_final.odb"}]
set sdc [expr {[info exists ::env(NMA_SDC)] ? $::env(NMA_SDC) : "constraints/func.sdc"}]
set spef [expr {[info exists ::env(NMA_LOOP_SPEF)] ? $::env(NMA_LOOP_SPEF) : ""}]

# slow corner, with the tree propagated once it is built
read_db $database
source flow/libraries.tcl
set ::clock_tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
read_sdc $sdc
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# the loop runs from the operand registers through the lanes and the select back into them
set registers [get_cells -quiet {u_exec.u_opsel.operand_q* u_exec.u_opsel.sibling_q*}]
if {[llength $registers] != 256} {
    puts "loop: expected 256 operand and sibling registers, found [llength $registers]"
    exit 1
}
set ends [get_pins -of_objects $registers -filter "direction == input && is_clock == 0"]
set ends [get_pins -quiet $ends -filter "name == D"]
set starts [get_pins -of_objects $registers -filter "is_clock == 1"]

puts "loop: worst path inside the loop"
report_checks -from $starts -to $ends -path_delay max -fields {fanout cap} -digits 1
puts "loop: worst path into the operand registers from any start"
report_checks -to $ends -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -to $ends -path_delay max -fields {fanout cap} -digits 1
