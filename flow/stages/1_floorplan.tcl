source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
load_settings
set_threads

read_kit
read_verilog $netlist
link_design $design
set_dont_use $dont_use_cells

source $flow_dir/floorplan.tcl

save_stage floorplan
