# spare cell clusters
# The placed cells are grouped on a lattice of diamonds whose centres lie spare_reach from
# their corners, so every cell lies within spare_reach (met1 to met4 wiring, x plus y) of its
# diamond's centre. Each diamond that holds cells, ports or free core area gets one cluster,
# at the point nearest to all of them (the middle of their extent along both diagonals), or
# at the point nearest that one where it lies in a macro. Clusters that carry a register and
# its gates are then chosen so that every cell, port and SRAM pin has two of them within
# spare_register_reach.
proc insert_spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reach [expr {round($::spare_reach * [$block getDbUnitsPerMicron])}]

  set regions [dict create]
  foreach inst [$block getInsts] {
    if {![placed_logic_cell $inst]} {
      continue
    }
    lassign [cell_center $inst] x y
    dict lappend regions [lattice_point $x $y $reach] [list $x $y]
  }

  # the port buffers come later, at the pins
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend regions [lattice_point $x $y $reach] [list $x $y]
  }

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros [$inst getBBox]
    }
  }

  # The clock tree and the repairs after placement put cells where the placed logic left
  # room, so every diamond with free core area gets a cluster, from points on a grid of
  # half the reach outside the macros.
  set core [$block getCoreArea]
  set step [expr {$reach / 2}]
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
      if {![inside_any $macros $x $y]} {
        dict lappend regions [lattice_point $x $y $reach] [list $x $y]
      }
    }
  }

  set anchors {}
  foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $regions]]] {
    lappend anchors [group_anchor [dict get $regions $key] $macros]
  }

  # Registers go to clusters chosen one at a time, each time the cluster that brings a
  # register within reach of the most cells still short of two, so that any one register
  # can be used and every cell keeps another. Cells are taken in bins of a tenth of the reach.
  set register_reach [expr {round($::spare_register_reach * [$block getDbUnitsPerMicron])}]
  set bin [expr {$register_reach / 10}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[placed_logic_cell $inst]} {
      lassign [cell_center $inst] x y
      dict set bins [list [expr {$x / $bin}] [expr {$y / $bin}]] 1
    }
  }
  foreach port [$block getBTerms] {
    if {[$port getSigType] eq "SIGNAL"} {
      set box [$port getBBox]
      dict set bins [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] \
                       [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]] 1
    }
  }

  # Repairs after placement buffer the SRAMs' pins where the channel may hold no logic yet.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        dict set bins [list [expr {$x / $bin}] [expr {$y / $bin}]] 1
      }
    }
  }
  set points {}
  foreach key [dict keys $bins] {
    lassign $key bx by
    lappend points [list [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]]
  }
  set covers {}
  set covered_by [lrepeat [llength $points] {}]
  set index 0
  foreach anchor $anchors {
    lassign $anchor ax ay
    set list {}
    set point_index 0
    foreach point $points {
      lassign $point x y
      if {abs($x - $ax) + abs($y - $ay) <= $register_reach - $bin} {
        lappend list $point_index
        lset covered_by $point_index [list {*}[lindex $covered_by $point_index] $index]
      }
      incr point_index
    }
    lappend covers $list
    incr index
  }
  set need [lrepeat [llength $points] 2]
  set gain [lmap list $covers {llength $list}]
  set with_register {}
  while {1} {
    set best ""
    set index 0
    foreach value $gain {
      if {$index ni $with_register && $value > 0 && ($best eq "" || $value > $best_gain)} {
        set best $index
        set best_gain $value
      }
      incr index
    }
    if {$best eq ""} {
      break
    }
    lappend with_register $best
    foreach point_index [lindex $covers $best] {
      set left [lindex $need $point_index]
      if {$left == 0} {
        continue
      }
      lset need $point_index [incr left -1]
      if {$left == 0} {
        foreach other [lindex $covered_by $point_index] {
          lset gain $other [expr {[lindex $gain $other] - 1}]
        }
      }
    }
    lset gain $best 0
  }
  set short 0
  foreach left $need {
    if {$left > 0} {
      incr short
    }
  }
  if {$short > 0} {
    puts "spare cells: $short bins of placed cells have fewer than two clusters within register reach"
  }

  set cluster 0
  set area 0.0
  set registers 0
  foreach anchor $anchors {
    lassign $anchor x y

    set prefix [format "spare_c%03d" $cluster]
    set low [odb::dbNet_create $block ${prefix}_low]
    $low setSigType SIGNAL
    set cells [list {*}$::spare_gates {*}$::spare_tie]
    if {$cluster in $with_register} {
      set cells [list {*}$::spare_gates {*}$::spare_tie {*}$::spare_register_cells]
      incr registers
    }
    set width 0
    foreach {kind master_name} $cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cells: no master $master_name"
      }
      incr width [$master getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach {kind master_name} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setLocation [expr {$left - $left % [site_width]}] $y
      incr left [$master getWidth]
      $inst setPlacementStatus PLACED
      set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tie" && [[$iterm getMTerm] getName] eq "LO"} {
          $iterm connect $low
        } elseif {$kind ne "tie" && [$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      # registers stay free for the tree builder, which stops at a fixed register
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    incr cluster
  }
  puts [format "spare cells: %d clusters, %d with registers, %.1f um2, lattice of %d um, register reach %d um" \
          $cluster $registers $area $::spare_reach $::spare_register_reach]
  return $area
}

# the point nearest to a group of points, x plus y, or the group's point nearest to it
# where it falls on a macro
proc group_anchor {points macros} {
  lassign [lindex $points 0] x y
  set low_u [set high_u [expr {$x + $y}]]
  set low_v [set high_v [expr {$x - $y}]]
  foreach point $points {
    lassign $point x y
    set low_u [expr {min($low_u, $x + $y)}]
    set high_u [expr {max($high_u, $x + $y)}]
    set low_v [expr {min($low_v, $x - $y)}]
    set high_v [expr {max($high_v, $x - $y)}]
  }
  set x [expr {($low_u + $high_u + $low_v + $high_v) / 4}]
  set y [expr {($low_u + $high_u - $low_v - $high_v) / 4}]
  if {![inside_any $macros $x $y]} {
    return [list $x $y]
  }
  set nearest ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set anchor $point
    }
  }
  return $anchor
}

# centre of the diamond that holds a point, as y and x
proc lattice_point {x y reach} {
  set u [expr {round(double($x + $y) / (2 * $reach))}]
  set v [expr {round(double($x - $y) / (2 * $reach))}]
  return [list [expr {$reach * ($u - $v)}] [expr {$reach * ($u + $v)}]]
}

proc placed_logic_cell {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}
                && ![regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]
                && ![string match spare_* [$inst getName]]}]
}

proc inside_any {boxes x y} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc site_width {} {
  return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
}

# farthest placed cell from the middle of the nearest cluster, from the nearest spare
# register and from the second nearest, x plus y: microns and cell of each, and the
# cluster count
proc spare_reach {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [dict create]
  set registers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster kind]} {
      continue
    }
    if {$kind eq "flop"} {
      lappend registers {*}[cell_center $inst]
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                 [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $boxes] == 0 || [llength $registers] == 0} {
    return [list 0 "" 0 "" 0 "" 0]
  }
  set centers {}
  dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend centers [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }

  set worst {0 0 0}
  set worst_cell {"" "" ""}
  foreach inst [$block getInsts] {
    if {![placed_logic_cell $inst]} {
      continue
    }
    lassign [cell_center $inst] x y
    set nearest ""
    foreach {cx cy} $centers {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    # a lone register leaves the second at Inf
    set first Inf
    set second Inf
    foreach {rx ry} $registers {
      set distance [expr {abs($x - $rx) + abs($y - $ry)}]
      if {$distance < $first} {
        set second $first
        set first $distance
      } elseif {$distance < $second} {
        set second $distance
      }
    }
    set index 0
    foreach distance [list $nearest $first $second] {
      if {$distance > [lindex $worst $index]} {
        lset worst $index $distance
        lset worst_cell $index [$inst getName]
      }
      incr index
    }
  }
  set result {}
  foreach distance $worst cell $worst_cell {
    lappend result [expr {double($distance) / $dbu}] $cell
  }
  return [list {*}$result [dict size $boxes]]
}

proc report_spare_reach {} {
  lassign [spare_reach [ord::get_db_block]] reach cell register_reach register_cell \
    second_reach second_cell clusters
  if {$clusters == 0} {
    error "spare cells: no cluster or no register in the layout"
  }
  puts [format "spare cells: %d clusters, farthest cell %s at %.1f um from the middle of a cluster" \
          $clusters $cell $reach]
  puts [format "spare cells: farthest cell %s at %.1f um from a spare register" $register_cell $register_reach]
  puts [format "spare cells: farthest cell %s at %.1f um from its second spare register" \
          $second_cell $second_reach]
}
