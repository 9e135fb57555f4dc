source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
load_settings
set_threads

set views [flow_path VIEWS_DIR $root_dir/build/views]
open_stage final

# one line a spare cell, by cluster and kind, with its tie net
# A spare that a change has used, with an input off the tie net, is no longer listed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
set used 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_c([0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster kind]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_c${cluster}_low")} {
      set tied 0
    }
  }
  if {!$tied} {
    incr used
    continue
  }
  lassign [$inst getLocation] x y
  lappend rows [list [$inst getName] [[$inst getMaster] getName] \
                  [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
                  [$inst getOrient] spare_c${cluster}_low]
}
if {[llength $rows] == 0} {
  error "no spare cells in the final layout"
}
set out [open $views/${design}_spares.txt w]
puts $out "instance master x_um y_um orientation tie_net"
foreach row [lsort -index 0 $rows] {
  puts $out [join $row " "]
}
close $out
puts "spare cells: [llength $rows] in the list, $used used by a change"
