Sign-off run signoff-8
======================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit 0e46676 with an
empty build folder and the locked files beside it, on eight threads (38 minutes). The layout
is that of run signoff-7 and trial e7, rebuilt exactly; the configuration no longer lists the
clock gate bench, which runs as the project's own check.

::

    checks: 7 passed, 0 failed
    FAIL clk_hit ss_100C_1v60: insertion 3.605 ns over 3.479 ns at g_engine[1].u_sort_engine.sum_recip[3]$_DFF_P_/CLK
    FAIL clock-tree: 1 limits missed
    checks-bad: 7 passed, 0 failed
    model-arcs: 868 arcs compared, 0 failed
    PASS pin-shapes: 238 pins and 418 shapes equal to the reference
    PASS power-gates sram_clocks
    PASS power-gates wake
    PASS power-gates mask_capture
    PASS  mutants      2 of 2 items passed, 448 s
    PASS  power        4 of 4 items passed, 528 s
    PASS  slack        66 of 66 items passed, 542 s
    PASS  drc          3 of 3 items passed, 1566 s
    PASS  goals        13 of 13 items passed, 0 s
    figures: ... power_mw=86.47 ... setup_slack_ns=0.12703 hold_slack_ns=0.074284 ...
    SIGNOFF PASS dedx_trigger: 30 passed; not applicable: frozen, levels, faults, record

The sign-off command passed every check, with the goals of release 1.2: 86.47 mW on the
workload at tt (an estimate; 88.3 allowed), setup +0.127 ns and hold +0.074 ns (0.0148 and
0.0565 required). Every own check passed and failed on its bad input except the clock-tree
check, which failed on the ``clk_hit`` insertion of 3.605 ns at ss against 3.479 ns (skew
0.255 ns, within 0.6). That miss is listed in ``signoff/pending``, so the block is not signed
off. ``runs/signoff.csv`` holds the run's figures.

``make power-breakdown`` on the same layout (run signoff-7's build, equal to this one):

.. list-table::
   :header-rows: 1

   * - Share (mW)
     - fold, tt
     - release 1.2, ss
     - release 1.2, tt
     - release 1.2, ff
   * - SRAM view, port clocks
     - 24.59
     - 14.23
     - 14.23
     - 14.23
   * - ``clk_hit`` tree
     - 13.00
     - 9.74
     - 11.95
     - 13.58
   * - clock pins of ungated flops
     - 13.72
     - 11.05
     - 13.72
     - 15.81
   * - total with 32 mW of SRAM allowance
     - 97.42
     - 78.83
     - 86.04
     - 91.36

The gated ports took 10.36 mW off the SRAM view, as the specification derived, and the tree
lost 1.05 mW with the SRAM pins that no longer switch in every cycle. The idle window
(configuration words only) gives 74.87 mW at tt, against 94.51 mW on run fold.

The equivalence checker's proof of this final netlist against the RTL (``make equiv`` with
the final netlist, 1,800 s budget, four threads) ended INCONCLUSIVE (exit 2) after 1,139 s:
the copies of the functional clock gates that the flow splits by location have no partner in
the reference, and 531 compare points rest on them. The sign-off's equiv and rtl checks pass
on this netlist.
