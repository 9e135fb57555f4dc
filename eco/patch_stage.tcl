source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/eco.tcl
source $root_dir/eco/scan_insert.tcl
load_settings
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
set_threads

# released routed database, with its parasitics
read_kit
read_db $env(ECO_START)
set_dont_use $::dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_constraints capture
foreach corner $corners {
  read_spef -corner $corner $env(ECO_START_SPEF)/final_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

source $env(ECO_PATCH).tcl

# start cells are locked, so that only new and resized cells move
set start_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $fill_cells} {
    lappend start_cells $inst
  }
}

eco_begin

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name]} {
      error "eco: no net $name in the released database"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the released database"
  }
  return $inst
}

# new cells and their nets
set new_cells {}
set clock_pins {}
foreach record [dict get $patch create] {
  set master [$db findMaster [dict get $record master]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $record master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $record name]]
  lappend new_cells $inst
  dict for {pin value} [dict get $record pins] {
    if {[dict exists $value leaves]} {
      lappend clock_pins [list $inst $pin [dict get $value leaves]]
      continue
    }
    [$inst findITerm $pin] connect [find_net $value]
  }
}

# rewired register inputs
foreach record [dict get $patch rewire] {
  set iterm [[find_inst [dict get $record instance]] findITerm [dict get $record pin]]
  $iterm disconnect
  $iterm connect [find_net [dict get $record to]]
}

# cells that nothing reads any more
foreach name [dict get $patch remove] {
  odb::dbInst_destroy [find_inst $name]
}
puts "eco: [llength $new_cells] cells added, [llength [dict get $patch remove]] removed,\
  [llength [dict get $patch rewire]] register inputs rewired"

# A new cell starts at the mean of the placed cells that share its nets, and
# a cell that meets only new cells starts at theirs.
proc placed_neighbours {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} {
        continue
      }
      lassign [dict get $placed $neighbour] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list $xs $ys]
}

set placed [dict create]
foreach inst $start_cells {
  dict set placed $inst [inst_center $inst]
}
set waiting $new_cells
while {[llength $waiting] > 0} {
  set next {}
  foreach inst $waiting {
    lassign [placed_neighbours $inst $placed] xs ys
    if {[llength $xs] == 0} {
      lappend next $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    place_new_cell $inst $x $y
    dict set placed $inst [list $x $y]
  }
  if {[llength $next] == [llength $waiting]} {
    error "eco: no placed neighbour for [lmap inst $next {$inst getName}]"
  }
  set waiting $next
}

# New logic on an input port gets a buffer of its own, so that it neither meets
# the port unbuffered nor loads the buffer and hold delay of the released path.
set port_loads [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [llength [$net getBTerms]] == 0} {
      continue
    }
    dict lappend port_loads [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
dict for {port pins} $port_loads {
  insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_pins $pins] \
    -buffer_name eco_port_buffer -net_name eco_port_net
}
puts "eco: [dict size $port_loads] input ports buffered for the new logic"

# new flops join the nearest leaf of their clock tree
foreach item $clock_pins {
  lassign $item inst pin leaves
  lassign [inst_center $inst] x y
  set best ""
  set best_distance ""
  foreach name $leaves {
    set net [find_net $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [inst_center [$iterm getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  [$inst findITerm $pin] connect $best
  puts "eco: [$inst getName] clocked from [$best getName], [microns $best_distance] um from its driver"
}

# new scan flops enter the nearest hit-domain chain after one of its flops
set new_flops {}
foreach inst $new_cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend new_flops $inst
  }
}
insert_scan_flops $new_flops $env(ECO_START_CHAINS) [report_file scan_chains.rpt]

# Every start cell is locked while the new cells are legalized and repaired.
# A start cell that repair resizes is then legalized with the new cells.
set masters [dict create]
foreach inst $start_cells {
  dict set masters $inst [[$inst getMaster] getName]
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
detailed_placement

# timing of the patched paths: the released parasitics, and none yet on the new nets
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > [report_file eco_patch_max.rpt]
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > [report_file eco_patch_min.rpt]

# Repairs move no cell, copy no gate, leave the clock tree alone and pad no
# released hold path that meets. Setup is repaired to the release's ECO margin,
# since routing the new nets moves neighbouring paths.
set repair_limits {-skip_remap -skip_buffer_removal -skip_gate_cloning -skip_last_gasp}
repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_limits {*}$env(ECO_SETUP_OPTIONS)
repair_timing -hold -hold_margin $hold_margin {*}$env(ECO_HOLD_OPTIONS)
set released_margin $eco_setup_margin
set eco_setup_margin 0
trim_input_delay
set eco_setup_margin $released_margin

# test pin trees, with the pins left free
unset_case_analysis [get_ports $test_ports]
repair_design
swap_npc_cells
set resized {}
foreach inst $start_cells {
  if {[[$inst getMaster] getName] ne [dict get $masters $inst]} {
    $inst setPlacementStatus PLACED
    lappend resized [$inst getName]
  }
}
puts "eco: [llength $resized] start cells resized"
detailed_placement
foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters $tie_cell -left 0 -right 0
check_placement
report_worst_slack -max
report_worst_slack -min

# incremental routing, antennas, fill
global_route -end_incremental
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
check_antennas -report_file [report_file eco_antenna.rpt]
filler_placement $fill_cells
global_connect
check_placement

save_stage patch
