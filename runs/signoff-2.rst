Second whole sign-off run
=========================

The second whole run judged the layout of run route7 (``runs/route.rst``) with the bench
that catches 29 of 30 mutants. It took 16 minutes on eight cores and ended in SIGNOFF FAIL with
27 checks passed and three failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines from the report
   * - gatesim
     - fail
     - ``fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL trg_valid 0,
       trg_data 0000000001 in shift``
   * - drc
     - fail
     - ``fail rule/npc.2: 2 of 'npc.2 : min. npc spacing' at (1056.70, 1138.58), (637.64,
       839.25)``
   * - record
     - error
     - ``runs/signoff.csv has no row for dedx_trigger``

Slack (66 of 66), electrical, clocks, rtl, equiv, mutants, coverage, crossings and every
layout check passed. The setup slack was +0.022 ns at ss and hold +0.101 ns at ff.

Causes and fixes:

* The test-mode phase of ``test=resets`` expected the chainless RTL's behaviour in shift mode,
  where the logic runs from ``scan_clk``. The final netlist shifts its chains there. The phase
  now flushes all chains first and checks each chain on a design that has them.
* All five npc.2 markers of the first two runs lie at the west edge of an ``and2_0`` beside a
  ``clkbuf_1``, ``buf_1`` or ``o21ai_0``. ``and2_0`` draws npc from 0.745 to 1.9 um across its
  width, where its neighbours draw 0.975 to 1.41 um. Keeping the cell out of synthesis changed
  the netlist, and the tree builder then gave clk_hit 3.67 ns of insertion and a setup miss,
  so that change was taken back. The ECO now swaps each of the 172 ``and2_0`` for ``and2_1``,
  which has the same outline and pins, in place before its routing, and the rebuilt layout
  keeps route7's timing.
* The run is recorded with ``--record`` once the layout is final.
