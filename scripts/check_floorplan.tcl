set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/setup.tcl
source $flow_dir/lib/spares.tcl
source $flow_dir/lib/common.tcl
load_settings
if {[info exists env(CHECK_SETTINGS)] && $env(CHECK_SETTINGS) ne ""} {
  source $env(CHECK_SETTINGS)
}

# targets
set target_utilization 0.46
set utilization_tolerance 0.01
set target_aspect 1.5
set frozen_core {1652.78 2477.92}
set frozen_die {1673.02 2499.68}
set outline_tolerance 0.5
set aspect_tolerance 0.01
set macro_count 8
set macro_orientations {R0 MY}
set signal_layer_range {met1 met4}
set power_layer met5
set row_min_width 14.0
set pin_edges {
  hit*_* west
  clk_hit west
  rst_hit_n west
  trk_* south
  scan_* south
  test_mode south
  trg_* east
  clk_lnk east
  rst_lnk_n east
}
set clock_pin_window 20.0
set chain_count 8
set chain_balance 0.10
set spare_reach_limit 125.0
set spare_register_reach_limit 300.0
set spare_area_limit 7415.0
set slot {}
set column_orientations {pairing R0 bank R0}
set channel_rows_allowed 1

# The compact layout fills the square slot of the inner chambers' chip, with rows kept out
# of the pin channels and the pairing RAMs turned FN.
if {$layout_variant eq "compact"} {
  set target_utilization 0.549
  set target_aspect 1.0
  set frozen_core {1859.32 1857.76}
  set frozen_die {1879.56 1879.52}
  set slot {1880.0 1880.0}
  set column_orientations {pairing MY bank R0}
  set channel_rows_allowed 0
}

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc load_layout {def} {
  if {![file exists $def]} {
    error "no layout at $def"
  }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::tech_lef
  odb::read_lef $db $::cell_lef
  odb::read_lef $db $::sram_lef
  return [[odb::read_def [$db getTech] $def] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc layer_index {name} {
  return [lsearch {li1 met1 met2 met3 met4 met5} $name]
}

proc is_tap {master} {
  return [string match "CORE_WELLTAP" [$master getType]]
}

proc macro_row {inst} {
  set box [$inst getBBox]
  return [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# settings
lassign $signal_layer_range lowest highest
set ok [expr {[layer_index [lindex $signal_layers 0]] >= [layer_index $lowest]
              && [layer_index [lindex $signal_layers 1]] <= [layer_index $highest]}]
check "signal layers" $ok "signal_layers $signal_layers within $signal_layer_range"
set ok [expr {[layer_index [lindex $clock_layers 1]] <= [layer_index $highest]}]
check "clock layers" $ok "clock_layers $clock_layers within $signal_layer_range"
set ok 1
foreach layer [list $pin_layer_vertical_edges $pin_layer_horizontal_edges] {
  if {[layer_index $layer] < [layer_index $lowest] || [layer_index $layer] > [layer_index $highest]} {
    set ok 0
  }
}
check "pin layers" $ok "$pin_layer_vertical_edges and $pin_layer_horizontal_edges within $signal_layer_range"
check "power pin layer" [expr {$power_pin_layer eq $power_layer}] "power pins on $power_pin_layer"
check "utilization setting" [expr {abs($core_utilization - $target_utilization) < 1e-6}] \
  "core_utilization $core_utilization"
check "halo setting" [expr {$macro_halo > 0 && $min_row_width >= $row_min_width}] \
  "macro_halo $macro_halo um, min_row_width $min_row_width um"
check "chain setting" [expr {$scan_chains == $chain_count}] "scan_chains $scan_chains"

# outline at the start
set start [load_layout $env(CHECK_START_DEF)]
set core [$start getCoreArea]
set core_width [um $start [$core dx]]
set core_height [um $start [$core dy]]
set area 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  if {[is_tap $master]} {
    continue
  }
  set area [expr {$area + [um $start [$master getWidth]] * [um $start [$master getHeight]]}]
}
set utilization [expr {$area / ($core_width * $core_height)}]
check "starting utilization" [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% of a %.1f x %.1f um core" [expr {100 * $utilization}] $core_width $core_height]
lassign $frozen_core frozen_width frozen_height
set ok [expr {[llength $core_size] == 2
              && abs([lindex $core_size 0] - $frozen_width) <= $outline_tolerance
              && abs([lindex $core_size 1] - $frozen_height) <= $outline_tolerance
              && abs($core_width - $frozen_width) <= $outline_tolerance
              && abs($core_height - $frozen_height) <= $outline_tolerance}]
check "frozen core" $ok [format "core_size {%s}, placed core %.2f x %.2f um" $core_size $core_width $core_height]
set die [$start getDieArea]
lassign $frozen_die frozen_die_width frozen_die_height
set die_width [um $start [$die dx]]
set die_height [um $start [$die dy]]
set ok [expr {abs($die_width - $frozen_die_width) <= $outline_tolerance
              && abs($die_height - $frozen_die_height) <= $outline_tolerance}]
check "frozen die" $ok [format "%.2f x %.2f um" $die_width $die_height]
set aspect [expr {$core_height / $core_width}]
check "aspect" [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "height over width %.3f against %.1f" $aspect $target_aspect]


# macros
set block [load_layout $env(CHECK_DEF)]

if {[llength $slot] == 2} {
  lassign $slot slot_width slot_height
  set die [$block getDieArea]
  set width [um $block [$die dx]]
  set height [um $block [$die dy]]
  check "slot" [expr {$width <= $slot_width && $height <= $slot_height}] \
    [format "die %.2f x %.2f um in a slot of %.0f x %.0f um" $width $height $slot_width $slot_height]
}

# Spares that a change has used are logic now: each must have left its tie net, and is
# renamed here so that the spare checks below leave it out.
if {[info exists env(CHECK_USED_SPARES)] && $env(CHECK_USED_SPARES) ne ""} {
  set used_faults {}
  set used_area 0.0
  set used_names [split [string trim [read [set stream [open $env(CHECK_USED_SPARES)]]]]]
  close $stream
  foreach name $used_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^(spare_c[0-9]+)_[a-z0-9]+$} $name -> cluster]} {
      lappend used_faults "$name missing"
      continue
    }
    set moved 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getName] ne "${cluster}_low"} {
        set moved 1
      }
    }
    if {!$moved} {
      lappend used_faults "$name still tied"
    }
    set master [$inst getMaster]
    set used_area [expr {$used_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    $inst rename used_$name
  }
  check "used spares" [expr {[llength $used_names] > 0 && [llength $used_faults] == 0}] \
    [format "%d cells, %.1f um2, counted as logic %s" [llength $used_names] $used_area [lrange $used_faults 0 3]]
}
set core [$block getCoreArea]
set grid [[[$block getDataBase] getTech] getManufacturingGrid]
set macros {}
set bad_orientation {}
set off_grid {}
set outside {}
set no_halo {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[$inst getOrient] ni $macro_orientations} {
    lappend bad_orientation "[$inst getName] [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend off_grid [$inst getName]
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  set halo [$inst getHalo]
  set need [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  if {$halo eq "NULL" || [$halo xMin] < $need || [$halo yMin] < $need
      || [$halo xMax] < $need || [$halo yMax] < $need} {
    lappend no_halo [$inst getName]
  }
}
check "macro count" [expr {[llength $macros] == $macro_count}] "[llength $macros] macros"
check "macro orientation" [expr {[llength $bad_orientation] == 0}] \
  [expr {[llength $bad_orientation] ? "not N or FN: $bad_orientation" : "all N or FN"}]
check "macro grid" [expr {[llength $off_grid] == 0}] \
  [expr {[llength $off_grid] ? "off the manufacturing grid: $off_grid" : "all on the manufacturing grid"}]
check "macros in core" [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "outside the core: $outside" : "all inside the core"}]
check "macro halos" [expr {[llength $no_halo] == 0}] \
  [expr {[llength $no_halo] ? "halo under $macro_halo um: $no_halo" : "every halo at least $macro_halo um"}]

# keep-outs: no row and no standard cell within a macro's halo
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc inside_keepout {keepouts xmin ymin xmax ymax} {
  foreach keepout $keepouts {
    lassign $keepout name left bottom right top
    if {$xmin < $right && $xmax > $left && $ymin < $top && $ymax > $bottom} {
      return $name
    }
  }
  return ""
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set macro [inside_keepout $keepouts [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$macro ne ""} {
    lappend intruders "[$inst getName] by $macro"
  }
}
check "keep-outs" [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells in halos, first [lindex $intruders 0]" \
           : "no cell within a halo"}]
set short_rows 0
set rows_in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um $block [$box dx]] < $row_min_width} {
    incr short_rows
  }
  if {[inside_keepout $keepouts [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne ""} {
    incr rows_in_halo
  }
}
check "rows" [expr {$short_rows == 0 && $rows_in_halo == 0}] \
  "$short_rows rows under $row_min_width um, $rows_in_halo rows within a halo"

# columns: pairing RAMs west with stream 0 south, bank RAMs east
set order_ok 1
set previous_top -1
set pairing_x {}
set bank_x {}
for {set k 0} {$k < 4} {incr k} {
  foreach column {pairing bank} {
    set pattern [format [set ${column}_pattern] $k]
    set found {}
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      set order_ok 0
      continue
    }
    set box [[lindex $found 0] getBBox]
    lappend ${column}_x [$box xMin]
    if {$column eq "pairing"} {
      if {[$box yMin] <= $previous_top} {
        set order_ok 0
      }
      set previous_top [$box yMax]
      set channel_bottom($k) [$box yMax]
      if {$k > 0} {
        set channel_top([expr {$k - 1}]) [$box yMin]
      }
    }
  }
}
set channel_top(3) [$core yMax]
if {[llength $pairing_x] == 4 && [llength $bank_x] == 4} {
  if {[lindex [lsort -integer $pairing_x] end] >= [lindex [lsort -integer $bank_x] 0]} {
    set order_ok 0
  }
} else {
  set order_ok 0
}
check "macro columns" $order_ok "pairing RAMs west from stream 0 at the south, bank RAMs east"

set turned {}
foreach inst $macros {
  foreach {column orient} $column_orientations {
    set pattern [string map {%d *} [set ${column}_pattern]]
    if {[string match $pattern [$inst getName]] && [$inst getOrient] ne $orient} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
}
check "column orientation" [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] ? "not as planned: $turned" : "pairing RAMs [dict get $column_orientations pairing], bank RAMs [dict get $column_orientations bank]"}]

# Pin channels run from the core edge to each RAM and between the RAMs of a column, halos
# included. Rows stand only in the repeater band beside each north face.
if {!$channel_rows_allowed} {
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
  set channels {}
  foreach column {pairing bank} {
    set boxes {}
    foreach inst $macros {
      if {[string match [string map {%d *} [set ${column}_pattern]] [$inst getName]]} {
        set box [$inst getBBox]
        lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
    set bottom [$core yMin]
    set below_ram 0
    foreach box [lsort -integer -index 0 $boxes] {
      lassign $box low high left right
      lappend channels [list [expr {$left - $halo}] $bottom [expr {$right + $halo}] $low $below_ram]
      set bottom $high
      set below_ram 1
    }
    lappend channels [list [expr {$left - $halo}] $bottom [expr {$right + $halo}] [$core yMax] 1]
  }
  set stray_rows 0
  set band_rows 0
  foreach channel $channels {
    lassign $channel left bottom right top above_ram
    set band_top [expr {$bottom + $halo + ($repeater_rows + 1) * $row_step}]
    set band_ys {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $right || [$box xMax] <= $left || [$box yMin] >= $top || [$box yMax] <= $bottom} {
        continue
      }
      if {$above_ram && [$box yMin] >= $bottom + $halo && [$box yMax] <= $band_top} {
        if {[$box yMin] ni $band_ys} {
          lappend band_ys [$box yMin]
        }
        incr band_rows
      } else {
        incr stray_rows
      }
    }
    if {[llength $band_ys] > $repeater_rows} {
      incr stray_rows [expr {[llength $band_ys] - $repeater_rows}]
    }
  }
  check "channel rows" [expr {$stray_rows == 0 && [llength $channels] == 10}] \
    "$stray_rows rows in [llength $channels] pin channels outside the repeater bands, $band_rows row pieces in bands of $repeater_rows rows"
}

# column insets from the core edges
set pairing_left [lindex [lsort -integer $pairing_x] 0]
set bank_right {}
foreach inst $macros {
  if {[string match [string map {%d *} $bank_pattern] [$inst getName]]} {
    lappend bank_right [[$inst getBBox] xMax]
  }
}
set pairing_inset [um $block [expr {$pairing_left - [$core xMin]}]]
set bank_inset [um $block [expr {[$core xMax] - [lindex [lsort -integer $bank_right] end]}]]
check "column insets" [expr {abs($pairing_inset - $pairing_column_inset) < 1.0 && abs($bank_inset - $bank_column_inset) < 1.0}] \
  [format "pairing column %.2f um, bank column %.2f um inside the core edges (%s and %s)" \
     $pairing_inset $bank_inset $pairing_column_inset $bank_column_inset]

# pins
set die [$block getDieArea]
set edge_tolerance [expr {[$block getDbUnitsPerMicron]}]
set wrong_edge {}
set wrong_layer {}
set wrong_channel {}
set clock_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_edge "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $power_layer} {
      lappend wrong_layer "$name on $layer"
    }
    continue
  }
  if {[layer_index $layer] > [layer_index $highest]} {
    lappend wrong_layer "$name on $layer"
  }
  set edge ""
  if {[$box xMin] - [$die xMin] <= $edge_tolerance} {
    set edge west
  } elseif {[$die xMax] - [$box xMax] <= $edge_tolerance} {
    set edge east
  } elseif {[$box yMin] - [$die yMin] <= $edge_tolerance} {
    set edge south
  } elseif {[$die yMax] - [$box yMax] <= $edge_tolerance} {
    set edge north
  }
  set want ""
  foreach {pattern side} $pin_edges {
    if {$want eq "" && [string match $pattern $name]} {
      set want $side
    }
  }
  if {$want eq ""} {
    lappend wrong_edge "$name has no edge"
  } elseif {$edge ne $want} {
    lappend wrong_edge "$name on the [expr {$edge eq "" ? "inside" : $edge}] edge, not $want"
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^hit(\d)_} $name -> stream] && [info exists channel_bottom($stream)]} {
    lappend hit_y($stream) $y
    if {$channel_rows_allowed && ($y < $channel_bottom($stream) || $y > $channel_top($stream))} {
      lappend wrong_channel $name
    }
  }
  if {$name in {clk_hit rst_hit_n}} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    if {[um $block [expr {abs($y - $middle)}]] > $clock_pin_window} {
      lappend clock_pins $name
    }
  }
}
check "pin edges" [expr {[llength $wrong_edge] == 0}] \
  [expr {[llength $wrong_edge] ? "[llength $wrong_edge] pins on the wrong edge, first [lindex $wrong_edge 0]" \
           : "every port on its edge"}]
check "pin layers used" [expr {[llength $wrong_layer] == 0}] \
  [expr {[llength $wrong_layer] ? "[lindex $wrong_layer 0]" : "signal pins up to $highest, supply pins on $power_layer"}]
# A stream's 33 pins are longer than a compact channel, so there the group is centred on it,
# or as near as the core edge lets it.
if {!$channel_rows_allowed} {
  for {set k 0} {$k < 4} {incr k} {
    set ys [expr {[info exists hit_y($k)] ? $hit_y($k) : {}}]
    set half_span [expr {([llength $ys] - 1) * $pin_pitch * [$block getDbUnitsPerMicron] / 2.0}]
    set centre [expr {($channel_bottom($k) + $channel_top($k)) / 2.0}]
    set centre [expr {min(max($centre, [$core yMin] + $half_span), [$core yMax] - $half_span)}]
    set mean [expr {[llength $ys] ? [tcl::mathop::+ {*}$ys] / double([llength $ys]) : -1e9}]
    if {[um $block [expr {abs($mean - $centre)}]] > 2 * $pin_pitch} {
      lappend wrong_channel [format "stream %d centred %.1f um off" $k [um $block [expr {$mean - $centre}]]]
    }
  }
}
check "hit pins" [expr {[llength $wrong_channel] == 0}] \
  [expr {[llength $wrong_channel] ? "outside their channel: [lrange $wrong_channel 0 3]" \
           : ($channel_rows_allowed ? "each stream opposite its channel" : "each stream centred on its channel")}]
check "clock pins" [expr {[llength $clock_pins] == 0}] \
  [expr {[llength $clock_pins] ? "away from mid-height: $clock_pins" : "clk_hit and rst_hit_n at mid-height"}]

# signal wires stay off the power layer
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[layer_index [[$decoder getLayer] getName]] > [layer_index $highest]} {
      incr high_wires
    }
  }
}
check "signal wiring" [expr {$high_wires == 0}] "$high_wires signal wire segments above $highest"

# taps
set taps 0
foreach inst [$block getInsts] {
  if {[is_tap [$inst getMaster]]} {
    incr taps
  }
}
check "taps" [expr {$taps > 0}] "$taps tap cells"

# scan chains, traced through buffers from scan_in to scan_out
# buffers, inverters and delay cells: one signal input, one output
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc chain_successors {net visited} {
  upvar $visited seen
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match *dlxtn* [[$inst getMaster] getName]]} {
      lappend found [list latch $inst]
    } elseif {[is_repeater $inst] && ![info exists seen($inst)]} {
      set seen($inst) 1
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set found [concat $found [chain_successors [$other getNet] seen]]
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
set lengths {}
set chain_faults {}
set on_chains 0
for {set c 0} {$c < $chain_count} {incr c} {
  set port [$block findBTerm "$scan_in_port\[$c\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$c\] drives nothing"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set latches 0
  set last ""
  set end ""
  array unset seen
  while {1} {
    set next [chain_successors $net seen]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $c branches or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "flop"} {
      incr length
      set last $object
    } else {
      incr latches
    }
    set q [$object findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL" || $length > $scan_flops} {
      lappend chain_faults "chain $c has no way on from [$object getName]"
      break
    }
    set net [$q getNet]
  }
  if {$end ne "" && $end ne "$scan_out_port\[$c\]"} {
    lappend chain_faults "chain $c ends on $end"
  }
  if {$last ne "" && [string match $sync_first_stage_pattern [$last getName]]} {
    lappend chain_faults "chain $c ends on a synchronizer's first stage [$last getName]"
  }
  if {$latches > 1} {
    lappend chain_faults "chain $c has $latches lockup latches"
  }
  lappend lengths $length
  incr on_chains $length
}
set longest [lindex [lsort -integer $lengths] end]
set shortest [lindex [lsort -integer $lengths] 0]
if {$on_chains != $scan_flops} {
  lappend chain_faults "$on_chains of $scan_flops scan flops on chains"
}
check "scan chains" [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [lindex $chain_faults 0] : "$chain_count chains hold all $scan_flops scan flops"}]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
check "chain balance" [expr {$longest > 0 && $spread <= $chain_balance}] \
  [format "lengths %s, %.1f%% apart" $lengths [expr {100 * $spread}]]

set unreached 0
set enable [[$block findBTerm $scan_enable_port] getNet]
array unset reached
set nets [list $enable]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    } else {
      set reached($inst) 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![info exists reached($inst)]} {
    incr unreached
  }
}
check "scan enable" [expr {$unreached == 0 && $scan_flops > 0}] \
  "$unreached of $scan_flops scan flops without $scan_enable_port"

# spare cells: inputs on their cluster's tie net, outputs open, every cell near a cluster
set spare_cells 0
set spare_area 0.0
set spare_faults {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster kind]} {
    continue
  }
  incr spare_cells
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$iterm isInputSignal] && $net_name ne "${cluster}_low"} {
      lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] on '$net_name'"
    } elseif {[$iterm isOutputSignal] && $net_name ne "" && !($kind eq "tie" && $net_name eq "${cluster}_low")} {
      lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] drives $net_name"
    }
  }
}
lassign [spare_reach $block] reach far_cell register_reach register_far_cell second_reach second_far_cell clusters
check "spare cells" [expr {$clusters > 0 && [llength $spare_faults] == 0 && $spare_area <= $spare_area_limit}] \
  [format "%d cells in %d clusters, %.1f um2 (at most %.0f), %d not tied or not open %s" \
     $spare_cells $clusters $spare_area $spare_area_limit [llength $spare_faults] [lrange $spare_faults 0 3]]
check "spare reach" [expr {$clusters > 0 && $reach <= $spare_reach_limit
                           && $register_reach <= $spare_register_reach_limit}] \
  [format "farthest cell %s at %.1f um from a cluster (at most %.0f), %s at %.1f um from a spare register (at most %.0f)" \
     $far_cell $reach $spare_reach_limit $register_far_cell $register_reach $spare_register_reach_limit]

# Every cell needs a second spare register within the limit, so that a change can use any
# one register. A layout that a change has already used spares in only needs the nearest.
if {![info exists used_names]} {
  check "second spare register" [expr {$clusters > 0 && $second_reach <= $spare_register_reach_limit}] \
    [format "farthest cell %s at %.1f um from its second-nearest spare register (at most %.0f)" \
       $second_far_cell $second_reach $spare_register_reach_limit]
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
