source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/settings/cts.tcl

set corner $env(POWER_CORNER)
set def_file $env(POWER_DEF)
set activity $env(POWER_ACTIVITY)
set table_file $env(POWER_TABLE)

# one corner a session
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
read_spef [file join [file dirname $def_file] spef final_$corner.spef]
read_sdc $sdc_dir/func.sdc

# activity
# A Tcl file sets the activity of each pin as sign-off's workload run measured it, and a VCD
# gives that of a window of a run.
switch -glob $activity {
  *.tcl {
    if {![file exists $activity]} {
      error "no activity file $activity"
    }
    namespace eval ::so {}
    source $activity
  }
  *.vcd {
    read_vcd -scope $env(POWER_SCOPE) $activity
  }
  default {
    error "unknown activity $activity"
  }
}

# clock network
# Every cell between a clock port and the clock pins of registers, latches, clock gates and
# SRAMs, with the domain of the port that it is first reached from, and whether a
# functional clock gate lies on the way. Only a gate's clock input, the inputs of the
# controllers' clock select and those of buffers and inverters pass the clock on.
set block [ord::get_db_block]
set clock_pins {CLK GATE_N clk0 clk1}
set passing {A A0 A1}
array set clock_cell {}
array set clock_net {}
array set sink_domain {}
array set sink_gated {}
foreach clock $clock_ports {
  set net [$block findNet $clock]
  if {$net eq "NULL"} {
    error "no net on clock port $clock"
  }
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net gated
    set clock_net([$net getName]) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[info exists clock_cell($name)] || [info exists sink_domain($name)]} {
        continue
      }
      set gate [expr {[string match *dlclkp* $master] && $pin eq "CLK"}]
      set select [expr {[regexp {^u_occ_[a-z]+\.u_mux\.u_(cell|clk[01]_nand)$} $name] && $pin in {A B}}]
      if {$gate || $select || $pin in $passing && [regexp {clk|inv|buf|mux2|dly} $master]} {
        set clock_cell($name) $clock
        set behind [expr {$gated || $gate && ![string match u_occ_* $name]}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] $behind]
          }
        }
      } elseif {$pin in $clock_pins} {
        set sink_domain($name) $clock
        set sink_gated($name) $gated
      }
    }
  }
}
puts "clock network: [array size clock_cell] cells, [array size sink_domain] sinks"

# With POWER_CLOCKS set, every pin off the clock network is held still, so that the clock
# network and the clock pins of registers and SRAMs alone draw dynamic power, at the
# activity that the gates passed in the run.
if {[info exists env(POWER_CLOCKS)] && $env(POWER_CLOCKS)} {
  set stilled 0
  foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && ![info exists clock_net([$net getName])] && ![$net isSpecial]} {
        sta::set_power_pin_activity $pin 0 0
        incr stilled
      }
    }
  }
  puts "clock power alone: $stilled pins held still"
}

# unit of a register or macro from its name
proc unit_of {name} {
  set top [lindex [split [string map {\\ {}} $name] .] 0]
  regsub {\[[0-9]+\]$} $top {} top
  regsub {_[0-9]+$} $top {} top
  return $top
}

# Combinational cells take the unit of the first register, macro or output port that their
# output reaches, searched backwards from those endpoints one level at a time.
array set cell_unit {}
set front {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists sink_domain($name)] || [[$inst getMaster] getType] eq "BLOCK"} {
    set cell_unit($name) [unit_of $name]
    lappend front $inst
  }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT" && [$port getNet] ne "NULL"} {
    set driver [[$port getNet] getFirstOutput]
    if {$driver ne "NULL" && ![info exists cell_unit([[$driver getInst] getName])]} {
      set cell_unit([[$driver getInst] getName]) [unit_of [$port getName]]
      lappend front [$driver getInst]
    }
  }
}
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    set unit $cell_unit([$inst getName])
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if {[info exists cell_unit($source_name)] || [info exists clock_cell($source_name)]} {
        continue
      }
      set cell_unit($source_name) $unit
      lappend next $source
    }
  }
  set front $next
}

# kind of each cell: the step that added it, read from its name, or its function
proc kind_of {name master} {
  global clock_cell sink_domain
  set cell [regsub {^sky130_fd_sc_hd__} $master {}]
  if {[string match sky130_sram_* $master]} {
    return sram
  }
  if {[regexp {^(tap|fill|decap|diode)} $cell]} {
    return physical
  }
  if {[info exists clock_cell($name)]} {
    if {[string match u_occ_* $name]} {
      return clock_controller
    }
    if {[string match *dlclkp* $cell]} {
      return clock_gate
    }
    if {[regexp {^(scan_clk_delay|lockup_clock)} $name]} {
      return clock_scan
    }
    return clock_tree
  }
  if {[info exists sink_domain($name)]} {
    return register
  }
  foreach {pattern kind} {
    ^hold hold_repair ^rebuffer setup_repair ^(load_slew|max_cap|wire) design_repair
    ^port_buffer port_buffer ^scan_enable_buffer scan_enable ^scan_out_buffer scan_output
    ^(antbuf|antload) antenna_buffer
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  if {[string match conb_* $cell]} {
    return tie
  }
  return logic
}

set out [open $table_file w]
puts $out "instance\tcell\tkind\tunit\tdomain\tgated\tinternal_w\tswitching_w\tleakage_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set db_inst [sta::sta_to_db_inst $inst]
  set db_name [$db_inst getName]
  set master [get_property $inst ref_name]
  set kind [kind_of $db_name $master]
  set unit -
  if {[info exists cell_unit($db_name)]} {
    set unit $cell_unit($db_name)
  }
  set domain -
  set gated -
  if {[info exists clock_cell($db_name)]} {
    set domain $clock_cell($db_name)
  } elseif {[info exists sink_domain($db_name)]} {
    set domain $sink_domain($db_name)
    set gated [expr {$sink_gated($db_name) ? "yes" : "no"}]
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  puts $out [join [list $name $master $kind $unit $domain $gated $internal $switching $leakage] \t]
}
close $out
puts "power table: $table_file"
