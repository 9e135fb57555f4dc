source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/eco.tcl
load_settings
load_stage_settings cts
load_stage_settings route
set_threads

# Capture mode holds every path of func mode and adds the reset pins, which
# reach every flop through the bypass. The routed wires are timed on the
# parasitics extracted as sign-off extracts them, since the margins that
# are left (hold on the hit inputs, recovery) are smaller than the gap
# between the layout tool's own extraction and sign-off's. A second pass in
# shift mode repairs hold on the scan paths, which no earlier routed stage
# times, on the parasitics extracted after the first.
set mode $env(ECO_MODE)
open_stage $env(ECO_FROM)
set ::clock_tree_built 1
read_constraints $mode
read_parasitics $env(ECO_FROM)
report_worst_slack -max
report_worst_slack -min

eco_begin
if {$mode eq "shift"} {
  repair_timing -hold -hold_margin $hold_margin
} else {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_remap -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  center_input_delay

  # test pin trees, with the pins left free
  unset_case_analysis [get_ports $test_ports]
  repair_design -slew_margin $eco_slew_margin
  swap_npc_cells
}
eco_end $env(ECO_TO)
check_placement
save_stage $env(ECO_TO)
