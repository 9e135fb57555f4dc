source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/eco.tcl
load_settings
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
set_threads

# The reset pins reach every flop through the bypass in capture mode, where
# their bound is only seen on the routed wires.
open_stage route
set ::clock_tree_built 1
read_constraints capture
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

eco_begin
repair_timing -setup -setup_margin $setup_margin -skip_remap -skip_buffer_removal

# test pin trees, with the pins left free
unset_case_analysis [get_ports $test_ports]
repair_design
eco_end
check_placement
save_stage eco

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
