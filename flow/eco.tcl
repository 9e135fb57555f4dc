# metal and cell changes on a routed database
# Decap and fill cells leave the rows for the new and resized cells, and both go
# back into the free rows before the detailed route, as in the route stage.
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
proc eco_end {stage} {
  set_placement_padding -masters $::tie_cell -left $::tie_padding -right $::tie_padding
  detailed_placement
  place_decap_and_fill
  global_connect
  global_route -end_incremental
  detailed_route -output_drc [report_file ${stage}_drc.rpt] -droute_end_iter $::route_iterations \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end]
}

# delay cells on the hit inputs, centred in their window
# Hold repair sizes the delay on the hit inputs from estimated wires, and the
# routed wires then leave some inputs close to their setup limit with hold to
# spare, or the other way round. On each input whose setup or hold slack is
# under its target, one delay cell or buffer of the path is swapped for the
# cell that leaves the most slack on the tighter side, and the swap is kept
# only if it improves that side. One swap moves an input by 0.1 to 0.4 ns,
# which in the faster grade's narrower window can leave it short of a target,
# so such inputs get further rounds.
proc center_input_delay {} {
  set swapped 0
  for {set round 1} {$round <= $::input_window_rounds} {incr round} {
    set count [center_input_round]
    puts "eco: round $round, $count input delay cells swapped"
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  puts "eco: $swapped input delay cells swapped"
}

proc center_input_round {} {
  set swapped 0
  foreach port [get_ports $::input_window_ports] {
    set best_score [window_score $port]
    if {$best_score >= 0} {
      continue
    }
    set path [lindex [find_timing_paths -from $port -path_delay max -corner $::setup_corner \
                        -group_path_count 1 -endpoint_path_count 1] 0]
    set best_name ""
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
      foreach candidate $::input_delay_cells {
        if {$candidate eq $original} {
          continue
        }
        replace_cell $name $candidate
        set score [window_score $port]
        if {$score > $best_score} {
          set best_score $score
          set best_name $name
          set best_cell $candidate
        }
      }
      replace_cell $name $original
    }
    if {$best_name ne ""} {
      set original [get_property [get_cells $best_name] ref_name]
      replace_cell $best_name $best_cell
      puts [format "eco: %s delay %s %s to %s, %.3f ns to the nearer target" \
              [get_full_name $port] $best_name $original $best_cell $best_score]
      incr swapped
    }
  }
  return $swapped
}

# distance to the nearer of the setup and hold targets of an input port
proc window_score {port} {
  set setup [expr {[port_slack $port max $::setup_corner] - $::input_setup_target}]
  set hold ""
  foreach corner $::hold_corners {
    set slack [expr {[port_slack $port min $corner] - $::input_hold_target}]
    if {$hold eq "" || $slack < $hold} {
      set hold $slack
    }
  }
  return [expr {min($setup, $hold)}]
}

proc port_slack {port delay corner} {
  set paths [find_timing_paths -from $port -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  return [get_property [lindex $paths 0] slack]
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
