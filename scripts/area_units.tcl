source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/settings/cts.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $env(AREA_DEF)

set unit_copies 1
source $root_dir/scripts/cell_classes.tcl

set out [open $env(AREA_UNITS) w]
puts $out "instance\tcell\tkind\tunit\tdomain"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit -
  if {[info exists cell_unit($name)]} {
    set unit $cell_unit($name)
  }
  set domain -
  if {[info exists clock_cell($name)]} {
    set domain $clock_cell($name)
  } elseif {[info exists sink_domain($name)]} {
    set domain $sink_domain($name)
  }
  set master [[$inst getMaster] getName]
  puts $out [join [list $name $master [kind_of $name $master] $unit $domain] \t]
}
close $out

# source of each net that slew and load repair buffered
# The walk goes up through every buffer that a layout step added, to the synthesized cell
# or input port in front of them.
set added {^(rebuffer|load_slew|max_cap|wire|hold|port_buffer|antbuf|antload|scan_enable_buffer)}
set out [open $env(AREA_REPAIRED_NETS) w]
puts $out "buffer\tcell\tunit\tsource\tsource_cell\tsource_net\tdepth"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(load_slew|max_cap|wire)} $name]} {
    continue
  }
  set current $inst
  set depth 0
  while {1} {
    set input ""
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      error "buffer [$current getName] has no input net"
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$input getBTerms]
      if {[llength $ports] == 0} {
        error "net [$input getName] in front of $name has no driver"
      }
      set source [[lindex $ports 0] getName]
      set source_cell port
      set source_net [$input getName]
      break
    }
    set current [$driver getInst]
    incr depth
    if {![regexp $added [$current getName]]} {
      set source [$current getName]/[[$driver getMTerm] getName]
      set source_cell [[$current getMaster] getName]
      set source_net [$input getName]
      break
    }
  }
  set unit -
  if {[info exists cell_unit($name)]} {
    set unit $cell_unit($name)
  }
  puts $out [join [list $name [[$inst getMaster] getName] $unit $source $source_cell $source_net $depth] \t]
}
close $out
