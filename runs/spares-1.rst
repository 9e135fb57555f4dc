Spare cells, decap and power spares-1
=====================================

Release 1.5 adds spare cell clusters to the layout for a later change in metal alone, keeps
the route stage's decap in the final layout, and gates the slot allocator's look-ahead
registers, which the power breakdown of release 1.4 named as one of two causes of its
87.15 mW (``signoff-13.rst``). Each layout below ran the whole flow from synthesis on eight
threads (CPUs 0 to 7), as ``make signoff`` does. Timing and power are the sign-off command's
(``signoff run --only`` on the routed block), area is ``make area-breakdown``.

The four layouts
----------------

* flow1: the gated allocator (commit a2c1833), spares inserted at the start of the place
  stage, a register in every cluster among 200 or more cells, and decap placed again by
  the ECO.
* flow2: spares inserted after setup repair, each cluster at the middle of its diamond's
  cells.
* flow3: the look-ahead registers written so that elaboration infers flip-flops (commit
  4917e69), and the pins counted in the diamonds.
* flow4: registers given to clusters by a lattice of their own (commit c2792af). This is
  the release 1.5 layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Clusters (with register)
     - Spare area (um2)
     - Farthest cell from a cluster, place / final (um)
     - From a spare register, final (um)
     - Setup, hold (ns)
     - Power at tt (mW)
     - Standard-cell area (um2)
   * - flow1
     - 180 (54)
     - 4,932.2
     - 223.0 / not measured
     -
     - +0.293, +0.131 (flow)
     -
     -
   * - flow2
     - 167 (56)
     - 4,819.6
     - 118.0 / 135.1
     -
     - +0.286, +0.138 (flow)
     -
     -
   * - flow3
     - 176 (56)
     - 4,954.8
     - 120.4 / 120.4
     - 990
     - +0.227, +0.132
     - 85.20
     - 513,501
   * - flow4
     - 176 (59)
     - 5,078.6
     - 119.1 / 119.1
     - 241.6
     - +0.326, +0.135
     - 86.12
     - 514,032

.. list-table:: standard-cell area by step (um2, ``make area-breakdown``)
   :header-rows: 1

   * - Step
     - Release 1.4
     - flow3
     - flow4
   * - synthesized logic
     - 367,600
     - 369,059
     - 368,921
   * - scan flop replacement
     - 54,681
     - 54,709
     - 54,709
   * - clock tree and gate copies
     - 21,519
     - 19,909
     - 20,361
   * - setup repair
     - 50,869
     - 49,078
     - 49,237
   * - hold repair
     - 5,558
     - 4,816
     - 5,953
   * - slew and load repair
     - 4,532
     - 5,705
     - 5,040
   * - port buffers, scan enable tree, antennas, tie cells
     - 4,347
     - 5,270
     - 4,732
   * - spare cells
     -
     - 4,955
     - 5,079
   * - total
     - 509,106
     - 513,501
     - 514,032
   * - decap, apart from the total (cells, um2)
     - none
     - 154,178, 1,825,937
     - 154,225, 1,825,089

Spare placement
---------------

In flow1 the repair that follows the insertion added buffers where no cluster stood, up to
223 um away (``rebuffer1977``), so the insertion moved behind setup repair. In flow2 the
port buffers, which the tree stage adds at the pins, were 135 um from a cluster
(``port_buffer13420``), so the pins joined the diamonds in flow3. Flow1's final reach of
465.5 um counted the decap cells, which the script then left out. Flow3 left register
clusters only where a diamond held 200 cells, and the review found cells up to 990 um from a
spare register (``doc/design_review.rst``, row 69). Flow4 gives a register to the nearest
cluster of each 200 um diamond::

   spare cells: 176 clusters, 59 with registers, 5078.6 um2, lattices of 100 and 200 um
   spare cells: 176 clusters, farthest cell rebuffer3048 at 119.1 um from the middle of a cluster
   spare cells: farthest cell rebuffer1999 at 241.6 um from a spare register

The floorplan check (``make check-floorplan``) holds 5,091 um2, 125 um and 300 um, and its
bad layout fails on a cut spare input and on 50 clusters removed.

Flow1's partial sign-off failed the rtl check with ``$mem_v2`` cells: the per-stream
registers ``ahead_count``, ``ahead_pair`` and ``written_count``, written from generate blocks
without a reset, were elaborated as memories. Local registers in each generate block fixed
it (flow3: rtl passed 7 of 7).

Decap
-----

The ECO stages now run ``place_decap_and_fill`` after their detailed placement, and the final
layout of flow4 holds 154,225 decap cells (1,825,089 um2) beside 20,611 fill cells, where
release 1.4 held none. The router reported no violation after either ECO pass.

Power and the clock tree
------------------------

With the look-ahead registers gated the sign-off's power fell from 87.15 mW (release 1.4)
to 85.20 mW in flow3 and 86.12 mW in flow4, an estimate with the SRAMs' typical view. The
breakdown of flow3 at tt (``make power-breakdown``) gives 84.86 mW against 86.49 mW for
release 1.4: the clock pins of the ungated ``clk_hit`` flops 13.72 mW (13.95), the tree
11.43 mW (12.64), and the gates and controllers 1.05 mW (1.02). The tree builder made 993
cells in flow3 and 995 in flow4 against 1,093 in release 1.4, with no change to its
settings; its size has moved by up to a tenth between layouts of nearly the same netlist
(``power-2.rst``, ``area-2.rst``), so that part of the saving is not owed to the gates
alone.

The breakdown of flow4, the release layout, gives 85.77 mW at tt, 78.63 mW at ss, 91.07 mW
at ff and 74.60 mW in the idle window: the 3,805 ungated flops' clock pins 13.72 mW, the tree
12.28 mW with 1,016 cells, the gates and controllers 1.04 mW and setup repair 4.36 mW. Its
tree draws 0.85 mW more than flow3's with about as many cells, and the sign-off's figure is
0.35 mW above the breakdown's.

Flow4's ``clk_hit`` skew at ss is 0.549 ns (2.546 to 3.095 ns), against 0.369 ns in flow3 and
the limit of 0.6 ns, because the write port of ``u_hit_ram_0`` behind its port gate is
clocked 0.35 ns before the mean sink. It was accepted as within the limit.

The gate on the wrong valid
---------------------------

With the look-ahead gate enabled by the C3 valid (``hit_valid``) in place of the C2 valid,
``signoff run --only bench`` failed 11 runs, 8 on the allocator's own assertion::

   fail run/test=workload: %Error: slot_allocator.sv:131: Assertion failed in
     dedx_trigger_tb.dut.u_slot_allocator.g_base[2].base_exact
   fail run/test=latency: BENCH FAIL track word 4040800198, expected 404200012b

Not run
-------

Flow1 to flow4 ran no DRC, LVS or IR check; those ran in the release sign-off
(``signoff-15.rst``). Flow1 and flow2 were not timed by sign-off.
