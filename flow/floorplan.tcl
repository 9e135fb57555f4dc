set block [ord::get_db_block]
set grid [microns [[[ord::get_db] getTech] getManufacturingGrid]]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_object $found
  }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# outline
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_width [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect)}]
  set core_height [expr {$core_width * $core_aspect}]
}
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width [expr {$core_urx + $margin_x}]
set die_height [expr {$core_ury + $margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/make_tracks.tcl

# macro columns
# Pairing RAMs stand in the west column with stream 0 at the south, and bank
# RAMs in the east column. Each RAM's write address pins are on its west side,
# which for the banks faces the crossbar in the middle.
set sram_master [[ord::get_db] findMaster $sram_cell]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set pairing_x [expr {$core_llx + [snap $pairing_column_inset $site_width]}]
set bank_x [expr {$core_urx - [snap [expr {$bank_column_inset + $sram_width}] $site_width]}]
array set orientation_name {N R0 FN MY}

# The top edge of a RAM goes on the pitch at which its met4 pins get access.
proc macro_bottom_for {top} {
  global macro_top_offset macro_top_pitch sram_height grid
  set top [expr {[snap [expr {$top - $macro_top_offset}] $macro_top_pitch] + $macro_top_offset}]
  return [snap [expr {$top - $sram_height}] $grid]
}

# connected signal pins of a RAM by the face that they leave from as placed
proc macro_faces {inst orient} {
  set master [$inst getMaster]
  set faces {W 0 E 0 S 0 N 0}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list W $x E [expr {[$master getWidth] - $x}] S $y N [expr {[$master getHeight] - $y}]]
    set face [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    if {$orient eq "FN"} {
      set face [string map {W E E W} $face]
    }
    dict incr faces $face
  }
  return $faces
}

set column_x(pairing) $pairing_x
set column_x(bank) $bank_x
set column_pattern(pairing) $pairing_pattern
set column_pattern(bank) $bank_pattern
set column_orientation(pairing) $pairing_orientation
set column_orientation(bank) $bank_orientation
if {$channel_sizing eq "uniform"} {
  # one stack height for both columns, centred, with equal channels between the RAMs
  set stack_height [expr {4 * $sram_height + 3 * $pairing_channel}]
  set stack_bottom [expr {$core_lly + ($core_height - $stack_height) / 2.0}]
  for {set k 0} {$k < 4} {incr k} {
    set top [expr {$stack_bottom + $k * ($sram_height + $pairing_channel) + $sram_height}]
    foreach column {pairing bank} {
      set macro_y($column,$k) [macro_bottom_for $top]
    }
  }
} else {
  # Channel j lies below RAM j, and channel 4 above the column. It carries the south face
  # of the RAM above, the north face of the RAM below with the pins that face the core
  # edge, and the ports and strip nets that turn into it.
  set free_height [expr {$core_height - 4 * $sram_height}]
  foreach column {pairing bank} {
    set away [expr {$column eq "pairing" ? "W" : "E"}]
    for {set k 0} {$k < 4} {incr k} {
      set faces($k) [macro_faces [find_macro [format $column_pattern($column) $k]] $column_orientation($column)]
      set column_faces($column,$k) $faces($k)
    }
    set total 0
    for {set j 0} {$j <= 4} {incr j} {
      set nets 0
      if {$j < 4} {
        incr nets [dict get $faces($j) S]
      }
      if {$j > 0} {
        incr nets [expr {[dict get $faces([expr {$j - 1}]) N] + [dict get $faces([expr {$j - 1}]) $away]}]
      }
      foreach {name channel patterns} $channel_ports {
        if {$name ne $column || $channel != $j} {
          continue
        }
        foreach bterm [$block getBTerms] {
          foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
              incr nets
              break
            }
          }
        }
        incr nets $channel_strip_nets
      }
      set channel_nets($column,$j) $nets
      incr total $nets
    }
    set top $core_lly
    for {set k 0} {$k < 4} {incr k} {
      set top [expr {$top + $free_height * $channel_nets($column,$k) / double($total) + $sram_height}]
      set macro_y($column,$k) [macro_bottom_for $top]
      set top [expr {$macro_y($column,$k) + $sram_height}]
    }
  }
}

set placed_macros {}
for {set k 0} {$k < 4} {incr k} {
  foreach column {pairing bank} {
    set inst [find_macro [format $column_pattern($column) $k]]
    set x $column_x($column)
    set y $macro_y($column,$k)
    # rows narrower than min_row_width get no taps, so such a gap is closed
    set west_gap [expr {$x - $core_llx - $macro_halo}]
    set east_gap [expr {$core_urx - $x - $sram_width - $macro_halo}]
    if {$west_gap > 0 && $west_gap < $min_row_width} {
      set x $core_llx
    }
    if {$east_gap > 0 && $east_gap < $min_row_width} {
      set x [expr {$core_urx - $sram_width}]
    }
    set orient $column_orientation($column)
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orientation_name($orient) -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * [dbu])}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    lappend placed_macros [list $column $k [$inst getName] $x $y $orient]
    set column_x($column) $x
  }
}
if {[llength $placed_macros] != [llength $macros]} {
  error "placed [llength $placed_macros] of [llength $macros] macros"
}

# channels between the pairing RAMs; stream 3 takes the space above the column
for {set k 0} {$k < 3} {incr k} {
  set channel_bottom($k) [expr {$macro_y(pairing,$k) + $sram_height}]
  set channel_top($k) $macro_y(pairing,[expr {$k + 1}])
}
set channel_bottom(3) [expr {$macro_y(pairing,3) + $sram_height}]
set channel_top(3) $core_ury

# rows out of the channels
# Each row that crosses a channel, halos included, is split at its edges, and the
# pieces outside are kept.
proc cut_rows {left bottom right top} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $x0) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$x0 + (($right - $x0 + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($x1 - $east_x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# pin channels without rows, but for the repeater bands beside the north faces
set channel_boxes {}
set repeater_bands {}
if {!$channel_rows} {
  foreach column {pairing bank} {
    set left [expr {$column_x($column) - $macro_halo}]
    set right [expr {$column_x($column) + $sram_width + $macro_halo}]
    set bottom $core_lly
    for {set k 0} {$k <= 4} {incr k} {
      set top [expr {$k < 4 ? $macro_y($column,$k) : $core_ury}]
      set band 0.0
      if {$k > 0 && $repeater_rows > 0} {
        set band_bottom [expr {$core_lly + ceil(($bottom + $macro_halo - $core_lly) / $row_height) * $row_height}]
        set band_top [expr {$band_bottom + $repeater_rows * $row_height}]
        lappend repeater_bands [list $left $band_bottom $right $band_top]
        set band [expr {$band_top - $band_bottom}]
        set channel_bottom_edge $bottom
        set bottom $band_top
      } else {
        set channel_bottom_edge $bottom
      }
      lappend channel_boxes [list $column $k $left $channel_bottom_edge $right $top $band]
      cut_rows {*}[lmap value [list $left $bottom $right $top] {expr {round($value * [dbu])}}]
      if {$k < 4} {
        set bottom [expr {$macro_y($column,$k) + $sram_height}]
      }
    }
  }
}

# rows, halos and taps
tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Global placement keeps logic out of the repeater bands, which the repair's buffers
# may still use.
foreach band $repeater_bands {
  if {$repeater_band_blockage} {
    create_blockage -region $band -soft
  }
}

# pins
# Slots spread out from the group's centre and pass over reserved places.
proc pin_slots {count center pitch reserved low high} {
  set slots {}
  set step 0
  while {[llength $slots] < $count} {
    foreach position [list [expr {$center + $step * $pitch}] [expr {$center - $step * $pitch}]] {
      if {$step == 0 && [llength $slots] > 0} {
        continue
      }
      if {$position < $low || $position > $high || [llength $slots] >= $count} {
        continue
      }
      set free 1
      foreach taken $reserved {
        if {abs($position - $taken) < 1.5 * $pitch} {
          set free 0
        }
      }
      if {$free} {
        lappend slots $position
      }
    }
    incr step
    if {$step * $pitch > $high - $low} {
      error "no room for $count pins at $center"
    }
  }
  return [lsort -real $slots]
}

set pin_rows {}
proc place_pin_group {names edge center reserved} {
  global die_width die_height pin_pitch pin_rows core_llx core_lly core_urx core_ury
  global pin_layer_vertical_edges pin_layer_horizontal_edges
  if {$edge eq "west" || $edge eq "east"} {
    set slots [pin_slots [llength $names] $center $pin_pitch $reserved $core_lly $core_ury]
    set layer $pin_layer_vertical_edges
  } else {
    set slots [pin_slots [llength $names] $center $pin_pitch $reserved $core_llx $core_urx]
    set layer $pin_layer_horizontal_edges
  }
  foreach name $names position $slots {
    if {$name eq ""} {
      continue
    }
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list $die_width $position]}
      south {set location [list $position 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend pin_rows [list $edge $layer {*}$location $name]
  }
  return $slots
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Each clock and its reset stand at the die's mid-height inside the group of their edge,
# with a free slot on either side. Where stream 1's channel lies off mid-height, the pair
# goes into that group at its place in release 1.1's order (after hit1_data[14]), so that
# the order holds.
set middle_y [expr {$die_height / 2.0}]
set clock_slots [list $middle_y [expr {$middle_y - 2 * $pin_pitch}]]
if {$clock_pins_at eq "middle"} {
  place_pin_group {clk_hit} west [lindex $clock_slots 0] {}
  place_pin_group {rst_hit_n} west [lindex $clock_slots 1] {}
}
for {set k 0} {$k < 4} {incr k} {
  set center [expr {($channel_bottom($k) + $channel_top($k)) / 2.0}]
  set names [list hit${k}_valid {*}[bus hit${k}_data 32]]
  if {$k == 1 && $clock_pins_at eq "group"} {
    set names [list {*}[lrange $names 0 15] {} rst_hit_n {} clk_hit {} {*}[lrange $names 16 end]]
    place_pin_group $names west $center {}
  } else {
    place_pin_group $names west $center [expr {$clock_pins_at eq "middle" ? $clock_slots : {}}]
  }
}

place_pin_group {clk_lnk} east [lindex $clock_slots 0] {}
place_pin_group {rst_lnk_n} east [lindex $clock_slots 1] {}
place_pin_group [list trg_valid {*}[bus trg_data 40]] east $middle_y $clock_slots

set middle_x [expr {($pairing_x + $sram_width + $bank_x) / 2.0}]
set track_slots [place_pin_group [list trk_valid {*}[bus trk_data 39]] south $middle_x {}]
set scan_names [list scan_clk scan_en test_mode {*}[bus scan_in 8] {*}[bus scan_out 8]]
set scan_center [expr {[lindex $track_slots end] + $scan_pin_gap \
                         + ([llength $scan_names] - 1) * $pin_pitch / 2.0}]
place_pin_group $scan_names south $scan_center {}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

# power grid
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width \
  -pitch $met4_strap_pitch -offset $met4_strap_offset
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width \
  -pitch $met5_strap_pitch -offset $met5_strap_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The core's met5 straps run on over each SRAM and drop onto its met4
# vccd1 and vssd1 straps at both side edges.
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE \
  -halo $macro_grid_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen
check_supplies

# reports
set out [open [report_file floorplan.rpt] w]
puts $out [format "cell area       %12.1f um2" $cell_area]
puts $out [format "macro area      %12.1f um2" $macro_area]
puts $out [format "core            %8.2f x %8.2f um" $core_width $core_height]
puts $out [format "die             %8.2f x %8.2f um" $die_width $die_height]
puts $out [format "utilization     %12.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $out [format "aspect          %12.3f" [expr {$core_height / $core_width}]]
puts $out ""
foreach row $placed_macros {
  lassign $row column k name x y orient
  puts $out [format "%-8s %d %-24s %9.3f %9.3f %s" $column $k $name $x $y $orient]
}
puts $out ""
for {set k 0} {$k < 4} {incr k} {
  puts $out [format "channel %d  %9.3f to %9.3f  height %7.2f" $k \
    $channel_bottom($k) $channel_top($k) [expr {$channel_top($k) - $channel_bottom($k)}]]
}
# tracks of each pin channel on the horizontal layers, and the share that the router uses;
# a repeater band's rails and pins take its met1 tracks
if {[llength $channel_boxes] > 0} {
  load_stage_settings route
  set tech [[ord::get_db] getTech]
  puts $out ""
  puts $out "connected RAM pins by face as placed"
  foreach column {pairing bank} {
    for {set k 0} {$k < 4} {incr k} {
      puts $out [format "%-8s %d  south %2d  north %2d  west %2d  east %2d" $column $k \
        {*}[lmap face {S N W E} {dict get $column_faces($column,$k) $face}]]
    }
  }
  puts $out ""
  puts $out [format "%-8s %7s %7s %6s %5s %6s %6s %8s %6s" column channel height rows nets met1 met3 usable load]
  foreach box $channel_boxes {
    lassign $box column k left bottom right top band
    set height [expr {$top - $bottom}]
    set usable 0.0
    set counts {}
    foreach layer {met1 met3} {
      set free [expr {$layer eq "met1" ? $height - $band : $height}]
      set tracks [expr {int($free / [microns [[$tech findLayer $layer] getPitch]])}]
      lappend counts $tracks
      set usable [expr {$usable + $tracks * (1.0 - [dict get $route_adjustments $layer])}]
    }
    puts $out [format "%-8s %7d %7.2f %6.2f %5d %6d %6d %8.0f %5.0f%%" $column $k $height $band \
      $channel_nets($column,$k) \
      {*}$counts $usable [expr {100.0 * $channel_nets($column,$k) / $usable}]]
  }
}
puts $out [format "middle region   %9.3f to %9.3f  width %7.2f" \
  [expr {$pairing_x + $sram_width}] $bank_x [expr {$bank_x - $pairing_x - $sram_width}]]
close $out

set out [open [report_file pin_order.txt] w]
foreach row $pin_rows {
  lassign $row edge layer x y name
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set position [expr {$edge eq "south" ? $x : $y}]
  lappend ordered [list $edge $layer $x $y $name $position]
}
foreach edge {west south east} {
  foreach row [lsort -real -index 5 $ordered] {
    if {[lindex $row 0] eq $edge} {
      puts $out [format "%-6s %-5s %9.3f %9.3f  %s" {*}[lrange $row 0 4]]
    }
  }
}
close $out
