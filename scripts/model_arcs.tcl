source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/lib/common.tcl
load_settings
set_threads

set side $env(MODEL_ARCS_SIDE)
set corner $env(MODEL_ARCS_CORNER)
set report $env(MODEL_ARCS_REPORT)
set constraint_mode $main_mode
if {[info exists env(MODEL_ARCS_MODE)] && $env(MODEL_ARCS_MODE) ne ""} {
  set constraint_mode $env(MODEL_ARCS_MODE)
}

# Port budgets and driving cells are left out, as for the timing views: every
# port is timed from an ideal edge at the pin against its own clock.
proc read_without_budgets {sdc} {
  foreach command {set_input_delay set_output_delay set_driving_cell} {
    rename ::$command ::kept_$command
    proc ::$command {args} {}
  }
  set code [catch {read_sdc $sdc} message]
  foreach command {set_input_delay set_output_delay set_driving_cell} {
    rename ::$command {}
    rename ::kept_$command ::$command
  }
  if {$code} {
    error $message
  }
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend ports [get_full_name $pin]
    }
  }
  return $ports
}

proc clock_pin {clock} {
  return [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
}

proc real_clocks {} {
  set clocks {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      lappend clocks [get_name $clock]
    }
  }
  return [lsort $clocks]
}

proc sorted_ports {ports} {
  return [lsort -dictionary [lmap port $ports {get_full_name $port}]]
}

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc row {out kind name clock value {detail ""}} {
  puts $out [format "%-14s %-16s %-8s %10.4f %s" $kind $name $clock $value $detail]
  incr ::rows
}

proc pin_list {out} {
  set ::rows 0
  puts $out "section pins"
  foreach name [sorted_ports [get_ports *]] {
    set direction [get_property [get_ports $name] direction]
    if {$direction ni {power ground}} {
      row $out pin $name - 0 $direction
    }
  }
  puts $out "end pins $::rows"
}

# Each input is timed from 0 at its pin against one clock at a time, so the
# setup figure is the period less the slack and the hold figure the negative
# slack. Outputs give the arrival at the pin after the clock edge. A path
# that ends under a set_max_delay is listed as a bound, with its slack.
proc port_figures {out} {
  set clocked [clock_ports]
  set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clocked} continue
    set port
  }]
  set outputs [all_outputs]
  foreach clock [real_clocks] {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    set groups [list $clock asynchronous]

    foreach name [sorted_ports $inputs] {
      set port [get_ports $name]
      set path [worst_path -from $port -to [get_clocks $clock] -path_group $groups -path_delay max]
      if {$path ne ""} {
        row $out setup $name $clock [expr {$period - [get_property $path slack]}] \
          [get_full_name [get_property $path endpoint]]
      }
      set path [worst_path -from $port -to [get_clocks $clock] -path_group $groups -path_delay min]
      if {$path ne ""} {
        row $out hold $name $clock [expr {-[get_property $path slack]}] \
          [get_full_name [get_property $path endpoint]]
      }
      set path [worst_path -from $port -to [get_clocks $clock] -path_group [list "path delay"] -path_delay max]
      if {$path ne ""} {
        row $out bound $name $clock [get_property $path slack] [get_full_name [get_property $path endpoint]]
      }
    }

    foreach name [sorted_ports $outputs] {
      set port [get_ports $name]
      foreach {kind delay} {late max early min} {
        set path [worst_path -from [get_clocks $clock] -to $port -path_group $clock -path_delay $delay]
        if {$path ne ""} {
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          row $out $kind $name $clock $arrival [get_full_name [get_property $path startpoint]]
        }
      }
      set path [worst_path -from [get_clocks $clock] -to $port -path_group [list "path delay"] -path_delay max]
      if {$path ne ""} {
        row $out bound $name $clock [get_property $path slack] [get_full_name [get_property $path startpoint]]
      }
    }

    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
}

# earliest and latest latency of the rising edge, from report_clock_latency
proc insertion {out clock kind args} {
  with_output_to_variable text [list report_clock_latency -clocks $clock -digits 4 {*}$args]
  set rising 0
  foreach line [split $text \n] {
    if {[string match "rise -> rise*" $line]} {
      set rising 1
    } elseif {$rising && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
      row $out ${kind}_min [clock_pin $clock] $clock $early
      row $out ${kind}_max [clock_pin $clock] $clock $late
      return
    }
  }
  puts $out "unparsed insertion $clock"
}

# The pulse width and period checks report their worst pin only, so every
# other clock is stopped at its pin while one clock is reported.
proc pulse_and_period {out period_command} {
  foreach clock [real_clocks] {
    set others [lmap other [real_clocks] {
      if {$other eq $clock} continue
      clock_pin $other
    }]
    foreach other $others {
      set_case_analysis 0 [get_ports $other]
    }
    set period [get_property [get_clocks $clock] period]
    lassign [lmap edge [[lindex [get_clocks $clock] 0] waveform] {sta::time_sta_ui $edge}] rise fall
    array set width [list high [expr {$fall - $rise}] low [expr {$period - $fall + $rise}]]

    with_output_to_variable text [list report_check_types -min_pulse_width -verbose -digits 4]
    set sense ""
    set found 0
    foreach line [split $text \n] {
      if {[regexp {required pulse width \((high|low)\)} $line -> sense]} {
      } elseif {$sense ne "" && [regexp {^\s*([-0-9.]+)\s+slack} $line -> slack]} {
        row $out pulse [clock_pin $clock] $clock [expr {$width($sense) - $slack}] $sense
        set found 1
        break
      }
    }
    if {!$found && [string trim $text] ne ""} {
      puts $out "unparsed pulse $clock"
    }

    set value [{*}$period_command $clock]
    if {$value eq "unparsed"} {
      puts $out "unparsed period $clock"
    } elseif {$value ne ""} {
      row $out period [clock_pin $clock] $clock $value
    }

    foreach other $others {
      unset_case_analysis [get_ports $other]
    }
  }
}

# The period that the clock's own paths need, half-cycle paths included, with
# the clock's uncertainty. The report gives two decimals.
proc block_period {clock} {
  with_output_to_variable text [list report_clock_min_period -clocks $clock]
  if {[string trim $text] eq ""} {
    return ""
  }
  if {![regexp {period_min = ([-0-9.]+)} $text -> value]} {
    return "unparsed"
  }
  return $value
}

proc measured_period {clock} {
  return $::periods($clock)
}

proc model_period {clock} {
  with_output_to_variable text [list report_check_types -min_period -verbose -digits 4]
  if {[string trim $text] eq ""} {
    return ""
  }
  if {![regexp {([-0-9.]+)\s+min period} $text -> value]} {
    return "unparsed"
  }
  return [expr {abs($value)}]
}

set out [open $report w]
puts $out "# $side $corner $constraint_mode"

if {$side eq "block"} {
  define_corners $corner
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $env(MODEL_ARCS_DEF)
  set ::clock_tree_built 1
  read_without_budgets $sdc_dir/$constraint_mode.sdc
  read_spef -corner $corner $env(MODEL_ARCS_SPEF)
  foreach clock [real_clocks] {
    set_propagated_clock [get_clocks $clock]
  }

  foreach clock [real_clocks] {
    set periods($clock) [block_period $clock]
  }

  pin_list $out

  # The top adds its own uncertainty where it times the model's pins.
  set_clock_uncertainty 0 [all_clocks]
  set ::rows 0
  puts $out "section ports"
  port_figures $out
  puts $out "end ports $::rows"

  # The model's insertion is its nominal tree, so it is held against the
  # block's without derates.
  set ::rows 0
  puts $out "section insertion"
  foreach clock [real_clocks] {
    insertion $out $clock derated
  }
  unset_timing_derate
  foreach clock [real_clocks] {
    insertion $out $clock insertion
  }
  read_sdc $sdc_dir/derates.sdc
  puts $out "end insertion $::rows"

  set ::rows 0
  puts $out "section pulses"
  pulse_and_period $out measured_period
  puts $out "end pulses $::rows"
} else {
  read_lef $tech_lef
  read_lef $env(MODEL_ARCS_LEF)
  read_liberty $env(MODEL_ARCS_LIB)

  # a top with the block alone, its pins wired to ports of the same names
  set in [open $env(MODEL_ARCS_LIB)]
  set text [read $in]
  close $in
  set directions [dict create]
  set bits [dict create]
  foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
      set name $base
    }
    dict set directions $name $direction
  }
  set top [file rootname $report]_top.v
  set wrapper [open $top w]
  puts $wrapper "module model_top ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
      set indices [lsort -integer [dict get $bits $name]]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    puts $wrapper "  $direction $range$name;"
  }
  puts $wrapper "  $design u_block ([join [lmap name [dict keys $directions] {string cat . $name ( $name )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $top
  link_design model_top

  # The top reads the block's clocks, derates and output load. The block's
  # exceptions and SRAM derates are inside the model.
  foreach file {clocks.sdc derates.sdc drivers_and_loads.sdc} {
    read_without_budgets $sdc_dir/$file
  }
  foreach clock [real_clocks] {
    set_propagated_clock [get_clocks $clock]
  }

  pin_list $out
  set_clock_uncertainty 0 [all_clocks]
  set ::rows 0
  puts $out "section ports"
  port_figures $out
  puts $out "end ports $::rows"

  set ::rows 0
  puts $out "section insertion"
  foreach clock [real_clocks] {
    insertion $out $clock insertion -include_internal_latency
  }
  puts $out "end insertion $::rows"

  set ::rows 0
  puts $out "section pulses"
  pulse_and_period $out model_period
  puts $out "end pulses $::rows"
}
close $out
