source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/settings/cts.tcl

set corner $env(POWER_CORNER)
set def_file $env(POWER_DEF)
set activity $env(POWER_ACTIVITY)
set table_file $env(POWER_TABLE)

# one corner a session
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
read_spef [file join [file dirname $def_file] spef final_$corner.spef]
read_sdc $sdc_dir/func.sdc

# activity
# A Tcl file sets the activity of each pin as sign-off's workload run measured it, and a VCD
# gives that of a window of a run.
switch -glob $activity {
  *.tcl {
    if {![file exists $activity]} {
      error "no activity file $activity"
    }
    namespace eval ::so {}
    source $activity
  }
  *.vcd {
    read_vcd -scope $env(POWER_SCOPE) $activity
  }
  default {
    error "unknown activity $activity"
  }
}

source $root_dir/scripts/cell_classes.tcl

# With POWER_CLOCKS set, every pin off the clock network is held still, so that the clock
# network and the clock pins of registers and SRAMs alone draw dynamic power, at the
# activity that the gates passed in the run.
if {[info exists env(POWER_CLOCKS)] && $env(POWER_CLOCKS)} {
  set stilled 0
  foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && ![info exists clock_net([$net getName])] && ![$net isSpecial]} {
        sta::set_power_pin_activity $pin 0 0
        incr stilled
      }
    }
  }
  puts "clock power alone: $stilled pins held still"
}

set out [open $table_file w]
puts $out "instance\tcell\tkind\tunit\tdomain\tgated\tinternal_w\tswitching_w\tleakage_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set db_inst [sta::sta_to_db_inst $inst]
  set db_name [$db_inst getName]
  set master [get_property $inst ref_name]
  set kind [kind_of $db_name $master]
  set unit -
  if {[info exists cell_unit($db_name)]} {
    set unit $cell_unit($db_name)
  }
  set domain -
  set gated -
  if {[info exists clock_cell($db_name)]} {
    set domain $clock_cell($db_name)
  } elseif {[info exists sink_domain($db_name)]} {
    set domain $sink_domain($db_name)
    set gated [expr {$sink_gated($db_name) ? "yes" : "no"}]
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  puts $out [join [list $name $master $kind $unit $domain $gated $internal $switching $leakage] \t]
}
close $out
puts "power table: $table_file"
