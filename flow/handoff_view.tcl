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
file mkdir $::env(NMA_BUILD)/reports
report_power -digits 3 > $::env(NMA_BUILD)/reports/handoff_power_$view.txt
puts "handoff: nma_$view.spef and nma_$view.lib written at the $process corner"
