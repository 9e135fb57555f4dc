Sign-off run signoff-11
=======================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit 718ef67 with an
empty build folder and the locked files beside it, on eight threads (42 minutes with the
flow). The commit adds to that of signoff-10 the disabled select arcs in the func and capture
constraints and their handling in the flow and the clock-tree check. The layout tool times
the block as before, so the netlist and the clock-tree report came out as in signoff-10.

::

    checks: 7 passed, 0 failed
    PASS clock-tree: skew and insertion within limits in every domain at every corner
    checks-bad: 7 passed, 0 failed
    model-arcs: 868 arcs compared, 1 failed
    FAIL clocks ff_n40C_1v95 period: clk_lnk model 2.900, block 2.400 ns, pessimistic by 0.500 ns (limits 0.010 optimistic, 0.050 pessimistic)
    PASS model-arcs-bad: fails as intended
    PASS pin-shapes: 238 pins and 418 shapes equal to the reference
    PASS power-gates sram_clocks
    PASS power-gates wake
    PASS power-gates mask_capture
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        78 of 78 items passed, 689 s
    PASS  clocks       21 of 21 items passed, 906 s
    PASS  exceptions   3 of 3 items passed, 907 s
    PASS  drc          3 of 3 items passed, 1674 s
    PASS  goals        13 of 13 items passed, 0 s
    figures: ... power_mw=86.972 ... setup_slack_ns=0.067772 hold_slack_ns=0.10234 ...
    SIGNOFF PASS dedx_trigger: 30 passed; not applicable: frozen, levels, faults, record

The sign-off command passed every check with the goals of release 1.3: 86.97 mW on the
workload at tt (an estimate; 88.3 allowed), setup +0.068 ns (0.05 required) and hold
+0.102 ns (0.0565 required). The exceptions check lists the four disabled arcs and notes that
paths through them are not timed. Setup at ss in func mode rose from +0.0577 to +0.0704 ns
with them, and the worst setup is now that of capture and shift mode at ss (+0.0678 ns). Every
own check passed and failed on its bad input except model-arcs, which failed on the ff model's
``clk_lnk`` minimum period only. The ss hold arcs of the hit inputs now agree with the block
within 2 ps (tightest 0.189 ns in the model, 0.190 ns in the block), and both clock trees to
0.2 ps. The miss is listed in ``signoff/pending``. ``runs/signoff.csv`` holds the run's
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10 (5ee4fee)
     - signoff-11 (718ef67)
   * - worst setup, func / capture / shift at ss
     - +0.0577 / +0.0577 / +0.0678 ns
     - +0.0704 / +0.0678 / +0.0678 ns
   * - worst hold, func / capture / shift at ff
     - +0.1377 / +0.1406 / +0.1023 ns
     - +0.1378 / +0.1406 / +0.1023 ns
   * - power on the workload at tt (an estimate)
     - 86.97 mW
     - 86.97 mW
   * - model-arcs misses
     - 204 (ss hold and late arcs, ff ``clk_lnk`` period)
     - 1 (ff ``clk_lnk`` period)

The miss was traced after the run. With the inferred gating check of controller B's
``nand3`` disabled, the layout tool's writer gives ``clk_lnk`` a minimum period of 2.400 ns
at ff, and with the enable latch's arcs disabled 2.400 ns as well, while excluding the paths
between the two clocks leaves 2.900 ns. OpenROAD's timing of the same block at ff with a
2.6 ns ``clk_lnk`` period and no derates times that check with +0.593 ns of setup and
+0.545 ns of hold:

::

    Startpoint: u_occ_lnk.u_mux.u_latch
    Endpoint: u_occ_lnk.u_mux.u_clk0_nand
              (rising clock gating-check end-point clocked by clk_lnk)
       1.300    1.300   clock clk_lnk (fall edge)
                2.103   data arrival time
       2.600    2.600   clock clk_lnk (rise edge)
       0.000    2.695   clock gating setup time
                0.593   slack (MET)

The writer's figure is therefore pessimistic, and the timing views now leave the gating check
of both controllers out (commit 27e9ed3), which changes only that line of the ff model. On this
layout the model check then compares 868 arcs with none failed. The views of the release are
written that way, and run signoff-12 repeats the whole sign-off with them.

``make power-breakdown`` on this build:

.. list-table::
   :header-rows: 1

   * - Share (mW)
     - release 1.2, tt
     - release 1.3, ss
     - release 1.3, tt
     - release 1.3, ff
   * - SRAM view, port clocks
     - 14.23
     - 14.23
     - 14.23
     - 14.23
   * - ``clk_hit`` tree
     - 11.95
     - 10.00
     - 12.25
     - 13.91
   * - clock pins of ungated flops
     - 13.72
     - 11.05
     - 13.72
     - 15.81
   * - clock gates, controllers, other trees
     -
     - 0.81
     - 1.03
     - 1.19
   * - total with 32 mW of SRAM allowance
     - 86.04
     - 79.33
     - 86.58
     - 91.92

The idle window (configuration words only) gives 75.04 mW at tt. The release 1.2 figures are
those of ``runs/signoff-8.rst``.

The equivalence checker proved the final netlist of this build equal to the RTL (``make equiv
PLACED_NETLIST=build/flow/final.v``, four threads) in 90 s, after the flow's clock gate copies
were merged into their originals.
