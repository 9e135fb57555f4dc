source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
load_settings
set_threads

set mode $env(VIEW_MODE)
set views [flow_path VIEWS_DIR $root_dir/build/views]
set sdc $views/${design}_$mode.sdc

# Port budgets follow the routed tree, as in the final timing reports.
open_stage final
set ::clock_tree_built 1
read_constraints $mode
read_parasitics final
write_sdc -map_hpins $sdc.full

# The written file names the libraries of this session, one a corner and the
# SRAM's under the flow's own names. Only the cell names are kept, so that the
# file reads with any corner's libraries.
set in [open $sdc.full]
set lines [split [read -nonewline $in] \n]
close $in
set out [open $sdc w]
set derates {}
foreach line $lines {
  regsub {\s-library\s+\S+} $line {} line
  if {[regsub -all {(get_lib_cells \{)[^/\}]+/} $line {\1*/} line]} {
    if {$line in $derates} {
      continue
    }
    lappend derates $line
  }
  puts $out $line
}
close $out
file delete $sdc.full
