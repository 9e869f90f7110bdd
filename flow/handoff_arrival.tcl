set handoff $::env(NMA_HANDOFF)
set view $::env(NMA_VIEW)
set mode $::env(NMA_MODE)
set grade $::env(NMA_GRADE)
set_thread_count $::env(NMA_THREADS)
source flow/handoff_corner.tcl

# the parasitics go in ahead of the constraints, which set the port loads
read_spef $handoff/nma_$view.spef
read_sdc $::env(NMA_MODE_SDC)

# arrivals behind the driving cells of the constraints, which the port delays count from
write_arrivals $handoff/arrival_${grade}_${mode}_$view.txt "arrival of $grade in $mode at $process"
