lassign $argv folder top clock reset wall_seconds threads
set libraries [lrange $argv 6 end]

set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $channel "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $channel "mode: reset"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \[$clock\]"
puts $channel "reset: {$reset: 0}"
puts $channel "reset_cycles: 2"
puts $channel "hints: \['inputs/stages'\]"
puts $channel "budget_wall_s: $wall_seconds"
puts $channel "threads: $threads"
puts $channel "report_json: report.json"
puts $channel "trace_vcd: difference.vcd"
close $channel
