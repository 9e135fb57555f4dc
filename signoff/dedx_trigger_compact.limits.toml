kind = "block"
kit = "sky130hd"
cells = 78000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# clocks
[[timing.clock]]
name = "clk_hit"
modes = ["func", "shift", "capture"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_lnk"
modes = ["func", "shift", "capture"]
period_ns = 15.593
uncertainty_ns = [0.05, 0.47]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port drivers and loads
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# hit streams, west edge
[[timing.port]]
name = ["hit0_*", "hit1_*", "hit2_*", "hit3_*"]
modes = ["func", "capture"]
input_ns = [1.0, 8.1]

# track records, south edge
[[timing.port]]
name = "trk_*"
modes = ["func", "capture"]
input_ns = [0.0, 5.0]

# trigger words, east edge
[[timing.port]]
name = "trg_*"
modes = ["func", "capture"]
output_ns = [0.0, 6.9]

# scan and clock control while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# 16-hit tracks at four words a cycle
[[goal]]
figure = "bench_cycles_per_track"
max = 8.0

# 8-hit tracks at four words a cycle, two engines
[[goal]]
figure = "bench_engine_cycles_per_track"
max = 4.0

# 48 clk_hit plus 5 clk_lnk cycles, without contention
[[goal]]
figure = "bench_latency_ns"
max = 676.7

# clk_hit cycles to the trigger FIFO
[[goal]]
figure = "bench_latency_hit_cycles"
max = 48

# square slot of the inner chambers' concentrator chip, die 1,880 x 1,880 um
[[goal]]
figure = "die_area_um2"
min = 3530000
max = 3534400
