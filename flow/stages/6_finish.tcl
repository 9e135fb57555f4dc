source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/spares.tcl
load_settings
load_stage_settings route
set_threads

open_stage antenna
global_connect
check_placement
check_supplies
report_spare_reach

# The views are written ahead of any extraction, which drops the router's
# patches from the database.
save_stage final

drt::check_drc -output_file [report_file final_drc.rpt]
check_antennas -report_file [report_file final_antenna.rpt]
