proc scan_twin {master_name} {
  if {[regexp {^(sky130_fd_sc_hd__)(df\w+)$} $master_name -> prefix rest]} {
    return ${prefix}s$rest
  }
  if {[regexp {^(sky130_fd_sc_hd__)e(df\w+)$} $master_name -> prefix rest]} {
    return ${prefix}se$rest
  }
  return ""
}

proc skipped_by_scan {name} {
  foreach pattern $::scan_skip_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_new_cell {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# swap every functional flop for its scan twin, SCE on scan enable
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $::scan_enable_port]
  set count 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      continue
    }
    set name [$inst getName]
    if {[skipped_by_scan $name]} {
      incr skipped
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no scan cell $twin_name for $name"
    }
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr count
  }
  puts "scan: $count flops replaced, $skipped left to the clock controllers"
  return $count
}

# clock root of a register, traced back through buffers and gates
proc clock_root {net} {
  global clock_root_of
  set start $net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[info exists clock_root_of($net)]} {
      set clock_root_of($start) $clock_root_of($net)
      return $clock_root_of($net)
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    foreach {clock pattern} $::scan_clock_roots {
      if {[string match $pattern [$driver getName]]} {
        set clock_root_of($start) $clock
        return $clock
      }
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "no clock root found for net [$start getName]"
}

# serpentine order in horizontal bands, rising from the south
proc serpentine {flops} {
  set rows {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set band [expr {int($y / ($::scan_band_height * [dbu]))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend rows [list $band $key $inst]
  }
  set ordered {}
  foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lappend ordered [lindex $row 2]
  }
  return $ordered
}

proc split_sorted {items index sizes} {
  set sorted [lsort -integer -index $index $items]
  set parts {}
  set start 0
  foreach size $sizes {
    lappend parts [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $parts
}

# a chain must not end on a synchronizer's first stage
proc move_sync_from_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index > 0 && [string match $::sync_first_stage_pattern [[lindex $chain $index] getName]]} {
    incr index -1
  }
  if {$index == $last} {
    return $chain
  }
  set keep [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $keep]]
}

proc scan_out_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # registers by clock root
  set main_flops {}
  set tail_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} {
      continue
    }
    if {[string match *rtn* [$master getName]] || [string match *bbn* [$master getName]]} {
      error "falling-edge scan flop [$inst getName] needs its own chain"
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    lassign [inst_center $inst] x y
    if {$clock eq $::scan_tail_clock} {
      lappend tail_flops [list $inst $x $y]
    } else {
      lappend main_flops [list $inst $x $y]
    }
  }
  set total [expr {[llength $main_flops] + [llength $tail_flops]}]

  # chain lengths within one flop of each other
  set lengths {}
  for {set c 0} {$c < $::scan_chains} {incr c} {
    lappend lengths [expr {$total / $::scan_chains + ($c < $total % $::scan_chains ? 1 : 0)}]
  }

  # two columns of chains; the tail chain takes the east slice nearest the
  # link flops and ends with them
  set half [expr {$::scan_chains / 2}]
  set west_size 0
  foreach length [lrange $lengths 0 [expr {$half - 1}]] {
    incr west_size $length
  }
  lassign [split_sorted $main_flops 1 [list $west_size [expr {[llength $main_flops] - $west_size}]]] \
    west east
  set tail_y 0
  foreach row $tail_flops {
    set tail_y [expr {$tail_y + [lindex $row 2]}]
  }
  set tail_y [expr {[llength $tail_flops] ? $tail_y / [llength $tail_flops] : 0}]
  set east_sorted [lsort -integer -index 2 $east]
  set below 0
  foreach row $east_sorted {
    if {[lindex $row 2] < $tail_y} {
      incr below
    }
  }
  set tail_slice [expr {min($half - 1, $below * $half / max(1, [llength $east]))}]
  set east_sizes [lrange $lengths $half end]
  lset east_sizes $tail_slice [expr {[lindex $east_sizes $tail_slice] - [llength $tail_flops]}]
  set slices [concat [split_sorted $west 2 [lrange $lengths 0 [expr {$half - 1}]]] \
                [split_sorted $east 2 $east_sizes]]
  set tail_chain [expr {$half + $tail_slice}]

  set chains {}
  set lockup ""
  for {set c 0} {$c < $::scan_chains} {incr c} {
    set flops {}
    foreach row [lindex $slices $c] {
      lappend flops [lindex $row 0]
    }
    set chain [serpentine $flops]
    if {$c == $tail_chain && [llength $tail_flops] > 0} {
      set tail {}
      foreach row $tail_flops {
        lappend tail [lindex $row 0]
      }
      set lockup [odb::dbInst_create $block [$db findMaster $::lockup_cell] scan_lockup_$c]
      set chain [concat $chain [list $lockup] [move_sync_from_end [serpentine $tail]]]
    } else {
      set chain [move_sync_from_end $chain]
    }
    lappend chains $chain
  }

  # nets along each chain
  for {set c 0} {$c < $::scan_chains} {incr c} {
    set chain [lindex $chains $c]
    set previous [port_net "$::scan_in_port\[$c\]"]
    set previous_inst ""
    foreach inst $chain {
      if {$inst eq $lockup} {
        [$inst findITerm D] connect $previous
        [$inst findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        lassign [inst_center $previous_inst] x y
        place_new_cell $inst $x $y
      } else {
        [$inst findITerm SCD] connect $previous
      }
      set previous [output_net $inst Q]
      set previous_inst $inst
    }

    # scan output replaces the tie that the netlist drives the port with
    set out_net [port_net "$::scan_out_port\[$c\]"]
    set driver [scan_out_driver $out_net]
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::scan_output_buffer] scan_out_buffer_$c]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [inst_center $previous_inst] x y
    place_new_cell $buffer $x $y
  }

  set out [open [report_file scan_chains.rpt] w]
  puts $out "chain length main tail first last"
  for {set c 0} {$c < $::scan_chains} {incr c} {
    set chain [lindex $chains $c]
    set tail_count [expr {$c == $tail_chain ? [llength $tail_flops] : 0}]
    set length [expr {[llength $chain] - ($c == $tail_chain && $lockup ne "" ? 1 : 0)}]
    puts $out [format "%d %d %d %d %s %s" $c $length [expr {$length - $tail_count}] $tail_count \
                 [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
  for {set c 0} {$c < $::scan_chains} {incr c} {
    puts $out ""
    puts $out "chain $c"
    foreach inst [lindex $chains $c] {
      puts $out "  [$inst getName]"
    }
  }
  close $out
  return $chains
}

# buffer tree by recursive halving of the loads' bounding box
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
  set middle [expr {[llength $loads] * ($groups / 2) / $groups}]
  return [concat [split_loads [lrange $sorted 0 [expr {$middle - 1}]] $fanout] \
            [split_loads [lrange $sorted $middle end] $fanout]]
}

# loads of a net, looking through the buffers that placement put on it
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *__buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        set loads [concat $loads [buffered_loads $output]]
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc buffer_scan_enable {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_enable_buffer]
  set root [port_net $::scan_enable_port]
  set loads {}
  foreach iterm [buffered_loads $root] {
    $iterm connect $root
    lassign [inst_center [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $::scan_enable_fanout} {
    set next {}
    set index 0
    foreach group [split_loads $loads $::scan_enable_fanout] {
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set name scan_enable_buffer_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block scan_enable_${level}_$index]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      place_new_cell $buffer $x $y
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set loads $next
    incr level
  }
  puts "scan: $buffers buffers in $level levels on $::scan_enable_port"
}
