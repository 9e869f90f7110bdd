# usage: gatesyn tools/proof/synth.tcl NAME=VALUE TOP OUTPUT_DIR SDC FILES..
# read_rtl options add up across calls, so the parameter given here holds for the files that the shared script reads
read_rtl -parameter [lindex $argv 0]
set argv [lrange $argv 1 end]
source [file join [file dirname [file normalize [info script]]] .. synth.tcl]
