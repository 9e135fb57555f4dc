source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/lib/common.tcl
load_settings
set_threads

# Worst setup and hold of the patch's paths in every mode: through each used spare's
# output and into each rewired register input. Run on the release's layout, the spares
# are absent and only the register inputs are reported, for a comparison.
set stage final
set mode $env(REPORT_MODE)
open_stage $stage
set ::clock_tree_built 1
read_constraints $mode
read_parasitics $stage

set spares {}
set sinks {}
set stream [open $env(ECO_PATCH_POINTS)]
while {[gets $stream line] >= 0} {
  lassign $line kind name
  if {$kind eq "spare"} {
    lappend spares $name
  } else {
    lappend sinks $name
  }
}
close $stream

proc worst {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner {*}$args]
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set out [open $env(ECO_PATCH_TIMING) a]
foreach name $spares {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -of_objects [get_cells $name] -filter "name == [[$iterm getMTerm] getName]"]
    set setup [worst max $setup_corner -through $pin]
    set hold [join [lmap corner $hold_corners {worst min $corner -through $pin}] " / "]
    puts $out [format "%-8s %-46s setup %9s  hold %s" $mode "$name/[[$iterm getMTerm] getName]" $setup $hold]
  }
}
foreach name $sinks {
  set pin [get_pins $name]
  set setup [worst max $setup_corner -to $pin]
  set hold [join [lmap corner $hold_corners {worst min $corner -to $pin}] " / "]
  puts $out [format "%-8s %-46s setup %9s  hold %s" $mode $name $setup $hold]
}
close $out
