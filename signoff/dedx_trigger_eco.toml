include = "signoff/dedx_trigger.limits.toml"
name = "dedx_trigger_eco"
design = "eco/design.json"
patience = 3

# Release 1.6: the veto_off bit, made in metal alone on the routed database of release 1.5
# (eco/eco.mk). The patched RTL and bench are copies under build/eco/src.

[vars]
layout = "build/eco/flow"
netlist = "build/eco/synth/dedx_trigger.v"
views = "build/eco/views"

[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# memories
# The layout reads a run-time copy of the SRAM's LEF with an antenna gate area on every
# input pin, which the kit's LEF lacks, so that antenna checks see the macro's inputs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/eco/src/tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name = ["u_pair_ram_*.u_sram/addr0*", "u_pair_ram_*.u_sram/wmask0*", "u_pair_ram_*.u_sram/addr1*",
        "u_hit_ram_*.u_sram/addr0*", "u_hit_ram_*.u_sram/wmask0*", "u_hit_ram_*.u_sram/addr1*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no cell meets; the SDC holds these pins to its own limit"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_trigger_fifo.wr_gray", "u_trigger_fifo.rd_gray"]
reason = "Gray pointers of the trigger FIFO, one bit changing per step; each side holds its copy at zero after the chain while its pointer clear is asserted"

[[crossing]]
scheme = "synchroniser"
from = ["u_trigger_fifo.hit_stop", "u_trigger_fifo.lnk_stop"]
reason = "stop flags of the FIFO reset handshake, each a single flop into a two-flop chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_hit_sync.u_sync.stage_2", "u_rst_lnk_sync.u_sync.stage_2"]
modes = ["func"]
reason = "each domain's synchronized reset is copied into the other domain through two flops, for assertion and release alike"

[[crossing]]
scheme = "qualified"
from = ["u_trigger_fifo.g_entry*.word"]
reason = "FIFO words are written a cycle or more before the write pointer that covers them, and read only after that pointer has crossed"

[[crossing]]
scheme = "other"
from = ["rst_hit_n", "rst_lnk_n"]
to = ["u_occ_hit.*", "u_occ_lnk.*"]
modes = ["func"]
reason = "the controller's reset state is the state that it loads in func mode, so the pin may release it at any edge"

[[crossing]]
scheme = "reset"
from = ["rst_hit_n", "rst_lnk_n"]
modes = ["func"]
reason = "pin resets, asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_hit_n", "rst_lnk_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls the resets, which change only while the clocks are stopped"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; in func mode scan_en is low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from the hit controller's tree to the link controller's"

[[allow]]
what = "latch"
names = ["u_occ_hit.u_mux.u_latch", "u_occ_lnk.u_mux.u_latch"]
reason = "each clock controller's enable latch, open while its PLL clock is low, as in a library clock gate; with the select's nand3 it gates the PLL clock"

# outline frozen with the RTL: 46% starting utilization at 1:1.5 from the synthesized cell area
[[goal]]
figure = "core_width_um"
min = 1652.0
max = 1653.5

[[goal]]
figure = "core_height_um"
min = 2477.0
max = 2479.0

# release 1.2: power on the workload at tt 10% below release 1.1 (specification, "Power");
# release 1.3 keeps the hold margin of release 1.1 and holds setup to 0.05 ns at ss so that
# the shorter clock tree gives no margin away; release 1.4 holds the standard-cell area to
# 500,000 um2 and power to 87.0 mW, its figure of release 1.3 (specification, "Area");
# release 1.5 keeps power at 87.0 mW, spare registers included, and holds the area to
# release 1.4's 509,106 um2 plus the 5,078.6 um2 of spare cells that the flow inserts
# (specification, "Spare cells"), so 514,184.6 um2
[[goal]]
figure = "power_mw"
max = 87.0

[[goal]]
figure = "cell_area_um2"
max = 514184.6

[[goal]]
figure = "setup_slack_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0.0565

# the released layout that the ECO starts from, with its base layers, via4, met5 and the
# power grid held (specification, "Release 1.6 change in metal")
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["via4", "met5"]
except = ["spare_c057_flop"]
reason = "the spare register that holds veto_off joins the clk_hit tree on the nearest leaf of the ungated tree, and loads through a spare mux on the write enable of register 0x02"

# ECO size: spare cells only, and the nets of the patch (specification, "Release 1.6 change
# in metal")
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 37

# hand-off views of release 1.6
# make eco-views-commit copies the small text views into views/1.6, and each must equal the
# one that make eco-views has just built from the ECO's layout.
[[rebuilt]]
committed = "views/1.6/dedx_trigger.lef"
built = "$views/dedx_trigger.lef"

[[rebuilt]]
committed = "views/1.6/dedx_trigger_ss_100C_1v60.lib"
built = "$views/dedx_trigger_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/1.6/dedx_trigger_tt_025C_1v80.lib"
built = "$views/dedx_trigger_tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/1.6/dedx_trigger_ff_n40C_1v95.lib"
built = "$views/dedx_trigger_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "views/1.6/pin_order.txt"
built = "$views/pin_order.txt"

[[rebuilt]]
committed = "views/1.6/dedx_trigger_spares.txt"
built = "$views/dedx_trigger_spares.txt"
