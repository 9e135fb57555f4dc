kind = "block"
kit = "sky130hd"
cells = 78000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power scales with the clock: 4 mW at 80.16 MHz is 4.4 mW at 88.18 MHz
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.4

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# clocks of the 88.18 MHz grade, 10% above the main clocks; PLL jitter does not scale with
# the period, so the uncertainties stay those of the main clocks
[[timing.clock]]
name = "clk_hit"
modes = ["func", "shift", "capture"]
period_ns = 11.341
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_lnk"
modes = ["func", "shift", "capture"]
period_ns = 14.175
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

# The chip budgets its ports as shares of the cycle (hit 65%, track 40%, trigger 44%), and
# at this grade every block closes at the faster clocks, the deserializers and serializer
# included. Each maximum is the stricter of that share and the main grade's delay scaled with
# the period. The minimum delay is not scaled, since hold does not depend on the period.

# hit streams, west edge
[[timing.port]]
name = ["hit0_*", "hit1_*", "hit2_*", "hit3_*"]
modes = ["func", "capture"]
input_ns = [1.0, 7.372]

# track records, south edge
[[timing.port]]
name = "trk_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.546]

# trigger words, east edge
[[timing.port]]
name = "trg_*"
modes = ["func", "capture"]
output_ns = [0.0, 6.273]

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

# 48 clk_hit plus 5 clk_lnk cycles at the grade's periods, without contention
[[goal]]
figure = "bench_latency_ns"
max = 615.2

# clk_hit cycles to the trigger FIFO
[[goal]]
figure = "bench_latency_hit_cycles"
max = 48

# the outline of the main grade (die 1673.02 x 2499.68 um)
[[goal]]
figure = "die_area_um2"
min = 4180000
max = 4184000
