set handoff $::env(NMA_HANDOFF)
set view $::env(NMA_VIEW)
set_thread_count $::env(NMA_THREADS)
source flow/handoff_corner.tcl

# the model's constraints have no driving cells, because the clock port's driver would be counted into every arc
read_sdc $handoff/model.sdc

# parasitics
# the kit has one set of extraction rules, so both corners get the same wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $handoff/nma_$view.spef
read_spef $handoff/nma_$view.spef

# timing model
write_timing_model -library_name nma_$view $handoff/nma_$view.lib.new

# insertion delay from the clock pins, to which the model's arcs refer
write_arrivals $handoff/insertion_$view.txt "insertion from the pin at $process"

# leakage at this corner
report_power -digits 3 > $handoff/power_$view.txt

# derated port timing of the block, which the model's arcs are held to
# every input gets a zero delay from the edge at the clock pin, as the model's checks count, so a check is the period
# less the slack from the pin, and a hold the negative of the hold slack
set core_inputs [get_ports -filter "direction == input" {req_* rsp_* mrq_* rdd_* wrd_*}]
set ring_inputs [get_ports ring_in_*]
set_input_delay -clock clk 0 $core_inputs
set_input_delay -clock ring_clk 0 $ring_inputs
set output [open $handoff/port_timing_$view.txt w]
foreach {clock ports} [list clk $core_inputs ring_clk $ring_inputs] {
    set period [get_property [get_clocks $clock] period]
    foreach port $ports {
        set pin [sta::get_port_pin $port]
        puts $output [format "%s input %s setup %.2f hold %.2f" [get_full_name $port] $clock \
            [expr {$period - [get_property $pin slack_max]}] [expr {-[get_property $pin slack_min]}]]
    }
}
foreach port [get_ports -filter "direction == output" {req_* rsp_* mrq_* rdd_* wrd_* ring_out_*}] {
    set pin [sta::get_port_pin $port]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    puts $output [format "%s output late %.2f early %.2f" [get_full_name $port] $late $early]
}
close $output
puts "handoff: nma_$view.spef, nma_$view.lib and port_timing_$view.txt written at the $process corner"
