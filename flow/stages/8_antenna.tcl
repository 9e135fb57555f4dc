source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/eco.tcl
load_settings
load_stage_settings cts
load_stage_settings route
set_threads

# nets over sign-off's antenna ratios
# Each net that OpenROAD's check of the eco stage lists is routed again on met1 to
# met3, with only the ways into its pins above, so that every met4 pin piece reaches
# the driver through lower layers. The router's own cure then takes diodes or
# repeaters where a long wire below met4 needs one.
open_stage eco
set channel [open $build_dir/eco_antenna_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel

if {[llength $names] > 0} {
  source $env(ANTENNA_LAYERS_HOOK)
  eco_begin
  limit_net_layers $names met1-met3
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "antenna: net $name is not in the eco stage"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "antenna: $name routed again below met4"
  }
  eco_end antenna
  check_placement
}
check_antennas -report_file [report_file antenna_antenna.rpt]
save_stage antenna
