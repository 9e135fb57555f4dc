# Every path between clk_hit and clk_lnk ends in the trigger FIFO. Each is bounded to 5.5 ns
# without clock latency, under half the clk_hit period of either grade, so that a Gray
# pointer never has two steps in flight and a word is stable long before its pointer is
# seen. The minimum reset length rests on this bound as well. Hold has no meaning between
# the two clocks.
set crossing_bound 5.5

# write pointer into the read side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_trigger_fifo.wr_gray*] -to [get_pins u_trigger_fifo.g_wr_sync*.u_sync.stage_1*/D]
set_false_path -hold -from [get_cells u_trigger_fifo.wr_gray*] -to [get_pins u_trigger_fifo.g_wr_sync*.u_sync.stage_1*/D]

# read pointer into the write side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_trigger_fifo.rd_gray*] -to [get_pins u_trigger_fifo.g_rd_sync*.u_sync.stage_1*/D]
set_false_path -hold -from [get_cells u_trigger_fifo.rd_gray*] -to [get_pins u_trigger_fifo.g_rd_sync*.u_sync.stage_1*/D]

# words, read only after the write pointer that covers them has crossed
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_trigger_fifo.g_entry*.word*] -to [get_pins u_trigger_fifo.trg_data*/D]
set_false_path -hold -from [get_cells u_trigger_fifo.g_entry*.word*] -to [get_pins u_trigger_fifo.trg_data*/D]

# stop flags of the reset handshake
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_trigger_fifo.hit_stop*] -to [get_pins u_trigger_fifo.u_lnk_clear_sync.stage_1*/D]
set_false_path -hold -from [get_cells u_trigger_fifo.hit_stop*] -to [get_pins u_trigger_fifo.u_lnk_clear_sync.stage_1*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_trigger_fifo.lnk_stop*] -to [get_pins u_trigger_fifo.u_hit_clear_sync.stage_1*/D]
set_false_path -hold -from [get_cells u_trigger_fifo.lnk_stop*] -to [get_pins u_trigger_fifo.u_hit_clear_sync.stage_1*/D]

# Each domain's reset is copied into the other. The copy's first stage is bounded from
# whatever drives it, the far reset synchronizer in func mode and the pin in capture.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_trigger_fifo.u_hit_reset_sync.stage_1*/D]
set_false_path -hold -to [get_pins u_trigger_fifo.u_hit_reset_sync.stage_1*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_trigger_fifo.u_lnk_reset_sync.stage_1*/D]
set_false_path -hold -to [get_pins u_trigger_fifo.u_lnk_reset_sync.stage_1*/D]
