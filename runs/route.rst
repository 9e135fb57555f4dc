Clock trees, routing and the scripted ECO
=========================================

These runs carried the placed block (run place-e2) through the clock trees, routing on met1
to met4, fill and GDS, and then through a scripted ECO on the routed database. Each stage
takes seconds (tree 19 s, routing 25 s, ECO 12 s, GDS 8 s on four threads), so each run below
is a whole rebuild from the placed database. Timing is sign-off's where it says so, else the
flow's.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - Hold WNS ss / ff (ns)
     - clk_hit insertion at ss (ns)
     - Overflow
     - DRC
     - Utilization
   * - cts0
     - tree, stock settings
     -
     -
     - 3.78 to 3.94
     -
     -
     - 50.1%
   * - route1
     - routed, GDS
     - -1.06 (sign-off)
     - -0.90 in shift
     - 3.36 to 3.55
     - 0
     - 0
     - 51.4%
   * - route2
     - routed, GDS
     - -1.47 recovery (sign-off)
     - met
     - 3.36 to 3.55
     - 0
     - 0
     - 51.4%
   * - route4
     - routed, ECO
     - -0.093 recovery (sign-off)
     - -0.174 / +0.097 (sign-off)
     - 3.65 mean (sign-off)
     - 0
     - 0
     - 51.4%
   * - route7
     - routed, ECO, GDS
     - +0.022 (sign-off)
     - +0.117 / +0.114 (sign-off)
     - 3.310 mean, 3.426 max
     - 0
     - 0
     - 50.8%

cts0
----

The stock tree from the ``clk_hit`` pin through ``u_occ_hit`` was 12 to 17 cells deep, with
small inverters as delay between levels and the functional clock gates in mid-tree with
subtrees behind them, 3.78 to 3.94 ns at ss against the limit of 3.5 ns. Of the settings that
the tree builder offers, only two changed the depth: copies of each clock gate next to its
registers, and a tree of inverters alone. Together they gave 3.36 to 3.55 ns and a skew of
0.19 ns. Clock buffers only, fixed controllers, larger clusters or other slew targets were
each worse or no better.

route1 and route2
-----------------

The first routed GDS failed sign-off's slack by 1.06 ns on the lockup latch of chain 5, which
was clocked from a hit leaf and launched into a ``clk_lnk`` flop on the scan data path in
func mode. The latch is now clocked beside the hit controller's mux. Two ``scan_clk`` delay
cells ahead of the link controller had been sized down by repair, so the link tree was 1.9 ns
early in shift mode; they are now kept. ``scan_en`` and ``test_mode`` had never been repaired
because case analysis holds them constant (1,201 slew misses), and repair now runs on them
with the pins left free. Test modes are repaired in sessions of their own, after a first try
in which setup repair in shift mode removed 1,158 hold buffers of the hit inputs.

route2 then missed recovery in capture mode by 1.47 ns: the reset pin reaches the bypass mux
through 13 repeaters and 2,552 flops through 26 more levels. The scripted ECO (stage 7 of the
flow) repairs setup and recovery in capture mode on extracted wires and routes the change
again.

route4 and route7
-----------------

After the ECO the flow's own timer passed every mode, but sign-off missed hold on 15 hit
inputs by 0.174 ns and recovery by 0.093 ns. The flow had timed ss on nominal RC, while
sign-off uses the kit's max rules at ss and min rules at ff, about 11% apart, which made the
clock tree about 0.2 ns later at ss. The hit inputs' window at ss is only about 0.6 ns wide,
so that shift alone broke hold. The flow now extracts each routed stage from its DEF with the
same rules as sign-off; the result equals sign-off's own parasitics (total R and C). The
place-and-route tool's own extractor with the same rules was 0.17 ns off on the worst hit
input and is not used for this step.

The insertion delay came from about 20 leaves of the main tree that fed gated subtrees of 93
to 242 registers spread over up to 800 x 1,100 um. Those subtrees took 0.9 to 1.15 ns, and the
builder padded every other leaf to their depth. Gates of more than 40 registers are now split
by location before the tree is built (12 gates, 38 copies), which moved the mean at ss from
3.50 to 3.24 ns at the tree stage. Locking the split gates, a strong buffer at the clock pin,
larger leaf clusters and split limits of 24 and 64 were each tried once and were worse.

The ECO now repairs setup to a 0.05 ns margin (rerouting the ECO's own cells moved one path by
0.035 ns), repairs hold, and swaps the delay cell of any hit input short of setup for the one
that leaves most hold at both corners (11 cells). The shorter hit tree left the link tree 0.5
ns early in shift mode, so the ``scan_clk`` balance now picks the size of each delay cell.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's parasitics)
     - route4
     - route7
   * - clk_hit mean insertion ss / tt / ff
     - 3.653 / - / 1.367 ns
     - 3.310 / 1.845 / 1.256 ns
   * - clk_lnk mean insertion ss / ff
     - 1.722 / 0.646 ns
     - 1.647 / 0.613 ns
   * - setup, worst
     - -0.093 ns (recovery)
     - +0.022 ns (hit1_data[14])
   * - hold ss / ff
     - -0.174 / +0.097 ns
     - +0.117 / +0.114 ns
   * - slew over the limit
     - 5 pins (test_mode)
     - none
   * - clock pin slew at tt
     -
     - 108 ps
   * - port skew clk_hit / scan_clk
     -
     - 0.067 / 0.363 ns

On route7 sign-off's slack (66 of 66), electrical, clocks, placement, routing, antenna and
grid passed, with 44,173 cells at 50.8% and no router violation. The power check gave
96.8 mW at tt on the workload run, 56.7 mW of it in the SRAMs at 4 mW each as the
specification takes them, which is an estimate because the SRAM views are typical only.
Static IR drop was 0.035% on VGND and 0.034% on VPWR, fed over all 91 met5 pin shapes, since
the block's supplies reach it there from the chip.

Not done: the tree below the controller is still 9 to 11 inverter stages (2.08 ns against the
plan's 1.7 ns budget), which an own trunk from the controller's mux could shorten. The
equivalence checker's proof of the final netlist against the RTL was stopped undecided after
about 20 minutes, and one earlier attempt ended with no answer, so that proof is open; the
placed netlist is proved in 38 s, and sign-off's own equiv and rtl checks judge the final one.
