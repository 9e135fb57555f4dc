Sign-off run signoff-12
=======================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit bf323f2 with an
empty build folder and the locked files beside it, on eight threads (42 minutes with the
flow). The commit adds to that of signoff-11 the timing views without the controllers' enable
gating checks, and the committed ff model written that way. The layout, the netlist and every
figure of the sign-off report came out as in signoff-11 (only the bench's run time differs).

::

    checks: 7 passed, 0 failed
    PASS clock-tree: skew and insertion within limits in every domain at every corner
    checks-bad: 7 passed, 0 failed
    PASS clock-tree-bad: fails as intended
    model-arcs: 868 arcs compared, 0 failed
    PASS model-arcs-bad: fails as intended
    PASS pin-shapes: 238 pins and 418 shapes equal to the reference
    PASS pin-shapes-bad: fails as intended
    PASS power-gates sram_clocks
    PASS power-gates wake
    PASS power-gates mask_capture
    PASS power-gates-bad: fails as intended
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        78 of 78 items passed
    PASS  clocks       21 of 21 items passed
    PASS  goals        13 of 13 items passed, 0 s
    figures: ... power_mw=86.972 ... setup_slack_ns=0.067772 hold_slack_ns=0.10234 ...
    SIGNOFF PASS dedx_trigger: 30 passed; not applicable: frozen, levels, faults, record

``make signoff`` ended without an error: the sign-off command passed every check with the
goals of release 1.3 (86.97 mW on the workload at tt, an estimate, against 88.3; setup
+0.068 ns against 0.05; hold +0.102 ns against 0.0565), and every own check passed and failed
on its bad input. ``signoff/pending`` is empty. The figures are those of
``runs/signoff-11.rst``, where the power breakdown and the final-netlist equivalence proof of
this layout are given, and ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12
   * - ``clk_hit`` insertion at ss, skew
     - 2.881 to 3.161 ns, 0.280 ns
   * - ``clk_lnk`` insertion at ss, skew
     - 1.468 to 1.481 ns, 0.013 ns
   * - ``scan_clk`` in shift at ss, skew
     - 4.190 to 4.554 ns, 0.364 ns
   * - worst setup, func / capture / shift at ss
     - +0.0704 / +0.0678 / +0.0678 ns
   * - worst hold, func / capture / shift at ff
     - +0.1378 / +0.1406 / +0.1023 ns
   * - largest clock-pin slew at tt
     - 100.8 ps
   * - static IR drop
     - 0.034% (an estimate)
   * - placed cells, cell area
     - 47,110, 535,196 um2
