source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/lib/common.tcl
set_threads

read_kit
read_def $env(ECO_FINAL_DEF)
set eco_dir [file dirname $env(ECO_FINAL_DEF)]
write_db $eco_dir/final.odb
write_verilog $eco_dir/final.v

# antennas
puts "eco: antenna violations [check_antennas -report_file $eco_dir/antenna.rpt]"

# design rules over the whole block
drt::check_drc -output_file $eco_dir/check_drc.rpt
set markers 0
set report [open $eco_dir/check_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $report
puts "eco: rule violations $markers"

if {[info exists env(ECO_CHECK_HOOK)] && $env(ECO_CHECK_HOOK) ne ""} {
  source $env(ECO_CHECK_HOOK)
}
