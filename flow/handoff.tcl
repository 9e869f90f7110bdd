set build $::env(NMA_BUILD)
set_thread_count $::env(NMA_THREADS)

read_db $build/5_final.odb

# abstract
# shapes grow by the default factor, because blocking each used layer whole would cover the M8 and M9 straps
# that the chip's grid joins
write_abstract_lef $build/handoff/nma.lef
puts "handoff: $build/handoff/nma.lef written"
