Multiplier of the charge conversion at the 88 MHz grade
=======================================================

At the 88.18 MHz grade (``clk_hit`` 11.341 ns) the product of conversion stage C2, from
``c1_slope`` to ``c2_product``, is the worst internal path of the routed block at ss. It has
+0.418 ns of setup slack after the layout's repair (``grade-1.rst``). The plain operator was
therefore compared once more with a hand-built reduction tree, a module written for this
trial. The operator stays, so the module and its testbench are not part of the design.

The tree
--------

The module forms the 120 partial products as an AND array and reduces them in five Dadda
stages (column heights 9, 6, 4, 3 and 2) with 79 full and 9 half adders. A carry-select adder
sums the two rows that are left. Its first block ripples over columns 0 to 6, which leave the
tree after at most three adder levels. The blocks above it cover 4, 3, 3 and 5 columns. Each
forms its sum for a carry-in of 0 and of 1, and the carry of the block below selects one. The
plan of the tree (column heights, adders of each stage and bit positions) is computed at
elaboration, and the bits of all stages lie in one vector in which each bit is driven once and
read once.

.. list-table::
   :header-rows: 1

   * - Choice
     - Source
   * - Partial products as an AND array
     - "Implementation of Low Power Wallace Tree Multiplier using Carry Select Adder with
       BEC", section "Wallace Tree Multiplier Design" (its first step)
   * - Five reduction stages, with half adders only where a column would exceed its height
     - "A Reduced Complexity Wallace Multiplier using a Novel Power Efficient Reversible
       Peres Logic Gate Adders", section "Proposed Wallace Reduction", equation (6)
   * - Adders take the earliest bits of a column, and later bits pass to the next stage
     - "High Speed Speculative Multiplier Using 3 Step Speculative Carry Save Reduction
       Tree", section "TDM"
   * - Carry-select final adder with both carry-in values
     - "Implementation of Low Power Wallace Tree Multiplier using Carry Select Adder with
       BEC", section "Wallace Tree Multiplier Using CSLA"

For 10 rows, equation (6) gives 7, 5, 4, 3 and 2 rows, which is also five stages. The Dadda
heights keep that stage count with the fewest adders, and the low columns reach the final
adder early. Three proposals of these documents were not taken:

* The excess-1 converter in place of the adder for a carry-in of 1 ("Implementation of Low
  Power Wallace Tree Multiplier using Carry Select Adder with BEC", section "Wallace Tree
  Multiplier Using CSLA With BEC") saves area and power, and the document's conclusion
  reports a slightly higher delay for it. This path is a timing problem, so both sums are
  formed side by side.
* Full adders of Peres gates ("A Reduced Complexity Wallace Multiplier using a Novel Power
  Efficient Reversible Peres Logic Gate Adders", section "Peres logic Full Adder") compute
  the same sum and carry. The adders are written as expressions, which synthesis maps to the
  library's cells.
* Speculative counters ("High Speed Speculative Multiplier Using 3 Step Speculative Carry
  Save Reduction Tree", sections "Speculative compression" and "Correction block") need a
  further cycle to correct a misprediction, but C2 takes a new pair every cycle at a fixed
  latency.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Verilator lint with every warning
     - clean
   * - a testbench of every one of the 4,194,304 operand pairs against ``a * b``, in the
       simulator and in Verilator (``--binary``)
     - ``PASS multiplier: 4194304 pairs`` in both, 3.7 s in Verilator
   * - Equivalence checker, the tree's netlist against the operator's reference and the
       operator's netlist against the tree's reference
     - equivalent both ways, in under a second each
   * - Yosys SAT on a miter of the tree and ``multiplicand * multiplier``, one case for each
       value of ``multiplier``
     - 1,024 cases proved, in 2.5 minutes on three cores

One adder with its carry changed from AND to OR failed each of these checks. The testbench
found 3,903,488 pairs that differ, the equivalence checker found the netlists different and
SAT found a counterexample in the case ``multiplier`` = 4. The miter was split by case
because SAT on the whole miter was still searching after 32 minutes and ABC's ``&cec`` left it
undecided after 15 minutes.

Comparison
----------

Each form was synthesized in a wrapper with registers on both operands and on bits 21 to 6 of
the product, as in C2. The constraints were ``clk_hit`` at 11.341 ns with the 0.375 ns setup
uncertainty. Paths were timed by OpenSTA at ss_100C_1v60 with pin loads and no wires, since
nothing was placed. The estimate column gives synthesis's own layout estimate, which counts
wires.

The module synthesis script (``tools/module_synth.tcl``) reads no constraints and builds for
area:

.. list-table::
   :header-rows: 1

   * - Run
     - Form
     - Cells
     - Area (um2)
     - Register to register (ns)
   * - mult-88-op-area
     - operator
     - 296
     - 3,010.4
     - 16.204
   * - mult-88-tree-area
     - tree
     - 319
     - 3,404.5
     - 15.774

Alone, without registers, the operator has 258 cells and 2,334.7 um2 and the tree 278 cells and
2,698.8 um2. A build for area keeps no carry-select structure, as the end of the tree's path
shows::

     1    0.004    0.157    0.842   13.085 v _636_/COUT (sky130_fd_sc_hd__fa_1)
     1    0.004    0.157    0.858   13.943 v _644_/COUT (sky130_fd_sc_hd__fa_1)
     1    0.004    0.157    0.858   14.802 v _650_/COUT (sky130_fd_sc_hd__fa_1)
     1    0.002    0.135    0.973   15.774 v _653_/SUM (sky130_fd_sc_hd__fa_1)

Against the clock and for speed, with the block's register rules, the figures are medians of
eight seeds:

.. list-table::
   :header-rows: 1

   * - Run
     - Form
     - Goal
     - Cells
     - Area (um2)
     - Register to register (ns)
     - Estimate (ns)
   * - mult-88-op
     - operator
     - clock
     - 334
     - 3,098.0
     - 9.454
     - met by 0.06
   * - mult-88-tree
     - tree
     - clock
     - 434
     - 3,563.4
     - 9.515
     - met by 0.025
   * - mult-88-op-speed
     - operator
     - speed
     - 646
     - 4,314.8
     - 4.483
     - period 5.32
   * - mult-88-tree-speed
     - tree
     - speed
     - 770
     - 4,752.1
     - 4.585
     - period 5.53
   * - conv-88-op
     - conversion unit, operator
     - clock
     - 786
     - 7,144.4
     - 9.348
     - met by 0.06
   * - conv-88-tree
     - conversion unit, tree
     - clock
     - 882
     - 7,581.0
     - 9.293
     - met by 0.025
   * - conv-88-op-speed
     - conversion unit, operator
     - speed
     - 1,212
     - 8,921.7
     - 4.428
     - period 5.19
   * - conv-88-tree-speed
     - conversion unit, tree
     - speed
     - 1,357
     - 9,432.8
     - 4.361
     - period 5.365

The conversion unit's times are those of the path from ``c1_slope`` to ``c2_product``. Across
the seeds, the shortest period was 5.25 to 5.34 ns for the operator and 5.41 to 5.61 ns for
the tree.

The operator stays. Against the clock, synthesis sizes either form until it just meets
11.341 ns, so the tree gives the path no slack. Built for speed, the estimate's period is
about 0.2 ns longer with the tree, and OpenSTA on pin loads puts the two forms within 0.1 ns
of each other, in either direction. The tree costs 10 to 16% more area alone and about 6% in
the unit. Synthesis builds the operator with fewer adders (62 full adder cells in the build
for area, against 91 for the tree). This agrees with ``multiplier.rst`` at 12.475 ns.

Neither form was placed, the block was not synthesized with the tree, and the sign-off's RTL
check was not run on it.
