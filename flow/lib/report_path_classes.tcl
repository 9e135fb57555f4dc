source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
load_settings
set_threads

set stage $env(REPORT_STAGE)
open_stage $stage

if {$stage ni {place}} {
  set ::clock_tree_built 1
}
read_constraints func
if {$stage in {place cts}} {
  estimate_parasitics -placement
} else {
  read_parasitics $stage
}

# unit of a pin: its top-level instance, with the stream or engine index dropped
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+?)(_[0-9]+)?[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^g_engine\[[0-9]+\]\.(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

# class of a path from its start and end
proc path_class {start end} {
  if {[string match "*u_sram/*" $start]} {
    return "sram read data"
  }
  if {[string match "*u_sram/*" $end]} {
    return "sram inputs"
  }
  if {[regexp {^(hit[0-3]_|trk_)} $start]} {
    return "input ports"
  }
  if {[regexp {^trg_} $end]} {
    return "output ports"
  }
  switch -- [unit_of $end] {
    u_edge_pairing { return "pairing decision" }
    u_charge_conversion { return "multiply and offset" }
    u_sort_engine { return "sort engine" }
    u_slot_allocator - u_write_crossbar - u_track_queue { return "allocator, crossbar and queues" }
  }
  return "[unit_of $start] to [unit_of $end]"
}

set slack_window 6.0
set out [open [report_file ${stage}_path_classes.rpt] w]
puts $out "# $stage, func, setup at $setup_corner; worst slack and count of endpoints by class and by unit"

# every endpoint of the two functional clocks, worst path each
set paths [find_timing_paths -path_delay max -corner $setup_corner -group_path_count 100000 \
             -endpoint_path_count 1 -slack_max $slack_window]
set slacks {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lappend slacks $slack
  set class [path_class $start $end]
  set unit [unit_of $end]
  foreach {table key} [list class $class unit $unit] {
    if {![info exists worst($table,$key)] || $slack < [lindex $worst($table,$key) 0]} {
      set worst($table,$key) [list $slack $start $end]
    }
    incr count($table,$key)
  }
}

foreach table {class unit} {
  puts $out "\n# by $table, endpoints within $slack_window ns of failing"
  puts $out [format "%-40s %8s %6s  %s" $table worst count "worst path"]
  set rows {}
  foreach name [array names worst $table,*] {
    lappend rows [list [lindex [split $name ,] 1] {*}$worst($name) $count($name)]
  }
  foreach row [lsort -real -index 1 $rows] {
    lassign $row key slack start end number
    puts $out [format "%-40s %8.3f %6d  %s -> %s" $key $slack $number $start $end]
  }
}

# slack histogram, 0.1 ns bins
puts $out "\n# setup slack histogram, endpoints within $slack_window ns of failing"
puts $out [format "%-16s %6s" "slack (ns)" endpoints]
foreach slack $slacks {
  set bin [expr {int(floor($slack * 10.0))}]
  incr histogram($bin)
}
foreach bin [lsort -integer [array names histogram]] {
  puts $out [format "%6.1f to %6.1f %6d" [expr {$bin / 10.0}] [expr {($bin + 1) / 10.0}] $histogram($bin)]
}

# recovery and removal
puts $out "\n# recovery and removal, worst of each corner"
foreach {check delay corners} [list recovery max [list $setup_corner] removal min $hold_corners] {
  foreach corner $corners {
    set path [lindex [find_timing_paths -path_group asynchronous -path_delay $delay -corner $corner \
                        -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $check path at $corner"
    }
    puts $out [format "%-9s %-13s %8.3f  %s" $check $corner [get_property $path slack] \
                 [get_full_name [get_property $path endpoint]]]
  }
}
close $out
