source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/clock.tcl
load_settings
set_threads

set stage final
if {[info exists env(CHECK_STAGE)]} {
  set stage $env(CHECK_STAGE)
}
set out_file $env(CHECK_REPORT)

# limits of the statement of work and the specification's stage budget at ss
# The statement of work allows 3.5 ns of insertion and 0.6 ns of skew. The routed layout is
# held to 3.3 ns so that the spread between layouts of one netlist stays inside it, and
# since release 2.0 to 0.5 ns of skew (specification, section "Clock structure and insertion
# budget"). At ff every stage is about 2.6 times faster.
set skew_limit 0.5
set insertion_limit 3.3
array set budget {to_controller 0.60 controller 0.45 tree 2.15}
set ff_speedup 2.6

open_stage $stage
set ::clock_tree_built 1
read_constraints func
read_parasitics $stage

set failures 0

# A bad layout for the check's own test: every clock buffer and inverter at its weakest size,
# and the controllers' output nand at a smaller one.
if {[info exists env(CHECK_WEAK_TREE)]} {
  set weakened 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    foreach kind {clkinv clkbuf} {
      if {[string match sky130_fd_sc_hd__${kind}_* $master] && $master ne "sky130_fd_sc_hd__${kind}_1"} {
        unset_dont_touch $inst
        replace_cell $inst sky130_fd_sc_hd__${kind}_1
        incr weakened
      }
    }
  }
  puts "note: $weakened clock buffers and inverters set to their weakest size"
  foreach controller {u_occ_hit u_occ_lnk} {
    unset_dont_touch [get_cells $controller.u_mux.u_cell]
    replace_cell [get_cells $controller.u_mux.u_cell] sky130_fd_sc_hd__nand2_2
  }
}

# controller cells on the PLL clock's path, at the sizes of the RTL
foreach controller {u_occ_hit u_occ_lnk} {
  foreach {cell master} {u_mux.u_clk0_nand sky130_fd_sc_hd__nand3_4 u_mux.u_cell sky130_fd_sc_hd__nand2_8} {
    set found [get_property [get_cells $controller.$cell] ref_name]
    if {$found ne $master} {
      puts "FAIL $controller.$cell: $found, not $master"
      incr failures
    }
  }
}

proc midway {arrival} {
  if {$arrival eq ""} {
    return ""
  }
  return [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
}

set out [open $out_file w]
puts $out "# $stage, func mode, extracted parasitics; latency from the clock pin in ns, midway between early and late"
puts $out [format "%-8s %-13s %6s %7s %7s %7s %7s %9s %9s %7s" \
             clock corner sinks min max mean skew to_occ occ tree]
foreach {clock controller} {clk_hit u_occ_hit clk_lnk u_occ_lnk} {
  set gate_pin [get_pins $controller.$controller_clock_pin]
  set mux_pin [get_pins $controller.$controller_output_pin]
  if {[llength $gate_pin] != 1 || [llength $mux_pin] != 1} {
    puts "FAIL $clock: controller pins of $controller not found"
    incr failures
    continue
  }
  foreach corner $corners {
    set latencies [lsort -real -index 1 [sink_latencies $clock $corner]]
    set sink_count [llength [clock_sinks $clock]]
    if {[llength $latencies] == 0 || [llength $latencies] != $sink_count} {
      puts "FAIL $clock $corner: [llength $latencies] of $sink_count sinks have an arrival"
      incr failures
      continue
    }
    set minimum [lindex $latencies 0 1]
    set maximum [lindex $latencies end 1]
    set skew [expr {$maximum - $minimum}]
    set at_gate [midway [clock_arrival $gate_pin $clock $corner]]
    set at_mux [midway [clock_arrival $mux_pin $clock $corner]]
    if {$at_gate eq "" || $at_mux eq ""} {
      puts "FAIL $clock $corner: no arrival at the controller"
      incr failures
      continue
    }
    set stages(to_controller) $at_gate
    set stages(controller) [expr {$at_mux - $at_gate}]
    set stages(tree) [expr {$maximum - $at_mux}]
    puts $out [format "%-8s %-13s %6d %7.3f %7.3f %7.3f %7.3f %9.3f %9.3f %7.3f" \
                 $clock $corner [llength $latencies] $minimum $maximum [mean_latency $latencies] $skew \
                 $stages(to_controller) $stages(controller) $stages(tree)]
    if {$skew > $skew_limit} {
      puts [format "FAIL %s %s: skew %.3f ns over %.1f ns" $clock $corner $skew $skew_limit]
      incr failures
    }
    if {$maximum > $insertion_limit} {
      puts [format "FAIL %s %s: insertion %.3f ns over %.3f ns at %s" $clock $corner $maximum \
              $insertion_limit [lindex $latencies end 0]]
      incr failures
    }
    if {$clock eq "clk_hit" && $corner in $hold_corners} {
      set scale [expr {$corner eq $setup_corner ? 1.0 : 1.0 / $ff_speedup}]
      foreach part {to_controller controller tree} {
        puts [format "note %s %s: %s takes %.3f ns against a budget of %.3f ns" $clock $corner $part \
                $stages($part) [expr {$budget($part) * $scale}]]
      }
    }
  }
}

# scan_clk reaches every scan flop through both controllers in shift mode, so its two
# trees are held to the skew limit together
enable_held_select_arcs
read_constraints shift
read_parasitics $stage
puts $out "\n# shift mode: scan_clk through both controllers"
foreach corner $corners {
  set latencies [lsort -real -index 1 [sink_latencies scan_clk $corner]]
  set sink_count [llength [clock_sinks scan_clk]]
  if {[llength $latencies] == 0 || [llength $latencies] != $sink_count} {
    puts "FAIL scan_clk $corner: [llength $latencies] of $sink_count sinks have an arrival"
    incr failures
    continue
  }
  set minimum [lindex $latencies 0 1]
  set maximum [lindex $latencies end 1]
  set skew [expr {$maximum - $minimum}]
  puts $out [format "%-8s %-13s %6d %7.3f %7.3f %7.3f %7.3f" scan_clk $corner [llength $latencies] \
               $minimum $maximum [mean_latency $latencies] $skew]
  if {$skew > $skew_limit} {
    puts [format "FAIL scan_clk %s: skew %.3f ns over %.1f ns, %s to %s" $corner $skew $skew_limit \
            [lindex $latencies 0 0] [lindex $latencies end 0]]
    incr failures
  }
}
close $out

set text [read [set file [open $out_file]]]
close $file
puts -nonewline $text
if {$failures == 0} {
  puts "PASS clock-tree: skew and insertion within limits in every domain at every corner"
} else {
  puts "FAIL clock-tree: $failures limits missed"
}
