set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/setup.tcl
source $flow_dir/settings/scan.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set def [setting CHECK_DEF $root_dir/build/flow/final.def]
set report [setting CHECK_CHAIN_REPORT $report_dir/scan_chains.rpt]
set balance 0.10

proc finish {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] chain-balance: $message"
  exit [expr {$ok ? 0 : 1}]
}

if {![file exists $def]} {
  finish 0 "no layout at $def"
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef_source
read_def $def
set block [ord::get_db_block]

proc signal_pins {inst direction} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      incr count
    }
  }
  return $count
}

proc is_repeater {inst} {
  return [expr {[signal_pins $inst INPUT] == 1 && [signal_pins $inst OUTPUT] == 1}]
}

# the next flop, lockup latch or scan output along a chain net
proc successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match *__dlx* [[$inst getMaster] getName]]} {
      lappend found [list latch $inst]
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [successors [$output getNet]]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

# chains from scan_in to scan_out
set lengths {}
set faults {}
for {set c 0} {$c < $scan_chains} {incr c} {
  set port [$block findBTerm "$scan_in_port\[$c\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "$scan_in_port\[$c\] drives nothing"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  while {$end eq ""} {
    set next [successors $net]
    if {[llength $next] != 1} {
      lappend faults "chain $c has [llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "flop"} {
      incr length
    }
    set q [$object findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL" || $length > $scan_flops} {
      lappend faults "chain $c stops at [$object getName]"
      break
    }
    set net [$q getNet]
  }
  if {$end ne "" && $end ne "$scan_out_port\[$c\]"} {
    lappend faults "chain $c ends at $end"
  }
  lappend lengths $length
}

# lengths in the stitching report, for comparison only
set reported {}
if {[file exists $report]} {
  set stream [open $report]
  set in_table 0
  while {[gets $stream line] >= 0} {
    if {[string match "chain length*" $line]} {
      set in_table 1
    } elseif {$in_table && [regexp {^(\d+) (\d+) } $line -> chain length]} {
      lappend reported $length
    } elseif {$in_table} {
      break
    }
  }
  close $stream
}

set total [tcl::mathop::+ {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "traced lengths: $lengths ($total of $scan_flops scan flops)"
puts "reported lengths: [expr {[llength $reported] ? $reported : "none"}]"
if {$reported ne $lengths} {
  puts "note: the stitching report does not match this layout"
}
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  finish 0 "[llength $faults] faults in the chains"
}
if {$total != $scan_flops} {
  finish 0 "$total of $scan_flops scan flops on chains"
}
set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
set message [format "%d to %d flops, longest %.1f%% above shortest (limit %.0f%%)" \
               $shortest $longest [expr {100 * $spread}] [expr {100 * $balance}]]
finish [expr {$spread <= $balance}] $message
