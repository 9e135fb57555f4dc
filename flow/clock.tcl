# clock controllers at the middle of their registers
# Each controller's cells are moved to the middle of the box around the clock
# pins that its output reaches. The tree below it then reaches the farthest
# pins in the fewest stages, and the wire from the clock pin carries the rest of
# the insertion budget.
proc place_clock_controllers {} {
  set block [ord::get_db_block]
  foreach {controller clock} $::clock_controllers {
    set xs {}
    set ys {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lassign [inst_center [[sta::sta_to_db_pin $pin] getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      error "no register on $clock"
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set moved 0
    foreach inst [$block getInsts] {
      if {[string match "$controller.*" [$inst getName]]} {
        $inst setLocation $x $y
        incr moved
      }
    }
    puts [format "%s: %d cells at %.1f %.1f um, the middle of %d clock pins of %s" \
            $controller $moved [microns $x] [microns $y] [llength $xs] $clock]
  }
}

# functional clock gates split by location
# A gate with many registers is copied, each copy at the middle of a group of
# its registers, so that the tree behind each copy stays short. Every gate,
# copied or not, starts at the middle of its loads' clock pins, so that a gate
# in front of an SRAM port sits at the macro's clock pin rather than near the
# logic of its enable, and starts at the largest size, which the tree builder
# then sizes to its load.
proc split_clock_gates {} {
  set block [ord::get_db_block]
  set split 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $::clock_gate_pattern [$master getName]] || [string match "u_occ_*" [$inst getName]]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $::clock_gate_cell]
    set master [$inst getMaster]
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[load_location $iterm]]
      }
    }
    if {[llength $loads] <= $::clock_gate_max_loads} {
      $inst setLocation {*}[group_center $loads]
      continue
    }
    set groups [split_by_location $loads]
    set base [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set index 0
    foreach group $groups {
      lassign [group_center $group] x y
      if {$index == 0} {
        $inst setLocation $x $y
      } else {
        set copy [odb::dbInst_create $block $master ${base}_split$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        set net [odb::dbNet_create $block [$gated getName]_split$index]
        [$copy findITerm GCLK] connect $net
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
      }
      incr index
    }
    incr split
  }
  puts "clock gates: $split split into $copies more copies of at most $::clock_gate_max_loads loads"
}

# groups of at most the limit, by halving along the longer side
proc split_by_location {loads} {
  if {[llength $loads] <= $::clock_gate_max_loads} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]]] \
            [split_by_location [lrange $sorted $half end]]]
}

# clock pin of a load: its own shape on a macro, the cell's middle otherwise
proc load_location {iterm} {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [inst_center [$iterm getInst]]
}

proc group_center {group} {
  set x 0
  set y 0
  foreach load $group {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# trees below the controllers
# The builder starts at each clock pin and passes the controller's select, so
# the wire from the pin and the tree below the controller are built and
# balanced together. Each gated net gets a tree of its own, and the builder
# hangs the gate where the gate and that tree take the place of levels above
# the ungated registers.
proc build_clock_trees {} {
  set options [list -max_skew $::cts_max_skew -buf_list $::cts_cells]
  if {[info exists ::env(FLOW_CTS_OPTIONS)]} {
    lappend options {*}$::env(FLOW_CTS_OPTIONS)
  }
  clock_tree_synthesis {*}$options
}

# clock sinks behind a controller: register and SRAM clock pins, lockup
# latches aside
proc clock_sinks {clock} {
  set sinks {}
  set lockup [regsub {_[0-9]+$} $::lockup_cell {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match "u_occ_*" $name] && ![string match ${lockup}_* $master]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# latency of each sink, midway between early and late as for the port budgets
proc sink_latencies {clock corner} {
  set latencies {}
  foreach pin [clock_sinks $clock] {
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      lappend latencies [list [get_full_name $pin] [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]]
    }
  }
  return $latencies
}

proc mean_latency {latencies} {
  set sum 0.0
  foreach row $latencies {
    set sum [expr {$sum + [lindex $row 1]}]
  }
  return [expr {$sum / [llength $latencies]}]
}

# SRAM clock pins brought to the mean sink
# The tree builder balances a gate's branch as a whole, and a gate in front of one
# SRAM port is a branch of one sink whose gate stands in for tree levels. Such a
# port came out up to 0.35 ns before the mean sink (release 1.5's u_hit_ram_0 write
# port). A pin more than the tolerance early gets delay cells in front of it, each
# sized to leave the smallest gap to the mean.
proc balance_macro_clocks {clock} {
  set corner $::setup_corner
  set latencies [sink_latencies $clock $corner]
  set mean [mean_latency $latencies]
  set added 0
  foreach row $latencies {
    lassign $row name latency
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set location [load_location [sta::sta_to_db_pin $pin]]
    set location [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
    set cells 0
    while {$mean - [pin_latency $pin $clock $corner] > $::macro_clock_tolerance} {
      if {$cells >= $::macro_clock_max_delay_cells} {
        error [format "%s: %.3f ns before the mean after %d delay cells" $name \
                 [expr {$mean - [pin_latency $pin $clock $corner]}] $cells]
      }
      set cell [insert_buffer -buffer_cell [lindex $::macro_clock_delay_cells 0] -load_pins $pin \
                  -location $location -buffer_name macro_clock_delay -net_name macro_clock_delay]
      set cell_name [get_name $cell]
      set best ""
      foreach size $::macro_clock_delay_cells {
        replace_cell $cell_name $size
        set gap [expr {abs($mean - [pin_latency $pin $clock $corner])}]
        if {$best eq "" || $gap < $best_gap} {
          set best $size
          set best_gap $gap
        }
      }
      replace_cell $cell_name $best
      set_dont_touch $cell
      incr cells
    }
    if {$cells > 0} {
      puts [format "%s: %s %.3f ns before the mean of %.3f ns, now %.3f ns after %d delay cells" $clock $name \
              [expr {$mean - $latency}] $mean [expr {[pin_latency $pin $clock $corner] - $mean}] $cells]
    }
    incr added $cells
  }
  puts "$clock: $added delay cells in front of SRAM clock pins"
}

proc pin_latency {pin clock corner} {
  estimate_parasitics -placement
  lassign [clock_arrival $pin $clock $corner] early late
  return [expr {($early + $late) / 2.0}]
}

# The func and capture constraints disable the held side of each controller's
# select. Where scan_clk is traced on top of them, those arcs are enabled again.
proc enable_held_select_arcs {} {
  foreach {controller clock} $::clock_controllers {
    foreach {cell from to} $::controller_held_arcs {
      unset_disable_timing -from $from -to $to [get_cells $controller.$cell]
    }
  }
}

# scan clock into the link controller
# In shift mode scan_clk reaches both trees, and the link tree is far
# shorter than the hit tree. Delay cells in front of the link controller's
# scan_clk input bring its registers to the hit tree's mean, which the scan chain
# crossings, the skew limit and the port budgets of shift mode need. The
# select is set as in shift mode for this, so that scan_clk's own arrival at
# the registers is measured, through both controllers.
proc balance_scan_clock {} {
  set corner $::setup_corner
  foreach {controller clock} $::clock_controllers {
    set sinks($controller) [clock_sinks $clock]
  }
  create_clock -name scan_probe -period 40.0 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  set_case_analysis 1 [get_ports $::test_ports]
  enable_held_select_arcs

  set target [lindex $::clock_controllers 0]
  set delayed [lindex $::clock_controllers 2]
  set scan_in [get_pins $delayed.$::controller_scan_pin]
  set location [inst_center [[sta::sta_to_db_pin $scan_in] getInst]]
  set location [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
  set added 0
  while {1} {
    set gap [scan_clock_gap $sinks($target) $sinks($delayed)]
    puts [format "scan_clk: %s %.3f ns behind %s at %s after %d delay cells" \
            $delayed $gap $target $corner $added]
    if {$gap < $::scan_clock_tolerance} {
      break
    }
    if {$added >= $::scan_clock_max_delay_cells} {
      error "scan_clk: $gap ns left after $added delay cells"
    }

    # each new cell takes the size that leaves the smallest gap
    set cell [insert_buffer -buffer_cell [lindex $::scan_clock_delay_cells 0] -load_pins $scan_in \
                -location $location -buffer_name scan_clk_delay -net_name scan_clk_delay]
    set name [get_name $cell]
    set best ""
    foreach size $::scan_clock_delay_cells {
      replace_cell $name $size
      set left [expr {abs([scan_clock_gap $sinks($target) $sinks($delayed)])}]
      if {$best eq "" || $left < $best_left} {
        set best $size
        set best_left $left
      }
    }
    replace_cell $name $best
    set_dont_touch $cell
    incr added
  }
  set_case_analysis 0 [get_ports $::test_ports]
  delete_clock [get_clocks scan_probe]
}

# mean scan_clk arrival at the target's registers less that at the delayed ones'
proc scan_clock_gap {target_pins delayed_pins} {
  estimate_parasitics -placement
  foreach side {target delayed} {
    set sum 0.0
    foreach pin [set ${side}_pins] {
      lassign [clock_arrival $pin scan_probe $::setup_corner] early late
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    set mean($side) [expr {$sum / [llength [set ${side}_pins]]}]
  }
  return [expr {$mean(target) - $mean(delayed)}]
}

# lockup latches on the root of the hit tree
# A lockup latch that is clocked at a leaf opens up to a tree's depth after
# the link registers that follow it, which in func mode leaves the unused
# scan path into the link domain short of its bound. Clocked from the
# controller's output, the latch still holds for half a scan_clk period.
proc move_lockup_latches {} {
  set controller [lindex $::clock_controllers 0]
  set output [sta::sta_to_db_pin [get_pins $controller.$::controller_output_pin]]
  set mux [$output getInst]
  set root [$output getNet]
  lassign [inst_center $mux] x y
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      set gate [$inst findITerm GATE_N]
      $gate disconnect
      $gate connect $root
      # The latch moves beside the mux, and a buffer there keeps its clock
      # wire off the root net and its clock edge sharp.
      $inst setLocation $x $y
      insert_buffer -buffer_cell $::lockup_clock_buffer \
        -load_pins [get_pins [$inst getName]/GATE_N] -location [list [microns $x] [microns $y]] \
        -buffer_name lockup_clock -net_name lockup_clock
      incr moved
    }
  }
  puts "scan: $moved lockup latches on [$root getName]"
}

# insertion and skew of each domain at each corner
proc report_clock_trees {out clocks} {
  puts $out [format "%-8s %-13s %6s %7s %7s %7s %7s  %s" \
               clock corner sinks min max mean skew "earliest / latest"]
  foreach clock $clocks {
    foreach corner $::hold_corners {
      set latencies [lsort -real -index 1 [sink_latencies $clock $corner]]
      if {[llength $latencies] == 0} {
        continue
      }
      set first [lindex $latencies 0]
      set last [lindex $latencies end]
      puts $out [format "%-8s %-13s %6d %7.3f %7.3f %7.3f %7.3f  %s / %s" \
                   $clock $corner [llength $latencies] [lindex $first 1] [lindex $last 1] \
                   [mean_latency $latencies] [expr {[lindex $last 1] - [lindex $first 1]}] \
                   [lindex $first 0] [lindex $last 0]]
    }
  }
}
