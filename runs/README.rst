Runs
====

Each run is named in the table, and runs that decided something have a record beside this
file. Timing is at ss_100C_1v60 with 5% OCV and the specified uncertainty, hold at
ff_n40C_1v95 unless the record says otherwise, with ideal clocks before the clock tree and
sign-off's figures after it. Area is standard-cell area from synthesis, placed area for the
routed runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - clk_hit WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-e1
     - synthesis, ``ENGINES`` = 1
     - -2.21
     - -806
     -
     -
     -
     - 326,758
     - ``engines.rst``
   * - synth-e2
     - synthesis, ``ENGINES`` = 2
     - -2.18
     - -1,185
     -
     -
     -
     - 359,137
     - ``engines.rst``
   * - synth-e3
     - synthesis, ``ENGINES`` = 3
     - -2.25
     - -1,090
     -
     -
     -
     - 390,944
     - ``engines.rst``
   * - place-e1, place-e3
     - detailed placement, cell count only
     -
     -
     -
     -
     -
     - 326,758 / 390,944
     - ``engines.rst``
   * - place-e2
     - detailed placement
     - +0.520
     - 0
     - -0.004
     - 0
     - not run
     - 359,137
     - ``place-e2.rst``
   * - mult-*
     - synthesis of the 12 x 10 multiplier alone
     -
     -
     -
     -
     -
     -
     - ``multiplier.rst``
   * - route1
     - routed, GDS
     - -1.06
     -
     - -0.90 (shift)
     - 0
     - 0
     -
     - ``route.rst``
   * - route2
     - routed, GDS
     - -1.47 (recovery)
     -
     - met
     - 0
     - 0
     -
     - ``route.rst``
   * - route4
     - routed, ECO
     - -0.093 (recovery)
     -
     - -0.174 (ss)
     - 0
     - 0
     -
     - ``route.rst``
   * - route7
     - routed, ECO, GDS
     - +0.022
     - 0
     - +0.101
     - 0
     - 0
     - 516,131
     - ``route.rst``
   * - signoff-1
     - whole sign-off on route3
     - -0.093 (recovery)
     -
     - -0.174 (ss)
     - 0
     - 3 (npc.2)
     - 513,370
     - ``signoff-1.rst``
   * - signoff-2
     - whole sign-off on route7
     - +0.022
     - 0
     - +0.101
     - 0
     - 2 (npc.2)
     - 516,131
     - ``signoff-2.rst``
   * - signoff-3
     - whole sign-off, SIGNOFF PASS
     - +0.022
     - 0
     - +0.101
     - 0
     - 0
     - 516,131
     - ``signoff-3.rst``
   * - signoff-4
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +0.022
     - 0
     - +0.101
     - 0
     - 0
     - 516,131
     - ``signoff-4.rst``
   * - trial-1
     - GDS, aged entries, tree builder's gate copies on
     - -0.736
     - -45.8
     - +0.035 (ss)
     - 0
     -
     -
     - ``clock-tree.rst``
   * - trial-2
     - GDS, aged entries, gate copies off
     - +0.046
     - 0
     - +0.120
     - 0
     -
     -
     - ``clock-tree.rst``
   * - signoff-5
     - ``make signoff`` from a clean checkout of 3b0855a, SIGNOFF PASS, recorded
     - +0.027
     - 0
     - +0.061 (ss)
     - 0
     - 0
     - 529,945
     - ``signoff-5.rst``
   * - release-1.0
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 4ab72b1, SIGNOFF PASS
     - +0.027
     - 0
     - +0.061 (ss)
     - 0
     - 0
     - 529,945
     - ``release-1.0.rst``
   * - eco-1
     - ECO of release 1.1 on the release 1.0 database, sign-off failed only ``record``
       (commit a701a55)
     - +0.015
     - 0
     - +0.057 (ss)
     - 0
     - 0
     - 531,418
     - ``eco-1.rst``
   * - signoff-6
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ebc7601, SIGNOFF PASS for
       release 1.0 and for the release 1.1 ECO, recorded
     - +0.027 / +0.015
     - 0
     - +0.061 / +0.057 (ss)
     - 0
     - 0
     - 529,945 / 531,418
     - ``signoff-6.rst``
   * - release-1.1
     - ``make eco-signoff ECO_SIGNOFF_ARGS=--release`` from clean checkouts of 5960e93 and of
       6918bed, SIGNOFF PASS
     - +0.015
     - 0
     - +0.057 (ss)
     - 0
     - 0
     - 531,418
     - ``release-1.1.rst``
   * - fold
     - the folded 1.1 function laid out with the release flow, ``make signoff
       SIGNOFF_ARGS=--record`` at 1cbc4ab, SIGNOFF FAIL (hit input setup, views not renewed)
     - -0.029
     - -0.043
     - +0.055 (ss)
     - 0
     - 0
     - 523,220
     - ``fold.rst``, ``power-1.rst``
   * - try1 to try3, e1 to e7
     - trial layouts of the power plan, flow's own extracted timing (see the record)
     - +0.058 (e3) / +0.035 (e7)
     - 0
     - +0.057 / +0.076 (ss)
     - 0
     - 
     - 
     - ``power-2.rst``
   * - signoff-7
     - release 1.2 candidate at 3a0149b, ``make signoff SIGNOFF_ARGS=--record``, SIGNOFF FAIL
       (mutant build of the extra bench), clock-tree check failed on insertion
     - +0.127
     - 0
     - +0.074 (shift, ff)
     - 0
     - 0
     - 523,193
     - ``signoff-7.rst``
   * - signoff-8
     - release 1.2 at 0e46676, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout,
       SIGNOFF PASS with the release 1.2 goals; the clock-tree check failed on insertion
     - +0.127
     - 0
     - +0.074 (shift, ff)
     - 0
     - 0
     - 523,193
     - ``signoff-8.rst``
   * - release-1.2
     - ``signoff run --release`` on the build of signoff-8 at 8faa918, SIGNOFF PASS with the
       release bars; the clock-tree check's insertion miss stands
     - +0.127
     - 0
     - +0.074 (shift, ff)
     - 0
     - 0
     - 523,193
     - ``release-1.2.rst``
   * - e0 to e6, s1b to s1i, s3, pA to pC
     - tree stage on the release 1.2 placement (e*), whole flow to GDS (s*, p*), the flow's
       own extracted timing
     - +0.055 to +0.078
     - 0
     - +0.067 to +0.131
     - 0
     -
     -
     - ``clock-2.rst``
   * - signoff-9
     - s1f at its commit, ``make signoff``, stopped after its power check (90.31 mW against
       88.3)
     -
     -
     -
     - 0
     -
     -
     - ``clock-2.rst``
   * - signoff-10
     - release 1.3 layout at 5ee4fee, ``make signoff SIGNOFF_ARGS=--record`` from a clean
       checkout, SIGNOFF PASS; the model-arcs check failed
     - +0.058
     - 0
     - +0.102 (shift, ff)
     - 0
     - 0
     - 535,196
     - ``signoff-10.rst``
   * - signoff-11
     - release 1.3 at 718ef67, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout,
       SIGNOFF PASS with the release 1.3 goals; model-arcs failed on one figure
     - +0.068
     - 0
     - +0.102 (shift, ff)
     - 0
     - 0
     - 535,196
     - ``signoff-11.rst``
   * - signoff-12
     - release 1.3 at bf323f2, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout,
       SIGNOFF PASS with the release 1.3 goals and every own check passing
     - +0.068
     - 0
     - +0.102 (shift, ff)
     - 0
     - 0
     - 535,196
     - ``signoff-12.rst``
   * - release-1.3
     - ``signoff run --release`` on the build of signoff-12 at c5ed0a6, SIGNOFF PASS with the
       release bars
     - +0.068
     - 0
     - +0.102 (shift, ff)
     - 0
     - 0
     - 535,196
     - ``release-1.3.rst``
   * - area-1
     - area breakdown of the release 1.3 layout (build of signoff-12)
     - -1.857 (place, before repair)
     - -520.9
     -
     -
     -
     - 535,196
     - ``area-1.rst``
   * - area-try1
     - routed, allocator look-ahead and FIFO pointer copies held after the chains
     - -2.638 (place, before repair)
     - -65.0
     -
     -
     -
     - 510,970
     - ``area-2.rst``
   * - area-keep0
     - placed, release 1.3 netlist, global placement keeping none of its repairs
     - -8.212 (place, before repair)
     - -1,801.7
     -
     -
     -
     - 493,692 (placed)
     - ``area-2.rst``
   * - area-try2
     - routed, try1 with global placement keeping none of its repairs
     - -1.196 (place, before repair)
     - -19.6
     -
     -
     -
     - 518,735
     - ``area-2.rst``
   * - area-try3
     - routed, try1 with the synthesis aim of 93.2%
     - +0.062
     - 0
     - +0.0425 (shift, ff)
     -
     -
     - 504,502
     - ``area-2.rst``
   * - area-try4
     - routed, try3 with the parallel index chain and the two-pass ECO (release 1.4 RTL)
     - +0.374
     - 0
     - +0.137
     -
     -
     - 509,106
     - ``area-2.rst``
   * - signoff-13
     - release 1.4 at bf6c50d, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout,
       SIGNOFF FAIL on the area and power goals only; every own check passed
     - +0.374
     - 0
     - +0.137 (shift, ff)
     - 0
     - 0
     - 509,106
     - ``signoff-13.rst``
   * - signoff-14
     - ``signoff run`` on the build of signoff-13 at 22996d3, with both misses pending,
       SIGNOFF OPEN
     - +0.374
     - 0
     - +0.137 (shift, ff)
     - 0
     - 0
     - 509,106
     - ``signoff-13.rst``
   * - spares-flow1
     - routed, gated look-ahead registers, spares inserted before place-stage repair, decap
       kept by the ECO; partial sign-off failed the rtl check (memories inferred)
     - +0.293 (flow)
     - 0
     - +0.131 (flow)
     -
     - 0 (router)
     -
     - ``spares-1.rst``
   * - spares-flow2
     - routed, spares inserted after setup repair at the middle of each diamond's cells
     - +0.286 (flow)
     - 0
     - +0.138 (flow)
     -
     - 0 (router)
     -
     - ``spares-1.rst``
   * - spares-flow3
     - routed, flip-flops for the look-ahead copies, pins in the diamonds; partial sign-off
     - +0.227
     - 0
     - +0.132
     -
     - 0 (router)
     - 513,501
     - ``spares-1.rst``
   * - spares-flow4
     - routed, register lattice of 200 um (release 1.5 layout); partial sign-off
     - +0.326
     - 0
     - +0.135
     -
     - 0 (router)
     - 514,032
     - ``spares-1.rst``
   * - signoff-15
     - release 1.5 candidate at a584d12, ``make signoff SIGNOFF_ARGS=--record`` from a clean
       checkout, SIGNOFF PASS from the sign-off command, own reset check failed to compile
     - +0.326
     - 0
     - +0.135 (ff)
     - 0
     - 0
     - 514,032
     - ``signoff-15.rst``
   * - signoff-16
     - release 1.5 at 86b3670, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout,
       SIGNOFF PASS; every own check passed
     - +0.326
     - 0
     - +0.135 (ff)
     - 0
     - 0
     - 514,032
     - ``signoff-16.rst``
   * - release-1.5
     - ``signoff run --release`` on the build of signoff-16 at 6daf2ff, SIGNOFF PASS
     - +0.326
     - 0
     - +0.135 (ff)
     - 0
     - 0
     - 514,032
     - ``release-1.5.rst``
   * - eco-2a
     - ECO route of release 1.6, register by the gate's leaf; stopped by a diode cell
     -
     -
     -
     -
     -
     - 514,032
     - ``eco-2.rst``
   * - eco-2b
     - ECO layout, antennas by metal bridges; spare register reach 305.5 um
     - +0.41 (flow)
     - 0
     - +0.135 (flow)
     - 0
     - 0
     - 514,032
     - ``eco-2.rst``
   * - eco-2c
     - ECO layout, register on an ungated leaf; sign-off slew failed on 15 pins
     - +0.326
     - 0
     - +0.135 (ff)
     - 0
     - 0
     - 514,032
     - ``eco-2.rst``
   * - eco-2d
     - ECO layout with buffers, sign-off of the ECO passed but record
     - +0.326
     - 0
     - +0.135 (ff)
     - 0
     - 0
     - 514,032
     - ``eco-2.rst``
   * - signoff-17
     - ``make signoff`` from a clean checkout of 55322a6: release 1.5 and its ECO, SIGNOFF PASS
       on both
     - +0.326
     - 0
     - +0.135 (ff)
     - 0
     - 0
     - 514,032
     - ``signoff-17.rst``
   * - release-1.6
     - ``signoff run signoff/dedx_trigger_eco.toml --release`` on the build of signoff-17 at
       b80f779, SIGNOFF PASS
     - +0.326
     - 0
     - +0.135 (ff)
     - 0
     - 0
     - 514,032
     - ``release-1.6.rst``
   * - mult-88-*, conv-88-*
     - synthesis of the 12 x 10 multiplier and of the conversion unit at 11.341 ns
     -
     -
     -
     -
     -
     -
     - ``multiplier-2.rst``
   * - grade-1
     - routed at the 88 MHz grade, release 1.6's flow and folded netlist
     - +0.034 (flow)
     - 0
     - +0.137 (flow; +0.051 at ss)
     -
     -
     -
     - ``grade-1.rst``
   * - g2
     - routed at the 88 MHz grade, controller sizes kept, hit inputs centred; sign-off power, slack, clocks
     - +0.165
     - 0
     - +0.135
     -
     -
     -
     - ``grade-2.rst``
   * - g3
     - routed, pairing compares registered early, SRAM clock pins balanced
     - +0.066 (flow)
     - 0
     - +0.134 (flow)
     -
     -
     -
     - ``grade-2.rst``
   * - g4
     - routed, spare registers on two offset lattices; floorplan check failed
     - +0.067 (flow)
     - 0
     - +0.133 (flow)
     -
     -
     -
     - ``grade-2.rst``
   * - g5
     - routed, register clusters chosen for two in reach; insertion 3.406 ns
     - +0.006 (flow)
     - 0
     - +0.131 (flow)
     -
     -
     -
     - ``grade-2.rst``
   * - g6
     - routed, gate copies of 20; a repair buffer 137.8 um from a cluster
     - +0.085 (flow)
     - 0
     - +0.135 (flow)
     -
     -
     -
     - ``grade-2.rst``
   * - g7
     - routed, a cluster in every diamond with free core area
     - +0.090 (flow)
     - 0
     - +0.139 (flow)
     -
     -
     -
     - ``grade-2.rst``
   * - g8
     - routed, synthesis aim 92.6%; hold miss at ss on the decode into ``word_valid``
     - +0.068 (flow)
     - 0
     - +0.139 (flow; -0.029 at ss)
     -
     -
     -
     - ``grade-3.rst``
   * - g9
     - routed, controller reset gated by ``scan_en``
     - +0.027 (flow)
     - 0
     - +0.135 (flow)
     -
     -
     -
     - ``grade-3.rst``
   * - g10
     - routed, stream 0's decode behind its register, centring over both paths and in pairs
     - +0.068 (flow)
     - 0
     - +0.137 (flow)
     -
     -
     -
     - ``grade-3.rst``
   * - g11
     - routed, register clusters covering the SRAM pins; the release layout
     - +0.086 (flow)
     - 0
     - +0.133 (flow)
     -
     -
     -
     - ``grade-3.rst``
   * - signoff-18
     - ``make signoff`` from a clean checkout of bab39ec, both grades: SIGNOFF PASS on both
     - +0.465; +0.059 at the 88 MHz grade
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 525,015
     - ``signoff-18.rst``
   * - release-2.0
     - ``signoff run --release`` on both configurations on the build of signoff-18, SIGNOFF PASS on both
     - +0.465; +0.059 at the 88 MHz grade
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 525,015
     - ``release-2.0.rst``
   * - model-2
     - ``make model``, both Murphi models and 11 variants
     - -
     - -
     - -
     - -
     - -
     - -
     - ``model-2.rst``
   * - latency-corners
     - ``make latency-corners`` on the RTL at both grades' clocks, 42 cycles and 5 ``clk_lnk`` edges
     - -
     - -
     - -
     - -
     - -
     - -
     - ``latency-corners.rst``
   * - compact-1
     - compact layout, sign-off FAIL (211 read data pins over their capacitance limit)
     - +0.615
     - 0
     - +0.141 (ff)
     - 0
     - 0
     - 513,813
     - ``compact-1.rst``
   * - compact-2
     - repeater bands with a soft blockage, sign-off FAIL (setup goal on a hit input)
     - +0.032
     - 0
     - +0.134 (ff)
     - 0
     - 0
     - 516,097
     - ``compact-2.rst``
   * - compact-3
     - compact ECO targets for the hit inputs, sign-off FAIL (record only); pin order fails
     - +0.088
     - 0
     - +0.134 (ff)
     - 0
     - 0
     - 516,097
     - ``compact-3.rst``
   * - compact-4
     - clock pins at stream 1's channel centre, stopped: pin order fails
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``compact-3.rst``
   * - compact-5
     - clock pins inside stream 1's group, sign-off FAIL (record only)
     - +0.072
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 513,640
     - ``compact-3.rst``
   * - signoff-19
     - ``make signoff`` from a clean checkout of 5786a39, SIGNOFF PASS on all three configurations
     - +0.465; +0.059 at the 88 MHz grade; +0.072 compact
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 525,015; 513,640 compact
     - ``signoff-19.rst``
   * - release-2.1
     - ``signoff run --release`` on the three configurations on the build of signoff-19, SIGNOFF PASS on all three
     - as signoff-19
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 525,015; 513,640 compact
     - ``release-2.1.rst``
   * - signoff-20
     - ``make signoff`` from a clean checkout of 3454380 on a replacement machine, SIGNOFF PASS on all three configurations, final DEFs equal to signoff-19's
     - as signoff-19
     - 0
     - +0.133 (ff)
     - 0
     - 0
     - 525,015; 513,640 compact
     - ``signoff-20.rst``
   * - side-order
     - ``make side-order`` on the release 2.1 RTL (all five cases fail on order) and on the ordered decoder queue (all pass)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``side-order.rst``
   * - signoff-21
     - ``make signoff`` from a clean checkout of 773bf49, stopped after the main configuration: antenna FAIL on one net
     - +0.080 (flow's final table, 88 MHz grade)
     - 0
     - +0.134 (flow, ff)
     - 0
     - 0
     - -
     - ``signoff-21.rst``
   * - signoff-22
     - ``make signoff`` from a clean checkout of fa5e06b with the antenna stage, SIGNOFF PASS on all three configurations
     - +0.069 at both grades; +0.555 compact
     - 0
     - +0.126 (ff)
     - 0
     - 0
     - 523,839; 516,729 compact
     - ``signoff-22.rst``
   * - release-2.2
     - ``signoff run --release`` on the three configurations on the build of signoff-22
     - as signoff-22
     - 0
     - +0.126 (ff)
     - 0
     - 0
     - 523,839; 516,729 compact
     - ``release-2.2.rst``
