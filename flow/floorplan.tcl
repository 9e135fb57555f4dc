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
# RAMs share their rows in the east column. Each RAM's write address pins are
# on its west side, which for the banks faces the crossbar in the middle.
set sram_master [[ord::get_db] findMaster $sram_cell]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set stack_height [expr {4 * $sram_height + 3 * $pairing_channel}]
set stack_bottom [expr {$core_lly + ($core_height - $stack_height) / 2.0}]
set pairing_x [expr {$core_llx + [snap $pairing_column_inset $site_width]}]
set bank_x [expr {$core_urx - [snap [expr {$bank_column_inset + $sram_width}] $site_width]}]
array set orientation_name {N R0 FN MY}

set placed_macros {}
for {set k 0} {$k < 4} {incr k} {
  set top [expr {$stack_bottom + $k * ($sram_height + $pairing_channel) + $sram_height}]
  set top [expr {[snap [expr {$top - $macro_top_offset}] $macro_top_pitch] + $macro_top_offset}]
  set y [snap [expr {$top - $sram_height}] $grid]
  foreach {column pattern x orient} [list pairing $pairing_pattern $pairing_x $pairing_orientation \
                                      bank $bank_pattern $bank_x $bank_orientation] {
    set inst [find_macro [format $pattern $k]]
    # rows narrower than min_row_width get no taps, so such a gap is closed
    set west_gap [expr {$x - $core_llx - $macro_halo}]
    set east_gap [expr {$core_urx - $x - $sram_width - $macro_halo}]
    if {$west_gap > 0 && $west_gap < $min_row_width} {
      set x $core_llx
    }
    if {$east_gap > 0 && $east_gap < $min_row_width} {
      set x [expr {$core_urx - $sram_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orientation_name($orient) -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * [dbu])}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    lappend placed_macros [list $column $k [$inst getName] $x $y $orient]
  }
  set macro_bottom($k) $y
  set macro_top($k) [expr {$y + $sram_height}]
}
if {[llength $placed_macros] != [llength $macros]} {
  error "placed [llength $placed_macros] of [llength $macros] macros"
}

# channels between the pairing RAMs; stream 3 takes the space above the column
for {set k 0} {$k < 3} {incr k} {
  set channel_bottom($k) $macro_top($k)
  set channel_top($k) $macro_bottom([expr {$k + 1}])
}
set channel_bottom(3) $macro_top(3)
set channel_top(3) $core_ury

# rows, halos and taps
tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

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

set middle_y [expr {$die_height / 2.0}]
set clock_slots [list $middle_y [expr {$middle_y - 2 * $pin_pitch}]]
place_pin_group {clk_hit} west [lindex $clock_slots 0] {}
place_pin_group {rst_hit_n} west [lindex $clock_slots 1] {}
for {set k 0} {$k < 4} {incr k} {
  set center [expr {($channel_bottom($k) + $channel_top($k)) / 2.0}]
  place_pin_group [list hit${k}_valid {*}[bus hit${k}_data 32]] west $center $clock_slots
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
