# usage: tclsh tools/equiv/job.tcl TOP NETLIST JOB_DIR STAGES_DIR THREADS RTL_FILES.. -- LIBERTY_FILES..
set split [lsearch -exact $argv --]
lassign [lrange $argv 0 4] top netlist job stages threads
set sources [lrange $argv 5 [expr {$split - 1}]]
set libs [lmap lib [lrange $argv [expr {$split + 1}] end] { file normalize $lib }]

set channel [open $netlist]
set text [read $channel]
close $channel

# a netlist with scan flops has live scan outputs, which the rtl ties low
set stitched [regexp {\mSDFH} $text]

# reference from the rtl
file mkdir $job/in
set command [list gatesyn ref --top $top -o $job/in/ref.v --findings $job/in/ref.findings]
foreach lib $libs {
    lappend command --lib $lib
}
if {$stitched} {
    lappend command --remove-port scan_out
}
exec {*}$command {*}$sources 2>@ stderr

# candidate, with the scan outputs taken off the port list where they are stitched
if {$stitched} {
    regexp -indices "module\\s+$top\\M\[^;\]*;" $text header
    set ports [string range $text {*}$header]
    if {![regsub {,\s*scan_out\M} $ports {} ports]} {
        regsub {\mscan_out\s*,} $ports {} ports
    }
    set text [string replace $text {*}$header $ports]
    regsub {output\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text
}

# tap, fill and decap cells connect to nothing and have no timing view
regsub -all {\n\s*[A-Za-z0-9_]+\s+[A-Za-z0-9_]+\s*\(\s*\)\s*;} $text "\n" text

set channel [open $job/in/net.v w]
puts -nonewline $channel $text
close $channel

set hints {}
if {[file isdirectory $stages]} {
    file copy $stages $job/in/stages
    set hints {hints: ['in/stages']}
}

set channel [open $job/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk', 'ring_clk'\]"
# two asynchronous clocks: the pulse rule would refuse every crossing, which the crossing check covers instead
puts $channel "control_rule: off"
if {$stitched} {
    puts $channel "constants: {scan_en: 0}"
}
if {$hints ne ""} {
    puts $channel $hints
}
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 3600"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'check.log'"
close $channel
