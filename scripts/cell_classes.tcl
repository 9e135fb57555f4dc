set block [ord::get_db_block]

# clock network
# Every cell between a clock port and the clock pins of registers, latches, clock gates and
# SRAMs, with the domain of the port that it is first reached from, and whether a
# functional clock gate lies on the way. Only a gate's clock input, the inputs of the
# controllers' clock select and those of buffers and inverters pass the clock on.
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

# unit of a register or macro from its name
# Copies of a unit (g_engine[1], u_hit_ram_3) count as one unless unit_copies is set, and
# the bits of a port always do.
proc unit_of {name} {
  set top [lindex [split [string map {\\ {}} $name] .] 0]
  if {![info exists ::unit_copies] || !$::unit_copies || [string first . $name] < 0} {
    regsub {\[[0-9]+\]$} $top {} top
    regsub {_[0-9]+$} $top {} top
  }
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
  if {[string match decap_* $cell]} {
    return decap
  }
  if {[regexp {^(tap|fill|diode)} $cell]} {
    return physical
  }
  # spare clusters, their own tie cells included
  if {[string match spare_* $name]} {
    return spare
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

