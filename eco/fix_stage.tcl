source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/eco.tcl
load_settings
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $root_dir/eco/settings.tcl
set_threads

# Last repairs on the routed patch, timed on its extracted parasitics. Routing
# the new nets moved neighbouring paths, mostly the hit inputs, whose delay
# cells are swapped back into their window.
open_stage patch
set ::clock_tree_built 1
read_constraints capture
read_parasitics patch
report_worst_slack -max
report_worst_slack -min
set block [ord::get_db_block]

set cells {}
set masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && $master ni $fill_cells} {
    lappend cells $inst
    dict set masters $inst $master
  }
}

eco_begin
foreach inst $cells {
  $inst setPlacementStatus LOCKED
}
set released_margin $eco_setup_margin
set eco_setup_margin $fix_setup_margin
trim_input_delay
set eco_setup_margin $released_margin
repair_timing -setup -setup_margin $fix_setup_margin -skip_remap -skip_buffer_removal -skip_gate_cloning \
  -skip_last_gasp {*}$env(ECO_SETUP_OPTIONS)
repair_timing -hold -hold_margin $hold_margin {*}$env(ECO_HOLD_OPTIONS)
unset_case_analysis [get_ports $test_ports]
repair_design
set resized {}
foreach inst $cells {
  if {[[$inst getMaster] getName] ne [dict get $masters $inst]} {
    $inst setPlacementStatus PLACED
    lappend resized [$inst getName]
  }
}
puts "eco: [llength $resized] cells resized: $resized"
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
detailed_placement
foreach inst $cells {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters $tie_cell -left 0 -right 0
check_placement
report_worst_slack -max
report_worst_slack -min

global_route -end_incremental
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_route -output_drc [report_file fix_drc.rpt] -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
check_antennas -report_file [report_file fix_antenna.rpt]
filler_placement $fill_cells
global_connect
check_placement

save_stage eco
