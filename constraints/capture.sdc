set constraint_mode capture
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# at-speed capture, test_mode high and scan_en low, so each controller passes two PLL pulses
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The select is held in this mode, so its side of each controller's clock select
# never switches. The timer would still merge that side's slow slew into the
# clock edge, which the timing model does not, so those arcs are disabled.
set_disable_timing -from C -to Y [get_cells u_occ_*.u_mux.u_clk0_nand]
set_disable_timing -from B -to Y [get_cells u_occ_*.u_mux.u_cell]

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
