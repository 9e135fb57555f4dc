# outline
# The core was derived from 46% starting utilization at 1:1.5 on the first synthesis and
# is frozen with the RTL, so later netlists keep it. With core_size {} the core follows
# from the synthesized cell area again.
set core_utilization 0.46
set core_aspect 1.5
set core_size {1652.78 2477.92}
set core_margin 10

# layers
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set pin_layer_vertical_edges met3
set pin_layer_horizontal_edges met2
set power_pin_layer met5

# macros
set pairing_pattern {*u_pair_ram_%d*}
set bank_pattern {*u_hit_ram_%d*}
set pairing_column_inset 120
set bank_column_inset 100
set pairing_channel 190
set channel_sizing uniform
set channel_rows 1
set repeater_rows 0
set repeater_band_blockage 0
set pairing_orientation N
set bank_orientation N
set macro_halo 10
set min_row_width 14
set tap_distance 14

# The top edge of each SRAM is kept 0.8 um above a multiple of 6.9 um from the
# die origin, the offset at which the met4 pins on that edge get routing access.
set macro_top_pitch 6.9
set macro_top_offset 0.8

# pins
set pin_pitch 2.76
set clock_pins_at middle
set scan_pin_gap 20

# power grid
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 55.2
set met4_strap_offset 13.8
set met5_strap_width 1.6
set met5_strap_pitch 27.2
set met5_strap_offset 13.6
set macro_grid_halo 2.0
