source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl
load_settings
set_threads

open_stage floorplan

# Flops are swapped ahead of the constraints, which would otherwise lose the
# exceptions that name the replaced instances.
replace_scan_flops
global_connect
read_constraints $main_mode

# the scan enable tree is built by location once the chains are stitched
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $place_routing_target
unset_dont_touch [get_nets $scan_enable_port]

stitch_scan_chains
buffer_scan_enable
global_connect

save_stage scan
