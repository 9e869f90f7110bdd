# core clock period in ps: 941 at the 1.0625 GHz grade (nma); the 1.2 GHz grade's
# constraints (func_fast.sdc, shift_fast.sdc) set 833 and then read this file
if {[info exists ::nma_core_period]} {
    set core_period $::nma_core_period
    unset ::nma_core_period
} else {
    set core_period 941
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable is held low in functional mode, so the scan muxes and clock gate test pins stay out of timing
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the register file macros have only a typical view, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# transaction layer, west edge
set west_inputs [get_ports -filter "direction == input" {req_* rsp_*}]
set west_outputs [get_ports -filter "direction == output" {req_* rsp_*}]
set_input_delay {*}$outside -max 380 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 380 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# dram scheduler, east edge
set east_inputs [get_ports -filter "direction == input" {mrq_* rdd_* wrd_*}]
set east_outputs [get_ports -filter "direction == output" {mrq_* rdd_* wrd_*}]
set_input_delay {*}$outside -max 470 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 470 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# register ring, south edge
set_input_delay {*}$ring_outside -max 2250 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2250 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan ports at 40% of their chain's clock
# chain 15 holds the ring flops and shifts on ring_clk, the other fifteen shift on clk
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {0.4 * 5000}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * 5000}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# clock domain crossings
# every crossing enters a two-flop synchronizer or is data held still by a handshake whose request is synchronized,
# so one core period bounds the skew between the data and its request
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound as from clk, for the ring's request, address and data
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous reset pins
# each reset pin feeds only the first flop of its two-flop synchronizer, so one core period bounds its wire
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
# the pins change at any time, so they have no hold check
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
