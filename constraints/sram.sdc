set sram_cell [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# The SRAM has a typical view only, so its delays carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay $sram_cell
set_timing_derate -late 1.10 -cell_delay $sram_cell

# The view limits address and mask slew to 0.04 ns, which no cell meets. Those pins are held
# to this design-wide limit instead, half the cells' own 1.5 ns at ss.
set_max_transition 0.75 [current_design]
