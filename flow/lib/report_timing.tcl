source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
load_settings
set_threads

set stage $env(REPORT_STAGE)
set mode $env(REPORT_MODE)
open_stage $stage

# Behind the tree the port budgets follow the propagated clocks, and routed
# stages are timed on extracted wires.
set clocks "ideal clocks"
if {$stage ni {place}} {
  set ::clock_tree_built 1
  set clocks "propagated clocks"
}
read_constraints $mode
if {$stage in {place cts}} {
  set parasitics "placement parasitics"
  estimate_parasitics -placement
} else {
  set parasitics "extracted parasitics"
  read_parasitics $stage
}

# slack by clock, corner and check
set file [report_file ${stage}_timing.rpt]
set new [expr {![file exists $file]}]
set out [open $file a]
if {$new} {
  puts $out "# $stage, $parasitics, $clocks; slack and tns in ns"
  puts $out [format "%-8s %-15s %-5s %-13s %9s %10s %7s" mode clock check corner wns tns failing]
}
clock_slack_summary $mode $out
close $out

check_setup -verbose -unconstrained_endpoints > [report_file ${stage}_unconstrained_${mode}.txt]
report_checks -path_delay max -corner $setup_corner -group_path_count 5 \
  > [report_file ${stage}_paths_${mode}.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_file ${stage}_electrical_${mode}.rpt]

# Each hit input may add delay up to its setup limit and must add at least
# its hold limit. Both are the path's own delay from the port, moved by the
# slack of its check.
proc port_path {port delay corner} {
  set paths [find_timing_paths -from $port -path_delay $delay -corner $corner \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set inside [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  return [list $inside [get_property $path slack]]
}

if {$mode eq $main_mode} {
  set out [open [report_file ${stage}_windows.rpt] w]
  puts $out "# hit inputs, delay from the port to the first register in ns, $clocks"
  puts $out [format "%-15s %7s %7s %7s %7s %7s %7s %7s %7s" port \
               max_ss allow_ss min_ss need_ss hold_ss min_ff need_ff hold_ff]
  set ports {}
  foreach port [get_ports {hit0_* hit1_* hit2_* hit3_*}] {
    lappend ports [get_full_name $port]
  }
  foreach port [lsort -dictionary $ports] {
    set row [list $port]
    lassign [port_path [get_ports $port] max $setup_corner] delay slack
    if {$delay eq ""} {
      error "no timed path from $port"
    }
    lappend row $delay [expr {$delay + $slack}]
    foreach corner $hold_corners {
      lassign [port_path [get_ports $port] min $corner] delay slack
      lappend row $delay [expr {$delay - $slack}] $slack
    }
    puts $out [format "%-15s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" {*}$row]
  }
  close $out
}

# insertion and skew of the built trees
if {$stage ni {place}} {
  source $flow_dir/clock.tcl
  set clocks {}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      lappend clocks [get_name $clock]
    }
  }
  set out [open [report_file ${stage}_clock_tree_${mode}.rpt] w]
  puts $out "# $stage, $mode, $parasitics; latency from the clock pin in ns, midway between early and late"
  report_clock_trees $out $clocks
  close $out
}
