Multiplier of the charge conversion
===================================

The 12 x 10 unsigned product of conversion stage C2 was built in two forms and synthesized
alone at ss_100C_1v60 with the stage's period (12.475 ns, 0.375 ns setup uncertainty, 1.0 ns
of input and output delay for the registers around it).

* A Dadda reduction tree (column heights 9, 6, 4, 3 and 2, with 79 full and 9 half adders) and
  a carry-select final adder whose blocks of 3, 4, 5 and 5 bits choose between the block sum
  and its excess-1 value, following "Implementation of Low Power Wallace Tree Multiplier using
  Carry Select Adder with BEC", section "Wallace Tree Multiplier Using CSLA With BEC". It was
  checked by simulation of all 4,194,304 operand pairs.
* The plain product operator, from which synthesis builds its own tree and carry network.

.. list-table::
   :header-rows: 1

   * - Run
     - Form
     - Clock (ns)
     - Cells
     - Area (um2)
     - Worst path before repair
   * - mult-tree-12
     - reduction tree
     - 12.475
     - 318
     - 2,864.0
     - +0.88 ns
   * - mult-op-12
     - operator
     - 12.475
     - 309
     - 2,457.4
     - +0.33 ns
   * - mult-tree-6
     - reduction tree
     - 6.0
     - 684
     - 3,703.6
     - -1.99 ns (missed)
   * - mult-op-6
     - operator
     - 6.0
     - 543
     - 3,206.8
     - -1.52 ns (missed)
   * - conv-tree
     - conversion unit with the tree
     - 12.475
     - 817
     - 7,734.9
     - met
   * - conv-op
     - conversion unit with the operator
     - 12.475
     - 747
     - 7,302.0
     - met

Both forms meet the stage. The operator is 14% smaller alone and 6% smaller inside the unit,
and it is also the faster form when the clock is tightened to 6.0 ns, so it was kept and the
tree was removed. The tree leaves more slack at 12.475 ns only because its written structure
is kept where the operator is sized down to the clock.

Neither form was placed alone, and the operator's netlist was not proved equal to a
reference on its own. It is covered by the equivalence check of the whole placed block and
by the bench.
