set constraint_mode shift
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# scan shift, both test pins high, so every scan flop runs on scan_clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/drivers_and_loads.sdc
source $constraints/derates.sdc
source $constraints/sram.sdc

source /opt/signoff/sdc.tcl
source $constraints/resets.sdc
source $constraints/scan.sdc
