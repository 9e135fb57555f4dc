source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/clock.tcl
load_settings
set_threads

set stage final
if {[info exists env(CHECK_STAGE)]} {
  set stage $env(CHECK_STAGE)
}
set clock clk_hit
set controller u_occ_hit
if {[info exists env(CHECK_CLOCK)]} {
  lassign $env(CHECK_CLOCK) clock controller
}
set out_file $env(CHECK_REPORT)
set segment_file $env(CHECK_SEGMENTS)

open_stage $stage
set ::clock_tree_built 1
read_constraints func
if {[file exists $spef_dir/${stage}_$setup_corner.spef]} {
  read_parasitics $stage
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set block [ord::get_db_block]

# latest arrival at a pin of the signal that the clock's rising edge launches
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set latest ""
  if {![regexp "\\($::clock \\^\\) r (\[-0-9.\]+|---):(\[-0-9.\]+|---) f (\[-0-9.\]+|---):(\[-0-9.\]+|---)" \
          $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  foreach value [list $rise_late $fall_late] {
    if {$value ne "---" && ($latest eq "" || $value > $latest)} {
      set latest $value
    }
  }
  return $latest
}

proc tree_cell {master} {
  return [regexp {__(clkinv|clkbuf|inv|buf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|sdlclkp|dlclkp)_[0-9]+$} $master]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# sink groups
proc sink_group {inst path_gates} {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    if {[llength $path_gates]} {
      return sram_gated
    }
    return sram_direct
  }
  if {[regexp {^u_hit_input_[0-9]} $name] || [regexp {^u_hit_input\[} $name]} {
    return hit_input
  }
  if {[llength $path_gates]} {
    return gated
  }
  return ungated
}

# walk the tree from the controller's mux
# an earlier layout names another output pin (release 1.2: u_mux.u_cell/X)
if {[info exists env(CHECK_OUTPUT_PIN)]} {
  set controller_output_pin $env(CHECK_OUTPUT_PIN)
}
set root [get_pins $controller.$controller_output_pin]
set root_iterm [sta::sta_to_db_pin $root]
set root_arrival [late_arrival $root $setup_corner]
set segments [open $segment_file w]
set die [$block getDieArea]
puts $segments [format "die,%.1f,%.1f,%.1f,%.1f" [microns [$die xMin]] [microns [$die yMin]] \
                  [microns [$die xMax]] [microns [$die yMax]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $segments [format "macro,%.1f,%.1f,%.1f,%.1f,%s" [microns [$box xMin]] [microns [$box yMin]] \
                      [microns [$box xMax]] [microns [$box yMax]] [$inst getName]]
  }
}
lassign [inst_center [$root_iterm getInst]] x y
puts $segments [format "root,%.1f,%.1f" [microns $x] [microns $y]]
set port [[$block findBTerm $clock] getBBox]
puts $segments [format "pin,%.1f,%.1f" [microns [expr {([$port xMin] + [$port xMax]) / 2}]] \
                  [microns [expr {([$port yMin] + [$port yMax]) / 2}]]]

set queue [list [list $root_iterm 0 {} 0.0 {}]]
set sinks {}
array set level_cells {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item driver level gates cell_delay chain
  lappend chain [pin_name $driver]
  set net [$driver getNet]
  set driver_pin [get_pins [pin_name $driver]]
  set out_arrival [late_arrival $driver_pin $setup_corner]
  lassign [inst_center [$driver getInst]] driver_x driver_y
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [microns [$wire getLength]]
  } else {
    # half perimeter of the pins before routing
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [load_location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set length [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  }
  set fanout 0
  set wire_delay 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set load_arrival [late_arrival [get_pins [pin_name $iterm]] $setup_corner]
    if {$load_arrival ne "" && $out_arrival ne ""} {
      set wire_delay [expr {max($wire_delay, $load_arrival - $out_arrival)}]
    }
    lassign [load_location $iterm] load_x load_y
    puts $segments [format "wire,%d,%.1f,%.1f,%.1f,%.1f" [expr {$level + 1}] [microns $driver_x] \
                      [microns $driver_y] [microns $load_x] [microns $load_y]]
    set output [output_pin $inst]
    if {[tree_cell $master] && $output ne ""} {
      set next_gates $gates
      if {[regexp {dlclkp} $master]} {
        lappend next_gates [$inst getName]
      }
      set delay 0.0
      set later [late_arrival [get_pins [pin_name $output]] $setup_corner]
      if {$later ne "" && $load_arrival ne ""} {
        set delay [expr {$later - $load_arrival}]
      }
      lappend queue [list $output [expr {$level + 1}] $next_gates $delay $chain]
      lappend level_cells([expr {$level + 1}]) [list $master $delay]
    } elseif {[regexp {^sky130_fd_sc_hd__dl} $master] && [string match "*GATE*" [[$iterm getMTerm] getName]]} {
      # lockup latches hang on the root and are no sinks of the functional tree
      continue
    } else {
      set group [sink_group $inst $gates]
      puts $segments [format "sink,%.1f,%.1f,%s" [microns $load_x] [microns $load_y] $group]
      lappend sinks [list [pin_name $iterm] [expr {$level + 1}] $group $load_arrival \
                       $chain]
    }
  }
  lappend level_nets($level) [list $fanout $length $wire_delay $out_arrival]
}
close $segments

set out [open $out_file w]
puts $out "# $clock below $controller, $stage, func mode, $parasitics; times at $setup_corner in ns"
puts $out [format "# controller output %s at %.3f ns" [get_full_name $root] $root_arrival]
puts $out ""
puts $out "## levels (level 0 is the net that the controller drives)"
puts $out [format "%5s %5s %-44s %8s %8s %9s %9s %9s %9s" level cells masters fanout_avg fanout_max \
             wire_um_avg cell_ns_avg wire_ns_max out_latest]
foreach level [lsort -integer [array names level_nets]] {
  set nets $level_nets($level)
  set count [llength $nets]
  set fanouts [lmap row $nets {lindex $row 0}]
  set lengths [lmap row $nets {lindex $row 1}]
  set wire_delays [lmap row $nets {lindex $row 2}]
  set masters {}
  set cell_delay 0.0
  if {$level > 0} {
    array unset count_by_master
    foreach row $level_cells($level) {
      set short [regsub {^sky130_fd_sc_hd__} [lindex $row 0] {}]
      incr count_by_master($short)
      set cell_delay [expr {$cell_delay + [lindex $row 1]}]
    }
    set cell_delay [expr {$cell_delay / [llength $level_cells($level)]}]
    foreach master [lsort [array names count_by_master]] {
      lappend masters "$master:$count_by_master($master)"
    }
  } else {
    set masters [list [regsub {^sky130_fd_sc_hd__} [get_property [get_cells -of_objects $root] ref_name] {}]]
  }
  set arrivals [lmap row $nets {lindex $row 3}]
  puts $out [format "%5d %5d %-44s %8.1f %8d %9.1f %9.3f %9.3f %9.3f" $level $count [join $masters " "] \
               [expr {[tcl::mathop::+ {*}$fanouts] / double($count)}] [tcl::mathfunc::max {*}$fanouts] \
               [expr {[tcl::mathop::+ {*}$lengths] / $count}] $cell_delay [tcl::mathfunc::max {*}$wire_delays] \
               [tcl::mathfunc::max {*}$arrivals]]
}

# depth and latency of each sink group
puts $out ""
puts $out "## sink groups: cells between the controller and the sink, latency at $setup_corner"
puts $out [format "%-12s %6s %9s %9s %9s %9s %9s" group sinks depth_min depth_max latency_min latency_mean latency_max]
foreach group {ungated gated hit_input sram_gated sram_direct} {
  set rows [lsearch -all -inline -index 2 $sinks $group]
  if {![llength $rows]} {
    continue
  }
  set depths [lmap row $rows {lindex $row 1}]
  set latencies [lmap row $rows {lindex $row 3}]
  puts $out [format "%-12s %6d %9d %9d %9.3f %9.3f %9.3f" $group [llength $rows] \
               [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
               [tcl::mathfunc::min {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
               [tcl::mathfunc::max {*}$latencies]]
}
puts $out ""
puts $out "## depth histogram: sinks by cells between the controller and the sink"
foreach depth [lsort -integer -unique [lmap row $sinks {lindex $row 1}]] {
  set rows [lsearch -all -inline -index 1 -integer $sinks $depth]
  set by_group {}
  foreach group {ungated gated hit_input sram_gated sram_direct} {
    set count [llength [lsearch -all -index 2 $rows $group]]
    if {$count} {
      lappend by_group "$group:$count"
    }
  }
  puts $out [format "%5d %6d  %s" $depth [llength $rows] [join $by_group " "]]
}

# latency histograms from the clock pin, midway between early and late as the clock-tree check reads it
foreach corner [list $setup_corner [lindex $hold_corners end]] {
  set latencies [lmap row [sink_latencies $clock $corner] {lindex $row 1}]
  set low [expr {floor([tcl::mathfunc::min {*}$latencies] * 20) / 20.0}]
  puts $out ""
  puts $out "## latency histogram at $corner, bins of 50 ps from the clock pin"
  array unset bins
  foreach latency $latencies {
    incr bins([expr {int(($latency - $low) * 20)}])
  }
  foreach bin [lsort -integer [array names bins]] {
    puts $out [format "%6.2f %6d" [expr {$low + $bin * 0.05}] $bins($bin)]
  }
}

# the latest sink and its path
set latest [lindex [lsort -real -index 3 $sinks] end]
puts $out ""
puts $out "## latest sink at $setup_corner: [lindex $latest 0] ([lindex $latest 2], depth [lindex $latest 1])"
puts $out [format "%-60s %-22s %9s %9s" pin master arrival um_from_last]
set last ""
foreach name [concat [lindex $latest 4] [list [lindex $latest 0]]] {
  set pin [get_pins $name]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [inst_center $inst] x y
  set distance ""
  if {$last ne ""} {
    set distance [format "%.0f" [microns [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]]]
  }
  set last [list $x $y]
  puts $out [format "%-60s %-22s %9.3f %9s" $name [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] \
               [late_arrival $pin $setup_corner] $distance]
}
close $out
puts "PASS clock-levels: [llength $sinks] sinks of $clock below $controller, report $out_file"
