set handoff $::env(NMA_HANDOFF)
set_thread_count $::env(NMA_THREADS)

read_db $::env(NMA_HANDOFF_LAYOUT).odb

# abstract
# shapes grow by the default factor, because blocking each used layer whole would cover the M8 and M9 straps
# that the chip's grid joins
write_abstract_lef $handoff/nma.lef.new
puts "handoff: nma.lef written"
