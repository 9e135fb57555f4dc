# metal and cell changes on a routed database
# Decap and fill cells leave the rows for the new cells, and fill alone
# closes the rows again.
proc eco_begin {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [concat $::decap_cells $::fill_cells]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: $removed decap and fill cells removed"
  global_route -start_incremental
}

# Nets whose pins moved lose their wires, and the router routes them again
# around the rest. The cells keep their places except the new and resized.
proc eco_end {} {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter $::route_iterations \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end]
  filler_placement $::fill_cells
  global_connect
}
