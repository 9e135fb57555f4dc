set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/setup.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set floorplan_def [setting CHECK_FLOORPLAN_DEF $build_dir/floorplan.def]
set synth_netlist [setting CHECK_SYNTH_NETLIST $netlist]
set target [expr {$layout_variant eq "compact" ? 54.9 : 46.0}]
set tolerance 1.0

proc finish {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] utilization: $message"
  exit [expr {$ok ? 0 : 1}]
}

foreach file [list $floorplan_def $synth_netlist] {
  if {![file exists $file]} {
    finish 0 "no file $file"
  }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef_source
read_def $floorplan_def
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# core from the rows of the floorplan
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  finish 0 "$floorplan_def has no core rows"
}

# cells of the synthesized netlist
set stream [open $synth_netlist]
set text [read $stream]
close $stream
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set unknown {}
foreach {line master} [regexp -all -inline -line {^\s*(sky130_\w+)\s+\S} $text] {
  set view [$db findMaster $master]
  if {$view eq "NULL"} {
    lappend unknown $master
    continue
  }
  set area [expr {double([$view getWidth]) * [$view getHeight] / $micron / $micron}]
  if {[$view isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {[llength $unknown]} {
  finish 0 "no LEF view for [lsort -unique $unknown]"
}
if {$cells == 0 || $macros == 0} {
  finish 0 "$synth_netlist holds $cells cells and $macros macros"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.2f x %.2f um, %.0f um2, from %s" $core_width $core_height $core_area $floorplan_def]
puts [format "%d standard cells %.0f um2, %d macros %.0f um2, from %s" \
        $cells $cell_area $macros $macro_area $synth_netlist]
finish [expr {abs($utilization - $target) <= $tolerance}] \
  [format "starting utilization %.2f%%, target %.0f%% +- %.0f point" $utilization $target $tolerance]
