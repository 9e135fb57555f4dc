# settings of a stage, then those of the layout variant where it has its own
proc load_stage_settings {stage} {
  uplevel #0 [list source $::flow_dir/settings/$stage.tcl]
  set variant $::flow_dir/settings/$::layout_variant/$stage.tcl
  if {$::layout_variant ne "main" && [file exists $variant]} {
    uplevel #0 [list source $variant]
  }
}

proc load_settings {} {
  foreach stage {floorplan scan place} {
    load_stage_settings $stage
  }
}

proc set_threads {} {
  set count 4
  if {[info exists ::env(FLOW_THREADS)]} {
    set count $::env(FLOW_THREADS)
  }
  set_thread_count $count
}

proc read_kit {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
}

proc open_stage {stage} {
  read_kit
  read_db $::build_dir/$stage.odb
  set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
  file mkdir $::build_dir
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  write_verilog $::build_dir/$stage.v
}

proc read_constraints {mode} {
  read_sdc $::sdc_dir/$mode.sdc
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# parasitics extracted from a routed stage, one file a corner
proc read_parasitics {stage} {
  foreach corner $::corners {
    read_spef -corner $corner $::spef_dir/${stage}_$corner.spef
  }
}

proc report_file {name} {
  file mkdir $::report_dir
  return $::report_dir/$name
}

proc dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc microns {value} {
  return [expr {double($value) / [dbu]}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# exactly one macro instance whose name matches the pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# worst and total slack of each clock: setup at the slow corner, hold at the hold corners
proc clock_slack_summary {mode out} {
  set checks [list [list setup max $::setup_corner]]
  foreach corner $::hold_corners {
    lappend checks [list hold min $corner]
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach check $checks {
      lassign $check kind delay corner
      set worst ""
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_group $name -path_delay $delay -corner $corner \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      if {$worst ne ""} {
        puts $out [format "%-8s %-15s %-5s %-13s %9.3f %10.3f %7d" \
                     $mode $name $kind $corner $worst $total $failing]
      }
    }
  }
}

# every supply pin on its net, and each supply net in one piece
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] supply pins unconnected, first [lindex $loose 0]"
  }
  foreach net [list $::power_net $::ground_net] {
    if {![check_power_grid -net $net]} {
      error "supply net $net is not connected in one piece"
    }
  }
}

# decap in the free rows, fill in the rest
# Decap cells carry npc, so the tie cells' padding is given to fill cells alone.
proc place_decap_and_fill {} {
  filler_placement [concat $::decap_cells $::fill_cells]
  set block [ord::get_db_block]
  set pad [expr {$::tie_padding * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::tie_cell} {
      set box [$inst getBBox]
      dict lappend ties [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::decap_cells} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $ties [$box yMin]]} {
      continue
    }
    foreach span [dict get $ties [$box yMin]] {
      if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "decap: $removed cells beside tie cells replaced by fill"
  filler_placement $::fill_cells
  set_placement_padding -masters $::tie_cell -left 0 -right 0
}
