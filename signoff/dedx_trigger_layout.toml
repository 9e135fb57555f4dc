# The layout, its memories, crossings and scan, and the hand-off views, common to every
# configuration. Each adds its limits, clocks, goals and the layout variant's folders.

[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"

# memories
# The layout reads a run-time copy of the SRAM's LEF with an antenna gate area on every
# input pin, which the kit's LEF lacks, so that antenna checks see the macro's inputs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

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
reason = "a FIFO word is written at the edge that advances the write pointer and is read only after that pointer has passed the read side's two-flop chain, at least two clk_lnk periods later, against the 5.5 ns bound"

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

# hand-off views
# make views-commit copies the small text views into views/, and each must equal the one
# that make views has just built from this layout.
[[rebuilt]]
committed = "$committed/dedx_trigger.lef"
built = "$views/dedx_trigger.lef"

[[rebuilt]]
committed = "$committed/dedx_trigger_ss_100C_1v60.lib"
built = "$views/dedx_trigger_ss_100C_1v60.lib"

[[rebuilt]]
committed = "$committed/dedx_trigger_tt_025C_1v80.lib"
built = "$views/dedx_trigger_tt_025C_1v80.lib"

[[rebuilt]]
committed = "$committed/dedx_trigger_ff_n40C_1v95.lib"
built = "$views/dedx_trigger_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "$committed/pin_order.txt"
built = "$views/pin_order.txt"

[[rebuilt]]
committed = "$committed/dedx_trigger_spares.txt"
built = "$views/dedx_trigger_spares.txt"

# release 1.3 keeps the hold margin of release 1.1 and holds setup to 0.05 ns at ss, so that a
# shorter clock tree gives no margin away; both grades keep both
[[goal]]
figure = "setup_slack_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0.0565
