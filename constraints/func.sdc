set constraint_mode func
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# functional mode, both test pins low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/drivers_and_loads.sdc
source $constraints/derates.sdc
source $constraints/sram.sdc

source /opt/signoff/sdc.tcl
source $constraints/hit_streams.sdc
source $constraints/track_records.sdc
source $constraints/trigger_words.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
source $constraints/scan.sdc
