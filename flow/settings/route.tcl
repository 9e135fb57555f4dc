# global routing
# Capacity held back for detailed routing, most on met1 where cell pins take
# their access, set only after placement so the placer does not inflate cells.
set route_adjustments {met1 0.5 met2 0.35 met3 0.2 met4 0.15}

# antennas
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# decap and fill ahead of detailed routing
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# detailed routing
set route_iterations 64
