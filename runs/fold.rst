Run fold
========

The folded 1.1 function (``stream_enable`` in ``rtl/`` and the locked bench in ``tb/``) was
laid out with the release flow unchanged and signed off with ``make signoff
SIGNOFF_ARGS=--record`` in a checkout of commit 1cbc4ab with an empty build folder, on eight
threads (33 minutes). It is the baseline of the power work of release 1.2: the same function
and flow as release 1.1, with a fresh layout in place of the 1.0 database and its patch.

::

    FAIL  slack        64 of 66 items passed, 601 s
            fail setup/func/ss_100C_1v60: -0.028682 ns (at least 0), hit3_data[30] to u_hit_input_3.word[30]$_DFF_P_/D; 4 of 18642 endpoints miss, by 0.04258 ns in all
            fail setup/capture/ss_100C_1v60: -0.028682 ns (at least 0), hit3_data[30] to u_hit_input_3.word[30]$_DFF_P_/D; 4 of 18642 endpoints miss, by 0.04258 ns in all
    FAIL  rebuilt      1 of 5 items passed, 0 s
    SIGNOFF FAIL dedx_trigger (not signed off): 28 passed; failed: slack, rebuilt; not applicable: frozen, levels, faults, record
    FAIL clk_hit ss_100C_1v60: insertion 3.659 ns over 3.5 ns at g_engine[0].u_sort_engine.sum_count[2]$_DFF_P_/CLK
    checks: 7 passed, 0 failed
    checks-bad: 7 passed, 0 failed

Every other check passed, equivalence, the bench on both netlists, coverage and mutants,
IR drop, DRC and LVS among them. ``rebuilt`` failed because the committed views were still
those of release 1.0; the views of this layout were copied into ``views/`` after the run.
``runs/signoff.csv`` holds its figures (``--record``).

The flow's own final timing read the worst hit input path at +0.007 ns, sign-off at
-0.029 ns. Both take the maximum input delay at the mean clock arrival, but the reference
register that stands for the mean is chosen over all corners loaded in the session, and the
flow's session holds three corners where sign-off holds one. The hit inputs' delay cells are
sized by hold repair, and the flow's ECO stage then trimmed those that missed setup with the
cells of a coarse list, which left some inputs at a few picoseconds of setup slack and others
at the hold margin (+0.055 ns on ``hit1_data[7]`` at ss).

The tree came out with ten inverter levels below controller A where release 1.0 had seven to
eight, and the latest register, behind a sort engine clock gate, at 3.659 ns at ss. The
clock-tree check failed on that. Release 1.0's and 1.1's 3.476 and 3.479 ns came from the
1.0 placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-6)
     - fold
   * - setup, worst, ss
     - +0.0148 ns
     - -0.0287 ns
   * - hold, worst, ss
     - +0.0565 ns
     - +0.0554 ns
   * - ``clk_hit`` insertion at ss, skew
     - 3.136 to 3.479 ns, 0.343 ns
     - 3.254 to 3.659 ns, 0.405 ns
   * - synthesized cells
     - 33,200
     - 33,200
   * - cell area, final
     - 
     - 523,220 um2
   * - power at tt (an estimate)
     - 98.17 mW
     - 98.33 mW

The power breakdown of this layout is ``power-1.rst``.
