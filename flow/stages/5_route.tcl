source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
load_settings
load_stage_settings cts
load_stage_settings route
set_threads

open_stage cts
set ::clock_tree_built 1
read_constraints $main_mode
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding

# global routing
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_file route_congestion.rpt] -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file [report_file route_antenna_global.rpt]

# Decap and fill go in before detailed routing, since decap cells placed
# next to finished wires can break spacing rules.
place_decap_and_fill
global_connect
check_placement

# detailed routing
detailed_route -output_drc [report_file route_drc.rpt] -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
check_antennas -report_file [report_file route_antenna.rpt]

save_stage route
