Speed grade layouts grade-2
===========================

Six layouts at the 88 MHz grade's constraints followed the baseline (``grade-1.rst``), each
from the floorplan on eight threads (CPUs 0 to 7), each adding the fixes that the one before
it showed. Timing is the flow's own report on extracted parasitics (setup at ss, hold at ss
and ff, func mode), the tree is the flow's ``clk_hit`` report at ss, and the spare figures
are the floorplan check's on the final layout. Layout g2 was also given to the sign-off
command (``signoff run signoff/dedx_trigger_88mhz.toml --only power,slack,clocks``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change against the one before
     - Setup; hold ss, ff (ns)
     - ``clk_hit`` insertion, skew at ss (ns)
     - Spares: clusters, registers, area
   * - grade-1
     - release 1.6's flow and netlist
     - +0.034; +0.051, +0.137
     - 2.973 to 3.319, 0.346
     - not checked
   * - g2
     - controller A's clock cells kept at the RTL's sizes, hit inputs centred in rounds
     - +0.109; +0.221, +0.135
     - 2.562 to 2.965, 0.403
     - 170, 58, 4,947 um2
   * - g3
     - pairing compares registered a cycle early (new netlist), SRAM clock pins brought to
       the mean sink
     - +0.066; +0.094, +0.134
     - 2.844 to 3.144, 0.300
     - 161, 58, 4,812 um2
   * - g4
     - spare registers on two offset lattices of 175 um
     - +0.067; +0.207, +0.133
     - 2.793 to 3.053, 0.261
     - 161, 144, 8,363 um2; a cell 173.2 um from a cluster, 320.9 um from its second register
   * - g5
     - register clusters chosen for two registers within 275 um of every cell, clusters at the
       SRAM pins
     - +0.006; +0.056, +0.131
     - 2.998 to 3.406, 0.408
     - 170, 89, 6,227 um2
   * - g6
     - gate copies of at most 20 registers
     - +0.085; +0.475, +0.135
     - 2.646 to 2.907, 0.261
     - 170, 89, 6,227 um2; a repair buffer 137.8 um from a cluster
   * - g7
     - a cluster in every diamond with free core area
     - +0.090; +0.235, +0.139
     - 2.758 to 3.032, 0.274
     - 207, 92, 6,907 um2; 118.7 um, second register 296.9 um

Controller and hit inputs
-------------------------

Kept at ``nand3_4`` and ``nand2_8``, controller A took 0.398 ns in g2 against 0.482 ns, and
the pin-to-controller wire 0.433 ns against 0.629 ns, so the mean sink came 0.38 ns earlier.
The hit inputs' hold need fell by as much, and no input needed a centring swap in g2, g6 or
g7. Sign-off on g2 at the 88 MHz grade::

   PASS  power        4 of 4 items passed, 302 s
   PASS  slack        78 of 78 items passed, 304 s
   PASS  clocks       21 of 21 items passed, 622 s
   figures: power_mw=94.418 period_ns=11.341 setup_slack_ns=0.16536 hold_slack_ns=0.13469

The scan clock's balance cells go in front of controller B's scan-clock nand, so only the
cells on the PLL clocks' path are held; holding the scan nand as well stopped the tree stage
(RSZ-3017).

SRAM clock pins
---------------

Right after the tree of g2, the write ports of ``u_hit_ram_0`` and ``_1`` stood 0.225 and
0.210 ns before the mean sink and four more SRAM ports over 0.15 ns before it, each behind a
gate that drives the macro pin alone. The tree stage now puts delay cells in front of any
SRAM clock pin more than 0.08 ns early; on g2's tree six cells took the skew at that stage
from 0.325 to 0.179 ns. In g3 to g7 it placed 2 to 9 cells. After routing the SRAM pins still
move by up to 0.2 ns against the estimate, and the skew stayed between 0.26 and 0.41 ns.

Tree depth
----------

Layouts of one netlist gave routed insertion from 2.91 to 3.41 ns with the same settings (g4,
g5). The builder's path depth went from 13 to 32 cells in g4 to 15 to 36 in g5, and the
latest sinks of g5 were registers behind gate copies of up to 40 registers, each behind the
gate and two inverter levels of its own. The tree stage alone was rerun from the placements of
g4 and g5 (tree-stage figures after repair, at ss):

.. list-table::
   :header-rows: 1

   * - Tree settings
     - g4 placement: mean, latest (ns)
     - g5 placement: mean, latest (ns)
   * - flow's, gate copies of 40
     - 2.793, 2.922
     - 3.066, 3.213
   * - sink clusters of 40
     - 2.992, 3.076
     - 2.770, 2.899
   * - sink clusters of 30
     -
     - 2.789, 2.883
   * - skew limit 0.2 ns; 0.45 ns
     - 2.793, 2.922 (0.45)
     - 3.042, 3.205 (0.2); 3.066, 3.213 (0.45)
   * - buffers up to 400 um apart
     -
     - 3.323, 3.536
   * - gate copies of 20
     - 2.787, 2.880
     - 2.665, 2.836

Only gate copies of 20 came out earlier from both placements. The gated registers then sit
one inverter pair higher, and the copies' gates draw about 2.5 uW each (``clock-2.rst``), so
the 103 more copies cost about 0.26 mW. The flow takes copies of 20 from g6 on.

Spare cells
-----------

Two offset register lattices (g4) more than doubled the registers and still left a cell
320.9 um from its second register, because a lattice's register sits at a cluster up to the
gate reach from its diamond's middle. A greedy choice of register clusters, each time the
cluster that reaches the most cells still short of two within 275 um, met the rule with 89
to 92 registers. The gate clusters then missed cells that later stages place in areas empty
at placement: a clock inverter beside ``u_hit_ram_3`` (173.2 um, g4) and a slew buffer in the
middle channel (137.8 um, g6). From g7 on every diamond with free core area gets a cluster.

Not run
-------

DRC, LVS, antenna, IR drop and the equivalence proof were not run on these layouts, and the
sign-off command ran only on g2.
