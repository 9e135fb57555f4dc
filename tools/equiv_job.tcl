lassign $argv netlist folder top wall_seconds threads
set libraries [lrange $argv 5 end]

# netlist copy without the scan outputs, which the RTL ties low
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ";" $text [string first "module $top" $text]]
set header [string range $text 0 $header_end]
regsub -all {\s*,\s*scan_out\s*(?=[,)])} $header "" header
regsub -all {\(\s*scan_out\s*,} $header "(" header
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {output\s+(\[\d+:\d+\]\s+)?scan_out\s*;} $body {wire \1scan_out;} body]} {
    puts stderr "equiv_job: $netlist declares no output scan_out"
    exit 1
}
set channel [open $folder/inputs/netlist.v w]
puts -nonewline $channel $header$body
close $channel

# placement leaves cells without logic
set physical [lsort -unique [regexp -all -inline {sky130_fd_sc_hd__(?:tapvpwrvgnd|fill|decap|diode)_\d+} $text]]

set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $channel "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \[clk_hit, clk_lnk, scan_clk\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
# Each library clock gate is read as the enable of its registers. The clock
# tree stage's copies of a gate are merged into it before this job, so the pass
# line does not name the assumption of cloned_gates: allow that a copy powers
# up as its original. The merge step prints it instead.
puts $channel "clock_gates: as_enables"
puts $channel "cloned_gates: allow"
puts $channel "reset: {rst_hit_n: 0, rst_lnk_n: 0}"
puts $channel "reset_cycles: 2"
if {[llength $physical]} {
    puts $channel "ignored_cells: \[[join $physical {, }]\]"
}
puts $channel "hints: \['inputs/stages'\]"
puts $channel "budget_wall_s: $wall_seconds"
puts $channel "threads: $threads"
puts $channel "report_json: report.json"
close $channel
