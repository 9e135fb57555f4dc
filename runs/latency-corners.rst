Latency corners
===============

``make latency-corners`` and ``make latency-corners-bad`` were run on the RTL of the release
2.0 commit (c59bc14) with the testbench ``tests/latency_corner_tb.sv``, on CPUs 8 to 11
(``CHECK_CPUS=8-11``). The testbench runs the whole block with the kit's cell models and the
SRAM model at both grades' clocks, and it compares every trigger word with the reference
model of ``tb/dedx_model.sv``, stepped at each ``clk_hit`` edge from edge 258 after the
reset. It holds its own ``sync_2ff`` in place of ``rtl/sync_2ff.sv``. Away from the FIFO's
Gray pointers that module is the same two flops. On the pointers it can land each bit 0.1 ns
after the next sampling edge, where the 5.5 ns crossing bound allows, and it can resolve every
change one edge late. Records are 100 ``clk_hit`` cycles apart, and after each word has left
the next low phase of ``clk_lnk`` is stretched, so that 32 FIFO writes step through one
``clk_lnk`` period (0.487 ns steps at the main grade, 0.443 ns at the 88 MHz grade). Each
case took about a second in the simulator.

Longest track
-------------

Case ``longest_track`` sends four tracks with every edge ahead of the record, then 32 whose
last edge is registered 16 cycles after the record. Every track has eight hits, two on each
stream, and the late edge is a trailing edge on even tags and a leading edge on odd ones. The
read side is held at its worst case throughout, with each pointer bit landing late and
resolving late. From the main grade's log::

    word 42040000d3: record at edge 753, written at edge 795, 3.251 ns before the next clk_lnk edge, launched at clk_lnk edge 640, 42 cycles, 5 edges, 589.6 ns, landed late
    word 45c38000d2: record at edge 1453, written at edge 1495, 6.660 ns before the next clk_lnk edge, launched at clk_lnk edge 1199, 42 cycles, 4 edges, 577.4 ns
    PASS longest track at the main grade: 42 clk_hit cycles and 5 clk_lnk edges, 591.5 ns measured, 601.9 ns with whole periods, limit 676.7 ns
    PASS longest track at the 88 MHz grade: 42 clk_hit cycles and 5 clk_lnk edges, 538.5 ns measured, 547.2 ns with whole periods, limit 615.2 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Main grade
     - 88 MHz grade
   * - ``clk_hit`` cycles from the record to the FIFO write, every edge ahead
     - 40 (budget)
     - 39
     - 39
   * - the same, last edge 16 cycles after the record
     - 43
     - 42
     - 42
   * - ``clk_lnk`` edges from the FIFO write to ``trg_valid``
     - 5
     - 5
     - 5
   * - record to ``trg_valid``, worst over the phase sweep
     - 614.4 ns, 558.5 ns
     - 591.5 ns
     - 538.5 ns
   * - the cycles and edges above as whole periods
     - 614.4 ns, 558.5 ns
     - 601.9 ns
     - 547.2 ns
   * - limit
     - 676.7 ns, 615.2 ns
     -
     -

A trace of one late track shows it dispatched in cycle record + 26, as the specification
counts. Its engine starts at record + 29 and registers its result at record + 41, and the word is written into
the FIFO at edge record + 42. The budget gives the arbiter and the FIFO write a cycle each,
but the arbiter is combinational between the engine's result register and the FIFO's storage,
so the count of 43 holds one cycle of margin. A track queue whose dispatch waits one cycle
more after the last pending write, tried once outside the make target, passed with 43 cycles
(604.2 ns and 549.5 ns), which is why the bad input below waits two.

The worst measured latency comes from a write 5.2 ns before a ``clk_lnk`` edge, whose bit
lands just after that edge and takes 5 edges, four whole periods and 5.2 ns. A write a whole
period before its first edge cannot land late within 5.5 ns, so the measured figure stays
below the one with whole periods by at least a ``clk_lnk`` period less 5.5 ns (10.1 ns at the
main grade).

Read side
---------

Case ``late_gray`` sends 32 one-hit records under each of four settings of the synchronizer
and counts the ``clk_lnk`` edges from each FIFO write to its ``trg_valid``. The first two are
judged. With zero delay every write must take exactly 4 edges. With late bits no write may
take more than 5, and at least one bit must land after its edge. The last two, with each
change resolved in two edges, are notes.

.. list-table::
   :header-rows: 1

   * - Setting
     - Main grade
     - 88 MHz grade
   * - zero delay, resolved one edge late
     - 4
     - 4
   * - landing just after the edge, resolved one edge late
     - 4 to 5 (11 of 32 landed late)
     - 4 to 5 (13 of 32 landed late)
   * - zero delay, resolved in two edges
     - 3
     - 3
   * - landing just after the edge, resolved in two edges
     - 3 to 4
     - 3 to 4

::

    PASS late Gray bit at the main grade: 5 clk_lnk edges from the FIFO write to trg_valid, 4 with zero delay, allowed 5
    PASS late Gray bit at the 88 MHz grade: 5 clk_lnk edges from the FIFO write to trg_valid, 4 with zero delay, allowed 5

The FIFO's assertion ``launched_in_time`` stays on through the zero-delay sweep and holds. In a
copy of the testbench that left it on for the late sweep it fired 11 times at the main grade,
once at each write that took 5 edges, so the testbench switches it off from the late sweep on
and throughout ``longest_track``. The 5 edges need both the late landing and the late
resolution. A bit that lands just after an edge is far from the next one, so a metastable
first flop and a late landing can only meet in the model, which takes the count's worst case.

Bad inputs
----------

``make latency-corners-bad`` makes two copies of the RTL by sed and runs the check on each,
``longest_track`` on the first and ``late_gray`` on the second:

* a track queue whose dispatch also waits until ``query_pending`` has been low for two
  cycles, and
* a trigger FIFO with a third flop after the write pointer's synchronizers, in front of
  ``wr_gray_at_rd``.

::

    FAIL longest track: 44 clk_hit cycles from the record to the FIFO write, above the 43 counted
    FAIL longest track: 616.4 ns measured, 626.9 ns with whole periods, above 614.4 ns counted or the 676.7 ns limit
    PASS latency-corners-bad: fails as intended
    FAIL zero delay: 5 to 5 clk_lnk edges from the FIFO write to trg_valid, 4 expected
    FAIL late Gray bit: 6 clk_lnk edges from the FIFO write to trg_valid, above the 5 allowed
    PASS latency-corners-bad: fails as intended

The target stops at the main grade's failure. Both copies were also run once at the 88 MHz
grade's clocks by hand and failed with 44 cycles (561.1 ns) and with 6 edges.

Not checked
-----------

The check runs on the RTL only, not on a netlist, and without contention, resets or a stopped
link. The phase sweep has 32 steps, so the worst latency found lies within one step of the
worst phase. ``SIM_SEED`` 2, 3 and 7 gave the same figures. The testbench was not run in
Verilator. The targets are not yet part of ``make ci`` or ``make signoff``.
