# usage: gatesyn tools/proof/job.tcl TOP NAME=VALUE JOB_DIR NETLIST STAGES_DIR THREADS CONSTANTS RTL_FILES..
lassign $argv top parameter job netlist stages threads constants
set sources [lrange $argv 7 end]

# reference from the changed rtl
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_rtl -top $top -parameter $parameter $sources
file mkdir $job/in
write_reference -findings $job/in/ref.findings $job/in/ref.v

# netlist of the original and its synthesis stages
file copy $netlist $job/in/net.v
file copy $stages $job/in/stages

set libs [lmap lib $::env(SYNTH_LIBS) { string cat ' [file normalize $lib] ' }]

set channel [open $job/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $libs {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk'\]"
if {[llength $constants] > 0} {
    puts $channel "constants: {[join [lmap {name value} $constants { string cat $name ": " $value }] {, }]}"
}
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 600"
puts $channel "budget_rss_gb: 8"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'check.log'"
puts $channel "trace_vcd: 'difference.vcd'"
close $channel
