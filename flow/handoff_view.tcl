set build $::env(NMA_BUILD)
set handoff $build/handoff
set view $::env(NMA_VIEW)
set process [string toupper $view]
set_thread_count $::env(NMA_THREADS)

# one corner in the session, because with both loaded the fast model takes the slow clock-to-output
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(NMA_VT) {
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
read_liberty $liberty_dir/fakeregfile_128x64.lib
read_liberty $liberty_dir/fakeregfile_64x64.lib

read_db $build/5_final.odb
set ::clock_tree_built 1
read_sdc $handoff/model.sdc

# parasitics
# the kit has one set of extraction rules, so both corners get the same wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $handoff/nma_$view.spef
read_spef $handoff/nma_$view.spef

write_timing_model -library_name nma_$view $handoff/nma_$view.lib
puts "handoff: $handoff/nma_$view.spef and nma_$view.lib written at the $process corner"
