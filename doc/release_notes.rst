==========================
dedx_trigger release notes
==========================

A release of ``dedx_trigger`` is a commit from which ``make signoff`` rebuilds the block in a
clean checkout. It is signed off when the sign-off command passes with the release bars,
every own check passes and fails on its bad input, and ``signoff/pending`` is empty. Releases
are listed newest first, and ``doc/integration.rst`` says what each one changes for the chip.

Release 2.2
===========

Release 2.2 is commit fa5e06b and is signed off on all three configurations. Its packet
decoder sends readback and error words in the order of their requests, so both layouts are
new runs of the changed netlist. ``make signoff`` from a clean checkout of it (run
signoff-22, ``runs/signoff-22.rst``) gave ``SIGNOFF PASS`` on ``signoff/dedx_trigger.toml``,
``signoff/dedx_trigger_88mhz.toml`` and ``signoff/dedx_trigger_compact.toml``, with every own
check passing on both layouts and failing on its bad input, and ``signoff/pending`` empty.
The release bars ran on all three configurations on the same build (run release-2.2,
``runs/release-2.2.rst``).

What changed:

* The decoder keeps readback and error words in two places in request order, at most one of
  them an error word, and a second readback word is taken while the FIFO is not full or the
  link side is in reset, pushing out an error word held beside the first (specification,
  "Trigger words and configuration"; ``runs/side-order.rst``; review rows 123 to 126).
  ``error_drop`` can count two in one cycle.
* ``make side-order`` drives the block at its ports with a read into a burst of dropped
  records, reads every other cycle and in pairs, and checks the order, the counters and the
  read spacing rule, with two bad decoders in ``make side-order-bad``; both run in CI.
* The flow routes again, below met4, every net that sign-off's antenna check would fail
  (specification, "Antennas"; ``runs/signoff-21.rst``).
* The metal-change scripts of ``eco/`` are outside the build and run from a checkout of
  release 2.1.

.. list-table::
   :header-rows: 1

   * - Figure (run signoff-22)
     - Main layout, main grade
     - Main layout, 88 MHz grade
     - Compact layout
   * - setup and hold, worst of all modes
     - +0.069 and +0.126 ns
     - +0.069 and +0.126 ns
     - +0.555 and +0.131 ns
   * - power on the workload at tt (an estimate)
     - 86.17 mW
     - 94.74 mW
     - 85.67 mW
   * - standard-cell area
     - 523,839 um2
     - the same
     - 516,729 um2
   * - ``clk_hit`` insertion at ss, skew
     - 2.708 to 2.980 ns, 0.271 ns
     - the same
     - 2.728 to 2.987 ns, 0.259 ns
   * - static IR drop (an estimate)
     - 0.034%
     - 0.037%
     - 0.032%

Open items of release 2.2:

* The compact layout departs from the statement of work's 46% and 1:1.5, which its slot
  cannot hold, and is signed off against limits of its own (review rows 104 and 110).
* The main layout's reset bypass in test modes has +0.069 ns at ss at both grades against
  the goal of +0.05 ns.
* After an earlier readback word, a read into a burst of dropped records keeps fewer error
  words than from reset (review row 123).
* Mutant survivors 8 and 27 are killed by ``make allocator-bypass`` only and survivor 13 by
  ``make side-order`` only.
* The items of release 2.1 that were not closed here stay open: the compact layout's decap
  (row 121), the longest track's 42 cycles against 43 and the read side measured on the RTL,
  row 84, the typical-only SRAM views, the timing models' omissions, row 40 and the
  unclocked spare registers.

Release 2.1
===========

Release 2.1 is commit 5786a39 and is signed off on all three configurations. It adds
the compact layout, a second layout of release 2.0's netlist for a square slot of 1,880 x
1,880 um, signed off at the main grade (``signoff/dedx_trigger_compact.toml``), and keeps the
release 2.0 layout, rebuilt bit for bit and signed off again at both grades. ``make signoff``
from a clean checkout of it (run signoff-19, ``runs/signoff-19.rst``) gave ``SIGNOFF PASS`` on
``signoff/dedx_trigger.toml``, ``signoff/dedx_trigger_88mhz.toml`` and
``signoff/dedx_trigger_compact.toml``, with every own check passing on both layouts and
failing on its bad input, and ``signoff/pending`` empty. The release bars ran on all three
configurations on the same build (run release-2.1, ``runs/release-2.1.rst``). ``make
signoff`` from a clean checkout on a replacement machine (run signoff-20,
``runs/signoff-20.rst``) rebuilt both final DEFs bit for bit, with the same figures and
``SIGNOFF PASS`` on all three configurations.

What changed:

* The layout variant (``LAYOUT_VARIANT``, ``main`` or ``compact``) selects the outline, macro
  placement, pin channels and the compact layout's own ECO targets; each variant builds in
  folders of its own (specification, "Compact layout"). Synthesis takes its grade from
  ``SYNTH_GRADE``, so both layouts read one netlist.
* The compact layout: core of 4,042 sites by 683 rows, 54.9% at the start, pairing RAMs FN
  70 um and bank RAMs N 30 um inside the core edges, pin channels sized from the nets that
  cross each, no rows in them but for a two-row repeater band beside each north face for the
  read data buffers (``runs/compact-1.rst`` to ``runs/compact-3.rst``), and release 1.1's pin
  order at new positions (``doc/integration.rst``).
* ``make latency-corners`` runs the longest track without contention (42 cycles, 43 counted)
  and the read side with a Gray bit landing just after a ``clk_lnk`` edge (5 edges) at both
  grades' clocks, in CI (review rows 90 and 92, ``runs/latency-corners.rst``).
* The pipeline model follows the registered pairing compares, and both models pass again with
  a new variant for the scan case of review row 102 (``runs/model-2.rst``).
* The floorplan check holds the compact layout's rules (slot, square outline, 54.9%, channel
  rows, column insets and orientations), the pin check holds the compact abstract's order, and
  every own check that reads a layout runs on both layouts in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure (run signoff-19)
     - Release 2.0 layout, main grade
     - Compact layout
   * - setup and hold, worst of all modes
     - +0.465 and +0.133 ns
     - +0.072 and +0.133 ns
   * - power on the workload at tt (an estimate)
     - 87.20 mW
     - 86.74 mW
   * - standard-cell area
     - 525,015 um2
     - 513,640 um2
   * - die
     - 1,673.02 x 2,499.68 um
     - 1,879.56 x 1,879.52 um
   * - ``clk_hit`` insertion at ss, skew
     - 2.807 to 3.044 ns, 0.237 ns
     - 2.855 to 3.089 ns, 0.234 ns
   * - static IR drop (an estimate)
     - 0.034%
     - 0.032%

Open items of release 2.1:

* The compact layout departs from the statement of work's 46% and 1:1.5, which its slot
  cannot hold, and is signed off against limits of its own (review rows 104 and 110).
* The compact layout's reset bypass in test modes has +0.072 ns at ss against the goal of
  +0.05 ns, and the main layout's hit inputs at the 88 MHz grade +0.059 ns.
* The compact layout's decap, about 1.04 mm2, would let the clock's charge lower the supply
  by about 50 mV within a cycle, an estimate that no target bounds (review row 121).
* The longest track takes 42 cycles against the 43 counted, and the 5-edge read side is
  measured on the RTL with a synchronizer model, not on a netlist with delays.
* The items of release 2.0 below that were not closed here stay open: mutant survivors 9 and
  27, rows 83 and 84, the typical-only SRAM views, the timing models' omissions, row 40, and the
  unclocked spare registers.

Release 2.0
===========

Release 2.0 is commit bab39ec and is signed off at both grades. One layout is signed off at two speed
grades: the main grade at the specification's clocks (``signoff/dedx_trigger.toml``) and the
88 MHz grade at both PLL clocks 10% faster (``signoff/dedx_trigger_88mhz.toml``). ``make
signoff`` from a clean checkout of it (run signoff-18, ``runs/signoff-18.rst``) gave ``SIGNOFF PASS`` on both configurations,
with every own check passing and failing on its bad input, and ``signoff/pending`` empty. The
release bars ran on both configurations on the same build (run release-2.0,
``runs/release-2.0.rst``).

What changed:

* The 88 MHz grade: ``clk_hit`` at 11.341 ns and ``clk_lnk`` at 14.175 ns, with port maxima of
  7.372, 4.546 and 6.273 ns, chosen with the periods in ``constraints/grade.sdc``
  (specification, "Speed grades"). The layout is built at this grade. No cycle changes: the
  latency is 39.38 ``clk_hit`` cycles at both grades in the bench, 484.7 ns at the 88 MHz grade.
* ``veto_off`` (register 0x02 bit 15), made in metal in release 1.6, is in the RTL as an
  ordinary scanned configuration register.
* Stream 0 registers its enable bit with the word and decodes the configuration wire behind
  its input register, so every hit pin reaches one register alone. The edge pairing's bypass
  compares are registered a cycle before the decision. Both keep every cycle at the ports.
* The clock controllers are reset only with ``test_mode`` and ``scan_en`` both low. Before,
  a reset held as ``test_mode`` fell at the end of a test opened the gates while ``scan_en``
  was still high (review row 103). The end-of-test resets are held 171.5 ns after ``scan_en``
  falls.
* The clock tree keeps the controllers' cells at their RTL sizes, copies gates beyond 20
  registers and brings early SRAM clock pins to the mean sink, which fixes the cause of
  release 1.5's 0.549 ns of skew. The ECO stage centres every hit input in its window.
* Spare register clusters are chosen so that every cell has two within 275 um, so one use
  anywhere keeps the 300 um reach (review row 86), and every diamond with free core area has a
  cluster.
* The assertions of five more units are qualified by ``test_mode`` at their cause, and ``make
  scan-capture`` runs with every assertion on (review row 85).
* ``make signoff`` runs both configurations and, besides the checks of release 1.6, the
  floorplan check on the final layout, scan-capture, allocator-bypass and the FIFO reset sweep
  at both grades' clocks.

.. list-table::
   :header-rows: 1

   * - Figure (run signoff-18)
     - Release 1.6
     - Release 2.0, main grade
     - Release 2.0, 88 MHz grade
   * - setup and hold, worst of all modes
     - +0.326 and +0.135 ns
     - +0.465 and +0.133 ns
     - +0.059 and +0.133 ns
   * - power on the workload at tt (an estimate)
     - 86.04 mW
     - 87.20 mW
     - 95.88 mW
   * - standard-cell area
     - 514,032 um2
     - 525,015 um2
     - the same layout
   * - ``clk_hit`` insertion at ss, skew
     - 2.546 to 3.096 ns, 0.549 ns
     - 2.807 to 3.044 ns, 0.237 ns
     - the same layout
   * - latency, bench
     - 532.1 ns, 39.38 cycles
     - 532.1 ns, 39.38 cycles
     - 484.7 ns, 39.38 cycles
   * - spares
     - 861 cells left, 4,959.8 um2
     - 1,120 cells, 7,086.8 um2, 96 registers
     - the same layout

``make area-breakdown`` and ``make power-breakdown`` on the layouts of releases 1.5 and 2.0
give the grade's cost by step and unit: 10,983 um2 more, mostly the clock tree's gate copies
(+4,374 um2), setup repair (+4,055 um2) and the spares (+2,008 um2), and at the main grade's
clocks 86.97 against 85.69 mW at tt, mostly the clock gates and controllers (+0.39 mW), setup
repair (+0.34 mW) and the ``clk_hit`` tree (+0.23 mW) (specification, "Area").

Open items of release 2.0:

* At the 88 MHz grade setup at ss has +0.059 ns against the goal of +0.05 ns, on the hit
  inputs, whose window moves with the clock tree: layouts of nearly one netlist put the mean
  ``clk_hit`` sink between 2.92 and 3.09 ns at ss (``runs/grade-3.rst``).
* The locked bench sends every edge of a track before its record, so no run shows the longest
  latency without contention, 43 cycles (review row 90), and no run times the read side with
  the Gray pointers' flight (row 92).
* The pipeline model was not run again after the pairing compares were registered (row 102).
* The multiplier stays the synthesis operator: a Dadda tree with a carry-select adder was no
  faster and 6 to 16% larger (``runs/multiplier-2.rst``).
* Mutant survivors 9 and 27 pass the bench and are killed by ``make allocator-bypass`` only.
* A read at the link side copy's own falling edge after a link reset can be lost (row 83), and
  the bench fails from Verilator's random initial state (row 84).
* Power and IR drop rest on the SRAM view's typical corner; the chip's share of the 3% drop is
  not known here.
* Masking stream 0 does not keep its noise out of the configuration (row 40).

Release 1.6
===========

Release 1.6 is commit 55322a6 and is signed off. ``make signoff`` from a clean checkout of it
(run signoff-17, ``runs/signoff-17.rst``) rebuilt release 1.5 and, on its routed database,
the change of release 1.6 in metal alone, and the sign-off command gave ``SIGNOFF PASS`` on
both configurations (``signoff/dedx_trigger.toml`` and ``signoff/dedx_trigger_eco.toml``)
with every own check passing and failing on its bad input, and ``signoff/pending`` empty.
The release bars passed on the ECO's configuration on the same build at commit b80f779 (run
release-1.6, ``runs/release-1.6.rst``). The layout of the change is that of run eco-2d
(``runs/eco-2.rst``), which signoff-17 rebuilt byte for byte.

What changed:

* Register 0x02 gains bit 15, ``veto_off``, which clears the veto bit of every track word for
  calibration runs with cosmic-ray muons (specification, "Beta and veto"; interface,
  "Registers" and the rows on ``veto_off`` in "Where requests meet"). The RTL, model and
  bench changes are patches in ``eco/`` that the build applies to a copy, so a checkout still
  rebuilds release 1.5 from ``rtl/``.
* The change is made on 20 spare cells of the release 1.5 layout with no cell added,
  removed, moved or resized, and only its 37 nets are routed (specification, "Release 1.6
  change in metal"). The masks li1, mcon, met1, via, met2, via2 and met3 change, and via3 and
  met4 by the removal of four wires of two rerouted nets. via4, met5 and the power grid are
  held by the ECO's sign-off.
* The bench applies the specified 124.7 ns to each reset alone and both together in
  mid-traffic, with an access in the first cycle taken after each reset (review row 83).
* ``make scan-capture`` loads every functional flop at random in RTL and runs capture and the
  end of a test with the allocator's assertions on, in CI (review rows 67 and 68).

.. list-table::
   :header-rows: 1

   * - Figure (run eco-2d)
     - Release 1.5
     - Release 1.6
   * - setup and hold, worst of all modes
     - +0.326 and +0.135 ns
     - +0.326 and +0.135 ns
   * - power on the workload at tt (an estimate)
     - 86.12 mW
     - 86.04 mW
   * - standard-cell area
     - 514,031.7 um2
     - 514,031.7 um2
   * - ``clk_hit`` skew at ss
     - 0.549 ns
     - 0.549 ns, with the new register
   * - spares left, and their reach
     - 881 cells; 119.1 and 241.6 um
     - 861 cells; 119.1 and 241.6 um

Open items of release 1.6:

* The patch could not stay on met1 to met3: each engine's ``sum_veto`` net had met4 wiring,
  and the ECO stages reroute a touched net in whole (review row 81).
* The spare registers absorb one use near the configuration registers only at 291 um from
  the clock leaf of ``beta_scale``, on an ungated leaf with a mux (review row 86).
* The stuck-at faults of the new register's clock and data pins and its mux need a two-edge
  capture pattern, which no project run makes.
* A read at the link side copy's own falling edge after a link reset can be lost (review row
  83); the bench makes the first link access one cycle later.
* The assertions of four units other than the allocator fire on a random scan load in test
  mode, and ``make scan-capture`` switches them off there (review row 85).
* Mutant survivors 9 and 27 of the ECO's draw are killed by ``make allocator-bypass`` only.

Release 1.5
===========

Release 1.5 is commit 86b3670 and is signed off. ``make signoff`` from a clean checkout of it
(run signoff-16, ``runs/signoff-16.rst``) gave ``SIGNOFF PASS`` for every check of the
sign-off command with the goals of release 1.5, every own check passed and failed on its bad
input, and ``signoff/pending`` was empty. The release bars passed on the same build at commit
6daf2ff (run release-1.5, ``runs/release-1.5.rst``). An earlier candidate at a584d12 (run
signoff-15) passed the sign-off command, but the own reset check failed to compile on the
spare registers' probes, which commit d67d0fa corrected.

The routed database of release 1.5 is ``build/flow/final.odb`` (with ``final.def``), and a
later change in metal alone starts from it. ``make final`` rebuilds it from a clean checkout
of 86b3670. The spare cells are listed in ``views/dedx_trigger_spares.txt``. The commits after
86b3670 add records, documents and the spare cluster picture (``make picture``,
``scripts/spare_picture.py``) only.

Release 1.5 keeps the function, pins and outline of release 1.4 and prepares the layout for a
late change in metal alone. What changed:

* The layout carries 176 spare cell clusters of a tie cell and three gates, 59 of them with a
  reset register, a mux and an and-or-invert gate, on two lattices over the placed cells
  (specification, section "Spare cells"). Their inputs are tied low and their outputs open,
  each is named ``spare_cNNN_KIND``, and ``views/dedx_trigger_spares.txt`` lists them.
* The ECO stages place decap and fill again after their cell changes, so the final layout
  keeps 154,225 decap cells where release 1.4 kept none (specification, section "Decap").
* The slot allocator's 66 look-ahead registers are clocked only in a cycle whose value a hit
  uses next (specification, section "Hit buffers", review rows 65 and 66), and its
  assertions are qualified for scan load and capture.
* The minimum reset length is derived again with every synchronizer's third edge, 118.3 ns,
  and both resets are specified at 124.7 ns in place of 78.0 ns (review row 73). At the end of
  a test both resets are asserted before ``test_mode`` falls.
* New own tests in CI: ``make allocator-bypass`` (the allocator against a reference of its
  slot counts, and a copy without the clear bypass that must fail) and ``make
  fifo-reset-sweep`` (each reset over the ``clk_lnk`` phase with the Gray bits at their bound,
  and 78.0 ns, which must let a stale word out).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff-13, bf6c50d)
     - Release 1.5 (signoff-16, 86b3670)
   * - standard-cell area
     - 509,106 um2 (goal 500,000, missed)
     - 514,032 um2, of which 5,079 um2 of spares (goal 514,184.6)
   * - synthesized logic, scan flops, clock tree
     - 367,600, 54,681, 21,519 um2
     - 368,921, 54,709, 20,361 um2
   * - setup repair, hold repair, slew and load repair
     - 50,869, 5,558, 4,532 um2
     - 49,237, 5,953, 5,040 um2
   * - decap
     - none
     - 154,225 cells, 1,825,089 um2
   * - power on the workload at tt (an estimate, goal 87.0 mW)
     - 87.15 mW (missed)
     - 86.12 mW
   * - worst setup, hold
     - +0.374, +0.137 ns
     - +0.326, +0.135 ns
   * - clk_hit insertion at ss, skew
     - 2.764 to 3.006 ns, 0.242 ns
     - 2.546 to 3.095 ns, 0.549 ns
   * - minimum reset length
     - 78.0 ns
     - 124.7 ns

The area by step comes from ``make area-breakdown``, power by share from ``make
power-breakdown``, and the layouts that decided the spare placement are in
``runs/spares-1.rst``. The hand-off views of release 1.5 are in ``views/``. The ``clk_hit``
tree of release 1.5 has 1,016 cells against 1,151 in release 1.4, with the tree builder's
settings unchanged.

Open items of release 1.5
-------------------------

* Release 1.4 missed two goals, which stay its record: the standard-cell area (509,106
  against 500,000 um2, after three changes at different causes, ``runs/area-2.rst``) and
  power on the workload at tt (87.15 against 87.0 mW, ``runs/signoff-13.rst``). What remains
  of the layout's additions is mostly the buffering of long nets for the 0.75 ns slew limit
  during timing-driven global placement, which no setup miss drives. Release 1.5 meets its
  area goal with 153 um2 to spare, and its synthesized logic grew by 1,321 um2 with the
  look-ahead gates.
* The minimum reset length rose from 78.0 to 124.7 ns (review row 73). The locked bench still
  applies 78.0 ns resets, which its two-edge synchronizers pass, and only ``make
  fifo-reset-sweep`` models the third edge. Its worst case first passes at about 96 ns for
  the hit reset, so the derivation's 118.3 ns is conservative by about 22 ns.
* The locked bench never sends a hit of a tag in the cycle after a clear of that tag, which
  its input contract excludes, so removing the clear bypass of the look-ahead read leaves
  every bench run passing. ``make allocator-bypass`` checks it against a reference and fails
  without it, and ``base_exact`` checks it in every bench run.
* The qualification of ``base_exact`` and ``credit_bounded`` for a scan load was shown only
  by a bench written for the review (``doc/design_review.rst``, rows 67 and 68). No project
  run loads the scan chains in RTL.
* The ``clk_hit`` skew of release 1.5 is 0.549 ns at ss against the limit of 0.6 ns, because
  the write port of ``u_hit_ram_0`` behind its port gate is clocked 0.35 ns before the mean
  sink. The tree builder's settings did not change, and its tree (1,016 cells) moves by up
  to a tenth between layouts of nearly the same netlist.
* In shift mode the hit reset's bounded path through the reset bypass to the slot counts has
  +0.417 ns at ss (release 1.4: +2.99 ns), the worst shift figure.
* Spare registers are unclocked and unscanned. A change that uses one must connect its clock
  to a leaf of the ``clk_hit`` tree and time its real arrival. The spares use 0.998% of
  release 1.4's standard-cell area, so the 1% limit leaves no room for more.
* The timing models leave out the gating check of each clock controller's enable latch,
  because the model writer turned it into a ``clk_lnk`` minimum period of 2.900 ns at ff where
  the block meets the check at 2.6 ns (``runs/signoff-11.rst``). The block's own sign-off
  times the check.
* The ``clk_hit`` insertion of release 1.5 leaves 0.205 ns under the 3.3 ns that the layout
  is held to and 0.405 ns under the 3.5 ns limit at ss (release 1.4: 0.29 and 0.49 ns). A
  trunk built by the flow was refused by the tree builder on one tap net in every trial and
  was not laid out (``runs/clock-2.rst``). The 3% IR drop that the specification allows would
  add 0.2 to 0.3 ns at ss, which the margin to 3.5 ns covers. Layouts without a tree behind
  the functional clock gates met the insertion as well but drew 3.5 mW more and missed the
  power goal.
* The power figures rest on the SRAM view, which charges 9.589 pJ on each clock edge of a
  port whether it is selected or not. Whether the macro saves that much in silicon when its
  port clock stops is not known here. Power is computed at tt only for the sign-off, and
  ``make power-breakdown`` gives ss, tt, ff and an idle window.
* Gating the write crossbar's queue entries and the slot registers (about 6 mW more) and power
  recovery on global routes were tried and left out (``runs/power-2.rst``).
* The equivalence checker proves the placed netlist equal to the RTL in CI, and the final
  netlists of releases 1.3 to 1.5 once the flow's clock gate copies are merged into their
  originals (``runs/signoff-11.rst``; release 1.5 in 76 s on three threads, on the final
  netlist of run flow4, which signoff-16 rebuilt). The sign-off's rtl check of release 1.5
  proves 26,423 of 26,643 compare points and rests the other 220 (multiplier products among
  them) on 20,000 random cycles, not on a proof.
* The clock gate bench (``tests/power_gates_tb.sv``) reads internal nets, so it runs on the
  RTL only, as an own check, and not in the sign-off's mutant or coverage runs.
* No case of the locked bench masks a stream in shift or capture mode, and the clock gate
  bench has one capture case. The locked bench's cases of noise with wire 255 on a masked
  stream 0 and of the 616-cycle clean restart run on one seed each, and its failure function
  raises ``$error`` before its clock and reset probe reports, so a failing run loses them.
* On a stream with an edge in nearly every cycle for long stretches a dead pairing entry
  between 36,793 and 37,119 cycles old, modulo 36,864, can still pair
  (``doc/interface.rst``).
* Survivor 29 of the mutant draw of release 1.0 is proved equivalent only with the write
  crossbar closing the credit loop (``runs/mutant-29.rst``).
* The IR drop is fed over the block's 91 met5 pin shapes of each rail, and the chip's share
  of the 3% budget is not known here.
* The timing models leave out exceptions with ``-through`` or ``-to``, and the integration
  notes say what the top must add. The func and capture constraints disable the arcs from the
  held select inputs of each clock controller, so that the timer does not carry their slew
  into the clock edge, and a top that times the block flat must read those lines too.
* The test protocol gives the spacing of ``test_mode`` and ``scan_en`` changes in time
  (63 ns) and needs at least 94 ns for a capture. A test program written for release 1.2's
  four PLL cycles must be checked against it.
* Masking stream 0 does not keep its noise out of the configuration
  (``doc/design_review.rst``, row 40), so a failed stream 0 link must be stopped ahead of the
  block.

Release 1.4
===========

Release 1.4 is commit bf6c50d and is not signed off. ``make signoff`` from a clean checkout
of it (run signoff-13, ``runs/signoff-13.rst``) passed every check of the sign-off command
but two of its goals, and every own check passed. The standard-cell area was 509,106 um2
against 500,000 (release 1.3: 535,196) after three changes at different causes
(``runs/area-2.rst``), and power on the workload at tt was 87.15 mW against 87.0 (an
estimate). Both misses were listed in ``signoff/pending``, and run signoff-14 repeated the
sign-off command on the same build with that list (``SIGNOFF OPEN``). The misses stay the
record of release 1.4. Release 1.5 meets its own area goal, release 1.4's figure plus its
spare cells, and the power goal of 87.0 mW. A clean checkout of bf6c50d rebuilds release
1.4.

Release 1.4 keeps the function, pins and outline of release 1.3 and recovers standard-cell
area at its cause, the setup repair that the layout spent on the slot allocator
(``runs/area-1.rst``, specification section "Area"). What changed:

* The slot allocator holds its own copy of each hit's C3 tag and valid, so the wires from the
  conversion units end at a register. It reads the slot count a cycle ahead with a bypass of
  the previous allocation and clear, and finds each stream's outcome for every number of
  earlier takes of its tag in parallel (specification, section "Hit buffers"). Its outputs
  are those of release 1.3 in every cycle.
* The trigger FIFO holds each side's copy of the far Gray pointer at zero after its
  synchronizer, where it used to gate the chain's input (specification, sections "Resets" and
  "Minimum reset length", review rows 57 and 58).
* Synthesis aims at 93.2% of each period, which leaves the 0.844 ns that placement took on
  release 1.3's paths (specification, section "Synthesis aim").
* The ECO repairs hold in shift mode in a second pass, and its design repair keeps 3% of the
  slew limit in hand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-12, bf323f2)
     - Release 1.4 (signoff-13, bf6c50d)
   * - standard-cell area (goal 500,000 um2)
     - 535,196 um2
     - 509,106 um2
   * - synthesized logic, scan flops, clock tree
     - 364,946, 54,257, 20,921 um2
     - 367,600, 54,681, 21,519 um2
   * - setup repair, hold repair, slew and load repair, the rest
     - 76,506, 6,070, 7,461, 5,035 um2
     - 50,869, 5,558, 4,532, 4,347 um2
   * - cells synthesized, placed
     - 33,074, 47,110
     - 33,410, 45,353
   * - power on the workload at tt (an estimate, goal 87.0 mW)
     - 86.97 mW
     - 87.15 mW
   * - worst setup, hold
     - +0.068, +0.102 ns
     - +0.374, +0.137 ns
   * - clk_hit insertion at ss, skew
     - 2.881 to 3.161 ns, 0.280 ns
     - 2.764 to 3.006 ns, 0.242 ns
   * - equivalence of the final netlist with the RTL
     - proved in 90 s
     - proved in 82 s (three threads)

The area by step comes from ``make area-breakdown`` on each layout (``runs/area-1.rst`` and
``runs/area-2.rst``). The hand-off views of release 1.4 are in ``views/`` of commit bf6c50d.

What remains of the layout's additions after the area work is mostly the buffering of long
nets for the 0.75 ns slew limit during timing-driven global placement, which no setup miss
drives. The project's power breakdown put the rise in power over release 1.3 on the clock
pins of the allocator's 66 look-ahead registers, which were clocked in every cycle
(+0.23 mW), and on a ``clk_hit`` tree of 1,151 cells (+0.39 mW) (specification, section
"Power"). Release 1.5 gates those registers.

Release 1.3
===========

Release 1.3 is commit c5ed0a6 and is signed off. ``make signoff`` from a clean checkout of
commit bf323f2 (run signoff-12, ``runs/signoff-12.rst``) gave ``SIGNOFF PASS`` with the goals
of release 1.3, every own check passed and failed on its bad input, and ``signoff/pending``
was empty. Run release-1.3 passed with the release bars on that build at c5ed0a6
(``runs/release-1.3.rst``), which differs from bf323f2 only in records and documents. A
clean checkout of c5ed0a6 rebuilds release 1.3. The runs before it, signoff-10 and
signoff-11, passed the sign-off command but failed the model-arcs check
(``runs/signoff-10.rst``, ``runs/signoff-11.rst``).

Release 1.3 keeps the function and pins of release 1.2 and gives the block a clock
distribution designed for the insertion limit. The ``clk_hit`` insertion at ss falls from
3.605 to 3.161 ns, under the 3.3 ns that the layout is held to. What changed:

* Each clock controller selects its clock with a ``dlxtn`` enable latch, an inverter and three
  NAND gates in place of the library clock gate and the ``mux2``, which takes 0.3 ns off the
  controller (specification, section "Clock structure and insertion budget", review rows 48
  to 56).
* Controller A stands at the middle of its sinks' box, the tree builder starts again at each
  clock pin and passes the controller, and the functional clock gates keep a tree of their own
  and are copied by location only beyond 40 registers. The structures that were laid out and
  the one that was not are in ``runs/clock-2.rst``.
* ``scan_clk``'s delay cells ahead of controller B are sized in shift mode, and the lockup
  latches are found by name.
* The func and capture constraints disable the arcs from the held inputs of each controller's
  select, so that the sign-off timing agrees with the timing models (``runs/signoff-10.rst``).
* The final netlist is proved equal to the RTL once the flow's clock gate copies are merged
  into their originals (``tools/README.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-8, 0e46676)
     - Release 1.3 (signoff-12, bf323f2)
   * - clk_hit insertion at ss, skew
     - 3.350 to 3.605 ns, 0.255 ns
     - 2.881 to 3.161 ns, 0.280 ns
   * - clk_hit stages at ss: pin, controller, tree
     - 0.597, 0.681, 2.327 ns
     - 0.576, 0.382, 2.203 ns
   * - power on the workload at tt (an estimate)
     - 86.47 mW
     - 86.97 mW
   * - worst setup, hold
     - +0.127, +0.074 ns
     - +0.068, +0.102 ns
   * - cells synthesized, placed
     - 33,360, 45,376
     - 33,074, 47,110
   * - equivalence of the final netlist with the RTL
     - undecided after 1,139 s
     - equivalent, proved in 90 s

The release 1.2 stage figures come from its layout rebuilt from commit 0e46676 (the same
tree, ``runs/clock-2.rst``). The hand-off views of release 1.3 are in ``views/`` of commit
c5ed0a6.

Release 1.2
===========

Release 1.2 is commit 8faa918 and is not signed off. ``make signoff`` from a clean checkout of
commit 0e46676 (run signoff-8, ``runs/signoff-8.rst``) gave ``SIGNOFF PASS`` with its power
and slack goals, and the release bars passed on that build at 8faa918 (run release-1.2,
``runs/release-1.2.rst``). The project's clock-tree check failed on the ``clk_hit``
insertion of 3.605 ns at ss, over the 3.5 ns limit and over the check's 3.479 ns, the
insertion of release 1.1, and that miss stood in ``signoff/pending``. Release 1.3 takes its
place.

Release 1.2 keeps the function and pins of release 1.1 and lowers its power. What changed:

* ``stream_enable`` was folded into the RTL and the bench, so the block is laid out and signed
  off from its own sources (run fold, ``runs/fold.rst``). The ECO build of release 1.1 left
  the head of main.
* Each port clock of the four bank RAMs and the write port clock of the four pairing RAMs
  runs through a clock gate enabled by the port's select (specification, section "Power").
  The SRAM view charges every clock edge, selected or not, and these ports idle in 19 to 83%
  of the cycles. The breakdown that chose this change is ``runs/power-1.rst``, the trials
  that decided it ``runs/power-2.rst``.
* The flow places every functional clock gate at its loads' clock pins, centres each hit
  input's delay in its window in the ECO stage and repairs hold to 0.08 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-6, 6918bed)
     - Release 1.2 (signoff-8, 0e46676)
   * - power on the workload at tt (an estimate)
     - 98.17 mW
     - 86.47 mW
   * - worst setup, hold
     - +0.0148, +0.0565 ns
     - +0.127, +0.074 ns
   * - clk_hit insertion at ss, skew
     - 3.136 to 3.479 ns, 0.343 ns
     - 3.350 to 3.605 ns, 0.255 ns
   * - cells synthesized, placed
     - 33,200; release 1.0's 46,465 and 235 added by the ECO
     - 33,360, 45,376

The hand-off views of release 1.2 are in ``views/`` of commit 8faa918.

Release 1.1
===========

Release 1.1 is commit 6918bed and is signed off. It added ``stream_enable`` (address 0x05) as
an ECO on the routed database of release 1.0. ``make eco-signoff ECO_SIGNOFF_ARGS=--release``
from a clean checkout ended in ``SIGNOFF PASS`` with the release bars
(``runs/release-1.1.rst``, figures of run eco-1). ``make signoff`` from a clean checkout of
6918bed rebuilds and signs off releases 1.0 and 1.1 (runs signoff-6 and release-1.1).

The ECO added 235 cells, removed none and resized 4 (``runs/eco-1.rst``). Run signoff-6
recorded its figures: setup +0.015 ns and hold +0.057 ns at ss, 33,200 synthesized cells and
98.2 mW at tt (an estimate). Main later folded ``stream_enable`` into the RTL and retired the
ECO build (commits 14cddf0 and 3197063), so releases 1.0 and 1.1 are rebuilt from a
checkout of 6918bed.

The views of release 1.1 are in ``views/1.1`` of commit 6918bed, and its abstract is kept at
``views/1.1/dedx_trigger.lef`` as the pin reference.

Release 1.0
===========

Release 1.0 is commit 4ab72b1 and is signed off. ``make signoff SIGNOFF_ARGS=--release`` from
a clean checkout of it ended in ``SIGNOFF PASS`` with the release bars
(``runs/release-1.0.rst``), with setup +0.027 ns and hold +0.061 ns at ss and a ``clk_hit``
insertion of 3.132 to 3.476 ns (run signoff-5). The same run recorded 33,285 synthesized
cells, 46,465 placed cells of 529,945 um2 and 98.1 mW at tt (an estimate). Its views are in
``views/`` of that commit.
