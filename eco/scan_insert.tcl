# chain report: a header line per chain, then each chain's cells in order
proc read_chain_report {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set header [dict create]
  set chains [dict create]
  set current ""
  foreach line [lrange $lines 1 end] {
    if {[regexp {^(\d+) (\d+) (\d+) (\d+) (\S+) (\S+)$} $line -> chain length main tail first last]} {
      dict set header $chain [list $length $main $tail]
    } elseif {[regexp {^chain (\d+)$} $line -> chain]} {
      set current $chain
      dict set chains $chain {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      dict lappend chains $current $name
    }
  }
  if {[dict size $header] == 0 || [dict size $header] != [dict size $chains]} {
    error "eco: cannot read the chain report $path"
  }
  return [list $header $chains]
}

proc write_chain_report {path header chains} {
  set out [open $path w]
  puts $out "chain length main tail first last"
  foreach chain [lsort -integer [dict keys $header]] {
    lassign [dict get $header $chain] length main tail
    set names [dict get $chains $chain]
    puts $out [format "%d %d %d %d %s %s" $chain $length $main $tail [lindex $names 0] [lindex $names end]]
  }
  foreach chain [lsort -integer [dict keys $chains]] {
    puts $out ""
    puts $out "chain $chain"
    foreach name [dict get $chains $chain] {
      puts $out "  $name"
    }
  }
  close $out
}

# The flops go in behind the chain flop nearest to them, in a chain without
# clk_lnk flops and never after the chain's last flop, so the lockup latch and
# the chain ends stay as they were.
proc insert_scan_flops {flops start_report report} {
  if {[llength $flops] == 0} {
    file copy -force $start_report $report
    return
  }
  lassign [read_chain_report $start_report] header chains
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set best ""
  dict for {chain names} $chains {
    if {[lindex [dict get $header $chain] 2] > 0} {
      continue
    }
    for {set index 0} {$index < [llength $names] - 1} {incr index} {
      set inst [$::block findInst [lindex $names $index]]
      if {$inst eq "NULL"} {
        error "eco: chain cell [lindex $names $index] is not in the database"
      }
      lassign [inst_center $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $chain $index $distance]
      }
    }
  }
  lassign $best chain index
  set names [dict get $chains $chain]
  set before [$::block findInst [lindex $names $index]]
  set after [$::block findInst [lindex $names [expr {$index + 1}]]]
  set previous [[$after findITerm SCD] getNet]
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect [nearest_enable_leaf $flop]
    set previous [output_net $flop Q]
  }
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect $previous

  set inserted [lmap flop $flops {$flop getName}]
  dict set chains $chain [linsert $names [expr {$index + 1}] {*}$inserted]
  lassign [dict get $header $chain] length main tail
  dict set header $chain [list [expr {$length + [llength $flops]}] [expr {$main + [llength $flops]}] $tail]
  write_chain_report $report $header $chains
  puts "eco: [llength $flops] scan flops into chain $chain after [$before getName],\
    [microns [lindex $best 2]] um from their mean"
}

# the scan enable net, driven by a buffer of the enable tree, whose driver is nearest the flop
proc nearest_enable_leaf {flop} {
  lassign [inst_center $flop] x y
  set best ""
  set best_distance ""
  foreach net [$::block getNets] {
    set driver ""
    set enables 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCE"} {
        incr enables
      }
    }
    if {$driver eq "" || $enables == 0 || $driver eq $flop} {
      continue
    }
    lassign [inst_center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no scan enable net near [$flop getName]"
  }
  puts "eco: [$flop getName] scan enable from [$best getName], [microns $best_distance] um from its driver"
  return $best
}
