source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
load_settings
set_threads

set views [flow_path VIEWS_DIR $root_dir/build/views]
set lef $views/$design.lef

open_stage final
write_abstract_lef -bloat_occupied_layers $lef.full

# The power straps occupy met5, so the abstract blocks met5 over the whole die
# too. The straps are the block's power pins and the chip routes over the block
# on met5, so that obstruction is dropped.
set in [open $lef.full]
set lines [split [read -nonewline $in] \n]
close $in
set out [open $lef w]
set obstruction 0
set layer ""
foreach line $lines {
  switch -regexp -matchvar match -- $line {
    {^\s*OBS\s*$} {
      set obstruction 1
    }
    {^\s*END\s*$} {
      set obstruction 0
      set layer ""
    }
    {^\s*LAYER\s+(\S+)} {
      if {$obstruction} {
        set layer [lindex $match 1]
      }
    }
  }
  if {$layer ne $power_pin_layer} {
    puts $out $line
  }
}
close $out
file delete $lef.full
