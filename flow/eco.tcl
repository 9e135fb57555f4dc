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

# delay cells on input paths that miss setup
# Hold repair sizes the delay on the hit inputs from estimated wires, and the
# routed wires then leave a few of them over their setup limit with hold to
# spare. A delay cell on such a path is swapped for the one that meets setup
# with the most hold left, as long as hold keeps its margin at every corner.
proc trim_input_delay {} {
  set inputs [lmap port [all_inputs] {get_full_name $port}]
  set trimmed 0
  foreach path [find_timing_paths -path_delay max -corner $::setup_corner -slack_max $::eco_setup_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path startpoint]] ni $inputs} {
      continue
    }
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set original [get_property $cell ref_name]
      if {$original ni $::input_delay_cells} {
        continue
      }
      set name [get_full_name $cell]
      set best ""
      set best_hold ""
      foreach candidate $::input_delay_cells {
        replace_cell $name $candidate
        set hold [hold_slack $end]
        if {[end_slack $end max $::setup_corner] >= $::eco_setup_margin && $hold >= $::hold_margin
            && ($best eq "" || $hold > $best_hold)} {
          set best $candidate
          set best_hold $hold
        }
      }
      if {$best ne ""} {
        replace_cell $name $best
        puts "eco: [get_full_name $end] delay $name $original to $best"
        incr trimmed
        break
      }
      replace_cell $name $original
    }
  }
  puts "eco: $trimmed input delay cells swapped"
}

proc end_slack {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

proc hold_slack {pin} {
  set worst ""
  foreach corner $::hold_corners {
    set slack [end_slack $pin min $corner]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# cells whose npc breaks npc.2 beside a neighbour
# and2_0 draws npc from 0.745 to 1.9 um across its full width, where its
# neighbours draw 0.975 to 1.41, and the step at the shared edge is a notch
# under 0.27 um. and2_1 has the same outline and pins and the usual npc, so
# each and2_0 is swapped for it in place.
proc swap_npc_cells {} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0"} {
      replace_cell [$inst getName] sky130_fd_sc_hd__and2_1
      incr swapped
    }
  }
  puts "eco: $swapped and2_0 cells swapped for and2_1"
}
