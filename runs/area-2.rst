Area recovery area-2
====================

Release 1.3's layout (``area-1.rst``) spent most of its setup repair on the slot allocator,
whose slot counts were reached from the conversion units' C3 registers across the die. The
changes below were each laid out on the frozen floorplan with the full flow and judged at
placement and on the routed area (``make area-breakdown`` on each deciding layout). Runs
used eight threads on CPUs 0 to 7, as ``make signoff`` does.

The five layouts
----------------

* try1: the allocator holds the C3 copy of tag and valid and reads the slot count a cycle
  ahead (`Hit buffers` in the specification), and the FIFO holds its pointer copies at zero
  after the chains. Synthesis's estimate met the clock by 0.001 ns.
* keep0: the release 1.3 netlist with global placement told to keep none of its own repairs
  (``-keep_resize_below_overflow 0``), to see whether the placer's buffering on unfinished
  wires was the cause. Judged at placement only.
* try2: try1 with the same placement setting, laid out to the end.
* try3: try1 with synthesis aiming at 93.2% of each period (`Synthesis aim`).
* try4: try3 with the allocator's index chain rebuilt in parallel (every outcome for each
  number of earlier takes, selected in stream order) and the ECO in two passes. This is the
  release 1.4 layout.

Setup before repair, at the place stage after the placer's buffering (ss, ideal clocks)::

   release 1.3   0 |  ...  |   -1.857 |     -520.9 |    855 | u_slot_allocator.slot_count\[279\]...
   keep0         0 |  ...  |   -8.212 |    -1801.7 |    947 | u_edge_pairing_2.orphan$_DFF_PP0_/D
   try1          0 |  ...  |   -2.638 |      -65.0 |    234 | u_edge_pairing_2.orphan$_DFF_PP0_/D
   try2          0 |  ...  |   -1.196 |      -19.6 |     88 | u_edge_pairing_3.pair_valid$_DFF_PP0_/D
   try3          0 |  ...  |   -0.273 |       -0.4 |     10 | u_charge_conversion_1.hit_charge\[13\]...
   try4          0 |  ...  |    0.621 |        0.0 |      0 | g_engine\[0\].u_sort_engine.total\[17\]...

.. list-table:: standard-cell area by step (um2)
   :header-rows: 1

   * - Step
     - 1.3
     - try1
     - try3
     - try4
   * - synthesized logic
     - 364,946
     - 367,674
     - 367,968
     - 367,600
   * - scan flop replacement
     - 54,257
     - 54,677
     - 54,671
     - 54,681
   * - clock tree and gate copies
     - 20,921
     - 22,075
     - 18,876
     - 21,519
   * - setup repair (global placement share)
     - 76,506 (38,078)
     - 51,352 (35,529)
     - 47,654 (35,859)
     - 50,869 (36,267)
   * - hold repair
     - 6,070
     - 5,685
     - 5,580
     - 5,558
   * - slew and load repair
     - 7,461
     - 4,910
     - 4,484
     - 4,532
   * - the rest
     - 5,035
     - 4,597
     - 5,269
     - 4,347
   * - total
     - 535,196
     - 510,970
     - 504,502
     - 509,106

The placement-only run keep0 ended its place stage at 493,692 um2 against release 1.3's
495,060, and try2 ended at 518,735 um2 against try1's 510,970, so the placer's own repairs
are not the cause and stay. The allocator's setup repair fell from 4,630 cells in release 1.3
to 2,530 in try1, and nearly all that is left of setup repair is the buffering that
timing-driven global placement does on long nets for the 0.75 ns slew limit, which no
setup violation drives (try4 had none at the place stage).

The index chain of try4 took the allocator's own synthesized worst slack from -0.98 to
-0.50 ns and its failing endpoints from 900 to 87, and try4 met setup at placement with
0.62 ns to spare, but its routed area is 4,604 um2 above try3's. The difference lies in the
clock tree (2,643 um2) and in setup repair (3,215 um2), which bought margin on paths that
already met, and is within what a new synthesis of the same
function moves.

Timing and power
----------------

try3 was timed by ``signoff run --only slack,electrical,clocks``: setup +0.062 ns and hold
+0.0425 ns, the latter at ff in shift mode from ``scan_in[0]`` to a track queue flop, which
no routed stage of the flow had repaired, and five pins over the 0.75 ns slew limit by up to
0.0078 ns on nets that the ECO had rerouted::

   figures: period_ns=12.475 setup_slack_ns=0.062176 hold_slack_ns=0.042537
   fail slew/func/ss_100C_1v60: 5 pins over; worst load_slew12159/A 0.7578 ns (at most 0.75)

The ECO therefore runs a second pass that repairs hold in shift mode on the parasitics
extracted after the first, and its design repair keeps 3% of the slew limit in hand. On
try4 the same checks passed with setup +0.374 ns and hold +0.137 ns. Power was measured
only by the sign-off of the release layout (``signoff-13.rst``); try1 to try3 were not timed
in full and their power was not measured.

The area goal of 500,000 um2 is missed by 9,106 um2 on the release layout and stands in
``signoff/pending``. The three changes at different causes (the allocator's look-ahead read,
the synthesis aim and the allocator's index chain) are above. Equal or smaller figures would
need less buffering for the slew limit, which is a constraint of the design, or fewer scan
and clock tree cells, which follow from the registers.
