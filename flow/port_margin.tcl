# port paths of a level with a port margin are repaired against the sign-off's port delays plus that margin, since the
# hand-off timing model counts more time inside the block on them than the flow does
if {$::level::port_margin > 0} {
    set outside [at_mean_arrival clk]
    set west_inputs [get_ports -filter "direction == input" {req_* rsp_*}]
    set west_outputs [get_ports -filter "direction == output" {req_* rsp_*}]
    set east_inputs [get_ports -filter "direction == input" {mrq_* rdd_* wrd_*}]
    set east_outputs [get_ports -filter "direction == output" {mrq_* rdd_* wrd_*}]

    # transaction layer, west edge
    set_input_delay {*}$outside -max [expr {380 + $::level::port_margin}] $west_inputs
    set_output_delay {*}$outside -max [expr {380 + $::level::port_margin}] $west_outputs

    # DRAM scheduler, east edge
    set_input_delay {*}$outside -max [expr {470 + $::level::port_margin}] $east_inputs
    set_output_delay {*}$outside -max [expr {470 + $::level::port_margin}] $east_outputs
}
