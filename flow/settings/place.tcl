# global placement
set place_density 0.60
set place_routing_target 0.9

# conb_1 beside some cells breaks npc.2
set tie_padding 1

# clock controllers and the clock that each one drives
set clock_controllers {u_occ_hit clk_hit u_occ_lnk clk_lnk}
set controller_clock_pin u_mux.u_clk0_nand/A
set controller_scan_pin u_mux.u_clk1_nand/A
set controller_output_pin u_mux.u_cell/Y
# select arcs that func and capture modes disable, since their side is held there
set controller_held_arcs {u_mux.u_clk0_nand C Y u_mux.u_cell B Y}

# spare cells
# Every cluster holds a tie cell and three gates, and the clusters chosen for registers also
# hold a register with reset, a mux and an and-or-invert gate. Each name is spare_cNNN_KIND,
# numbered by place from the south-west. The register reach leaves 25 um of the 300 um limit
# for legalization and the cells that later stages add.
set spare_reach 100
set spare_register_reach 275
set spare_tie {tie sky130_fd_sc_hd__conb_1}
set spare_gates {inv sky130_fd_sc_hd__inv_2 nand2 sky130_fd_sc_hd__nand2_1 nor2 sky130_fd_sc_hd__nor2_1}
set spare_register_cells {flop sky130_fd_sc_hd__dfrtp_1 mux2 sky130_fd_sc_hd__mux2_1 a21oi sky130_fd_sc_hd__a21oi_1}

# clock controllers, kept at the sizes of the RTL
set controller_clock_cells {u_occ_*.u_mux.u_clk0_nand u_occ_*.u_mux.u_cell}
