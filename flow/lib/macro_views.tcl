source [file join [file dirname [file normalize [info script]]] .. setup.tcl]

file mkdir $view_dir

# lef: antenna gate area on every input pin
set in [open $sram_lef_source]
set out [open $sram_lef.tmp w]
set inputs 0
while {[gets $in line] >= 0} {
  puts $out $line
  if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    puts $out "      ANTENNAGATEAREA $sram_antenna_gate_area ;"
    incr inputs
  }
}
close $in
close $out
if {$inputs == 0} {
  error "no input pin found in $sram_lef_source"
}
file rename -force $sram_lef.tmp $sram_lef

# liberty: drop the pin slew limit that no driver meets, one copy a corner
foreach corner $corners {
  set in [open $sram_lib_source]
  set out [open $sram_lib($corner).tmp w]
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      incr dropped
      continue
    }
    if {[regexp {^library\s*\((\w+)\)(.*)$} $line -> name rest]} {
      set line "library (${name}_$corner)$rest"
    }
    puts $out $line
  }
  close $in
  close $out
  if {$dropped == 0} {
    error "no 0.04 ns slew limit found in $sram_lib_source"
  }
  file rename -force $sram_lib($corner).tmp $sram_lib($corner)
}

puts "$sram_cell: antenna gate area on $inputs inputs, $dropped slew limits dropped"
