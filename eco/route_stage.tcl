source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/lib/common.tcl
load_settings
load_stage_settings route
set_threads

read_kit
read_def $env(ECO_SCRATCH_DEF)
set eco_dir [file dirname $env(ECO_ROUTED_DEF)]
set bottom_layer [lindex $signal_layers 0]
set top_layer $env(ECO_TOP_LAYER)

# global routing
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $eco_dir/route_congestion.rpt -verbose

# detailed routing
# The router's own antenna repair may add cells, which the frozen base layers forbid, so
# the tool's options from the make include keep it to metal.
set route_options {}
if {[info exists env(ECO_ROUTE_OPTIONS)]} {
  set route_options $env(ECO_ROUTE_OPTIONS)
}
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}$route_options

write_def $env(ECO_ROUTED_DEF)
