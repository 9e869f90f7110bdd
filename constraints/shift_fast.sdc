# the 1.2 GHz grade (nma_fast): the constraints of mode shift, with the core clock at 833 ps
set ::nma_core_period 833
source [file join [file dirname [file normalize [info script]]] shift.sdc]
