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
# under its target, one delay cell or buffer of its longest or shortest path is
# swapped for the cell that leaves it the most slack on the tighter side. A cell
# can serve several inputs (the wire bits of stream 0 share the configuration
# decode into its valid register), so a swap is kept only if it improves the
# worst of the inputs that pass through the cell. One swap moves an input by 0.1
# to 0.4 ns, which in the faster grade's narrower window can leave it short of a
# target, so such inputs get further rounds.
proc center_input_delay {} {
  set ::window_port_names [lmap port [get_ports $::input_window_ports] {get_full_name $port}]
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
    set own_best [window_score $port]
    if {$own_best >= 0} {
      continue
    }
    set best_name ""
    foreach name [window_cells $port] {
      set sharing [ports_through $name]
      set before [worst_score $sharing]
      set original [get_property [get_cells $name] ref_name]
      foreach candidate $::input_delay_cells {
        if {$candidate eq $original} {
          continue
        }
        replace_cell $name $candidate
        set own [window_score $port]
        if {$own > $own_best && [worst_score $sharing] > $before} {
          set own_best $own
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
              [get_full_name $port] $best_name $original $best_cell $own_best]
      incr swapped
    } elseif {[center_input_pair $port]} {
      incr swapped
    }
  }
  return $swapped
}

# Where no single swap helps, as when one delay cell's step overshoots, two cells of
# the path are swapped together: a coarse step one way and a fine one back.
proc center_input_pair {port} {
  set own_best [window_score $port]
  set names [window_cells $port]
  set best ""
  foreach first $names {
    set sharing [ports_through $first]
    foreach second $names {
      if {$second eq $first} {
        continue
      }
      lappend sharing {*}[ports_through $second]
    }
    set before [worst_score $sharing]
    set first_original [get_property [get_cells $first] ref_name]
    foreach second $names {
      if {[string compare $second $first] <= 0} {
        continue
      }
      set second_original [get_property [get_cells $second] ref_name]
      foreach first_cell $::input_delay_cells {
        replace_cell $first $first_cell
        foreach second_cell $::input_delay_cells {
          replace_cell $second $second_cell
          set own [window_score $port]
          if {$own > $own_best && [worst_score $sharing] > $before} {
            set own_best $own
            set best [list $first $first_original $first_cell $second $second_original $second_cell]
          }
        }
        replace_cell $second $second_original
      }
      replace_cell $first $first_original
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best first first_original first_cell second second_original second_cell
  replace_cell $first $first_cell
  replace_cell $second $second_cell
  puts [format "eco: %s delay %s %s to %s and %s %s to %s, %.3f ns to the nearer target" \
          [get_full_name $port] $first $first_original $first_cell $second $second_original \
          $second_cell $own_best]
  return 1
}

# delay cells and buffers on an input's longest path at the setup corner and its
# shortest at each hold corner
proc window_cells {port} {
  set names {}
  set paths [find_timing_paths -from $port -path_delay max -corner $::setup_corner \
               -group_path_count 1 -endpoint_path_count 1]
  foreach corner $::hold_corners {
    lappend paths {*}[find_timing_paths -from $port -path_delay min -corner $corner \
                        -group_path_count 1 -endpoint_path_count 1]
  }
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in $::input_delay_cells && [get_full_name $cell] ni $names} {
        lappend names [get_full_name $cell]
      }
    }
  }
  return $names
}

# the window inputs whose paths pass through a cell
proc ports_through {name} {
  set ports {}
  foreach point [get_fanin -to [get_pins $name/A] -startpoints_only -flat] {
    if {[get_full_name $point] in $::window_port_names} {
      lappend ports [get_ports [get_full_name $point]]
    }
  }
  return $ports
}

proc worst_score {ports} {
  set worst ""
  foreach port $ports {
    set score [window_score $port]
    if {$worst eq "" || $score < $worst} {
      set worst $score
    }
  }
  return $worst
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
