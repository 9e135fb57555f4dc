source [file join [file dirname [file normalize [info script]]] .. setup.tcl]

# antenna check of a routed stage as sign-off makes it
# OpenROAD's check counts each piece of a layer with what reaches it through
# the layers below alone. The layout tool's check joins the pieces of a layer
# that meet through lower layers, so a met4 macro pin whose wire reaches the
# driver only over another met4 piece passes there and fails at sign-off.
set stage $env(ANTENNA_STAGE)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$stage.def

set report $build_dir/reports/${stage}_signoff_antenna.rpt
check_antennas -report_file $report

set nets {}
set net ""
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    continue
  }
  if {$net ne "" && [string match "*VIOLATED*" $line] && $net ni $nets} {
    lappend nets $net
  }
}
close $channel

set channel [open $build_dir/${stage}_antenna_nets.txt w]
foreach net $nets {
  puts $channel $net
}
close $channel
puts "antenna: [llength $nets] nets over the sign-off antenna ratios in $stage"
