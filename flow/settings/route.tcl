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

# ECO
# Routing the ECO's cells moved other paths by up to 0.035 ns, and sign-off
# holds setup to 0.05 ns, so the ECO repairs setup to 0.07 ns.
set eco_setup_margin 0.07

# Sign-off read up to 1% more slew than the ECO on nets that the ECO had rerouted.
set eco_slew_margin 3

# delay cells and buffers that the input hold paths may swap
set input_delay_cells {}
foreach cell {dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1 dlymetal6s2s_1 dlymetal6s4s_1 dlymetal6s6s_1
  clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1 buf_1 buf_2 buf_4 clkbuf_1 clkbuf_2 clkbuf_4} {
  lappend input_delay_cells sky130_fd_sc_hd__$cell
}

# Slack that the hit inputs aim at in their window. Sign-off takes the mean clock
# arrival from one corner at a time and read the inputs' setup up to 0.036 ns worse
# than the flow's three-corner session (runs/fold.rst), so setup aims further.
set input_window_ports {hit0_* hit1_* hit2_* hit3_*}
set input_setup_target 0.07
set input_hold_target 0.08
set input_window_rounds 4
