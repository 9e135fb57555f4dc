source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
load_settings
load_stage_settings cts
set_threads

# Test modes are repaired after func, each in a session of its own: capture
# for the reset pins, which reach every flop through the bypass, and shift for
# the scan_clk paths between the two trees.
set mode $env(REPAIR_MODE)
open_stage $env(REPAIR_FROM)
set ::clock_tree_built 1
read_constraints $mode
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
estimate_parasitics -placement

# Buffers are kept, since many are hold cells of the other modes, and shift
# mode's 40 ns leaves setup to the others.
if {$mode ne "shift"} {
  repair_timing -setup -setup_margin $setup_margin -skip_remap -skip_buffer_removal
  detailed_placement
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

report_worst_slack -max
report_worst_slack -min
save_stage $env(REPAIR_TO)
