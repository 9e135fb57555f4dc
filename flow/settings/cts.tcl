# clock tree
# Inverters alone gave the shortest tree at ss: buffers are two stages each,
# and the small sizes only served as delay between levels.
set cts_max_skew 0.3
set cts_cells {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_16}

# functional clock gates
# Up to 20 registers share one gate copy, which the tree builder drives and
# gives a tree of its own (runs/clock-2.rst). With 40, the gated registers were
# the latest sinks, each behind its gate and two inverter levels, and the
# routed insertion varied from 2.97 to 3.41 ns between layouts of one netlist
# (runs/grade-2.rst).
set clock_gate_pattern *dlclkp_*
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_gate_max_loads 20

# SRAM clock pins, at most this far before the mean sink
set macro_clock_tolerance 0.08
set macro_clock_max_delay_cells 2
set macro_clock_delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}

# scan clock and lockup latches
set lockup_clock_buffer sky130_fd_sc_hd__clkbuf_2
set scan_clock_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2}
set scan_clock_max_delay_cells 8
set scan_clock_tolerance 0.15

# input ports
set test_ports {scan_en test_mode}
set clock_ports {clk_hit clk_lnk scan_clk}
set port_buffer_cell sky130_fd_sc_hd__buf_2
set port_buffer_pattern {__(buf|clkbuf|dlygate|dlymetal)}

# repair after the tree
# Hold is repaired to 0.08 ns so that every mode keeps the hold slack of release 1.1
# (0.0565 ns) after routing, which took up to 0.015 ns from shift mode's scan paths.
set hold_margin 0.08
set setup_margin 0.0

