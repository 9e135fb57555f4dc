set root_dir [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
source $root_dir/flow/setup.tcl
source $flow_dir/settings/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef_source
read_def $env(BAD_SOURCE_DEF)
set block [ord::get_db_block]
set moved 150

proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

# the next scan input on a net, looking through buffers
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[signal_pins $inst] == 2} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set found [scan_load [$output getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# flops of a chain in order
proc chain_flops {chain} {
  set net [[$::block findBTerm "$::scan_in_port\[$chain\]"] getNet]
  set flops {}
  while {[set load [scan_load $net]] ne ""} {
    set flop [$load getInst]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  return $flops
}

# the input pin that carries a chain's last flop to its scan output
proc exit_pin {chain} {
  set net [[$::block findBTerm "$::scan_out_port\[$chain\]"] getNet]
  set pin ""
  while {[set source [driver $net]] ne "" && [[[$source getInst] getMaster] findMTerm SCD] eq "NULL"} {
    set inst [$source getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin $iterm
      }
    }
    set net [$pin getNet]
  }
  return $pin
}

# the last flops of chain 0 move to the end of chain 1
set first [chain_flops 0]
set second [chain_flops 1]
set cut [lindex $first end-$moved]
set head_end [lindex $first end-[expr {$moved + 1}]]
set first_exit [exit_pin 0]
set second_exit [exit_pin 1]
set first_tail_net [$first_exit getNet]
set second_tail_net [$second_exit getNet]

set scd [$cut findITerm SCD]
$scd disconnect
$scd connect $second_tail_net
$first_exit disconnect
$first_exit connect [[$head_end findITerm Q] getNet]
$second_exit disconnect
$second_exit connect $first_tail_net
puts "chain 0: [llength $first] to [expr {[llength $first] - $moved - 1}] flops, chain 1: [llength $second] to [expr {[llength $second] + $moved + 1}]"

write_def $env(BAD_DEF)
