source [file join [file dirname [file normalize [info script]]] .. .. .. flow setup.tcl]
source $flow_dir/settings/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $env(BAD_SOURCE_DEF)
set block [ord::get_db_block]

# a bank RAM turned upside down
foreach inst [$block getInsts] {
  if {[string match *u_hit_ram_2* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# a trigger output moved to the west edge
set pin [lindex [[$block findBTerm trg_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 $bottom $width $top

# chain 3 cut in half: its scan input jumps to a flop in the middle
proc is_repeater {inst} {
  set pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr pins
    }
  }
  return [expr {$pins == 2}]
}

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    foreach output [$inst getITerms] {
      if {[is_repeater $inst] && [$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [next_flop [$output getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
set net [[$block findBTerm "$scan_in_port\[3\]"] getNet]
for {set step 0} {$step < 500} {incr step} {
  set flop [next_flop $net]
  set net [[$flop findITerm Q] getNet]
}
set scd [$flop findITerm SCD]
$scd disconnect
$scd connect [[$block findBTerm "$scan_in_port\[3\]"] getNet]

# a spare input cut from its tie net, and the first 50 clusters removed
set spare_input [[$block findInst spare_c100_inv] findITerm A]
$spare_input disconnect
foreach inst [$block getInsts] {
  if {[regexp {^spare_c0[0-4][0-9]_} [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

# The spare registers within 400 um of the last one are taken out with their gates, so the
# cells beside it keep one register and lose the second.
set last ""
foreach inst [$block getInsts] {
  if {[string match spare_c*_flop [$inst getName]] && ($last eq "" || [$inst getName] > [$last getName])} {
    set last $inst
  }
}
set box [$last getBBox]
set last_x [expr {([$box xMin] + [$box xMax]) / 2}]
set last_y [expr {([$box yMin] + [$box yMax]) / 2}]
set radius [expr {400 * [$block getDbUnitsPerMicron]}]
set near {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_flop$} [$inst getName] -> cluster] || $inst eq $last} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($x - $last_x) + abs($y - $last_y) <= $radius} {
    lappend near $cluster
  }
}
foreach cluster $near {
  foreach kind {flop mux2 a21oi} {
    odb::dbInst_destroy [$block findInst ${cluster}_$kind]
  }
}

# compact layout: a row laid back into the middle of the pin channel above pairing RAM 1,
# and the die widened past the slot
if {$layout_variant eq "compact"} {
  foreach inst [$block getInsts] {
    if {[string match *u_pair_ram_1* [$inst getName]] && [[$inst getMaster] isBlock]} {
      set ram $inst
    }
  }
  set box [$ram getBBox]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set height [$site getHeight]
  set y [expr {[$box yMax] + 30 * [$block getDbUnitsPerMicron]}]
  set y [expr {$y - ($y - [[$block getCoreArea] yMin]) % $height}]
  odb::dbRow_create $block channel_row $site [$box xMin] $y R0 HORIZONTAL 100 [$site getWidth]
  set die [$block getDieArea]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 20 * [$block getDbUnitsPerMicron]}] [$die yMax]]
}

write_def $env(BAD_DEF)
