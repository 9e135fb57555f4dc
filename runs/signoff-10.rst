Sign-off run signoff-10
=======================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit 5ee4fee, the
release 1.3 layout (s3 of ``runs/clock-2.rst``) with its views, on eight threads (45 minutes
with the flow). No locked files lay beside that checkout, so the lock check had nothing to
compare. The layout came out as s3, cell for cell, with the same clock-tree report.

::

    checks: 7 passed, 0 failed
    PASS clock-tree: skew and insertion within limits in every domain at every corner
    checks-bad: 7 passed, 0 failed
    FAIL model-arcs: exit 1 after 0 s, log build/checks/model_arcs/func/model_arcs.log
    FAIL model-arcs-bad: the check failed for another reason
    PASS pin-shapes: 238 pins and 418 shapes equal to the reference
    PASS  clocks       21 of 21 items passed, 819 s
    PASS  drc          3 of 3 items passed, 1615 s
    PASS  goals        13 of 13 items passed, 0 s
    figures: ... power_mw=86.972 ... setup_slack_ns=0.057677 hold_slack_ns=0.10234 ...
    SIGNOFF PASS dedx_trigger: 29 passed; not applicable: lock, frozen, levels, faults, record

The sign-off command passed every check with the goals of release 1.3: 86.97 mW on the
workload at tt (an estimate; 88.3 allowed), setup +0.0577 ns (0.05 required) and hold
+0.102 ns (0.0565 required). The clock-tree check passed: ``clk_hit`` 2.881 to 3.161 ns at
ss with 0.280 ns of skew, ``clk_lnk`` 1.468 to 1.481 ns, ``scan_clk`` in shift 0.364 ns of
skew. The model-arcs check failed, and its bad-input test could not tell its planted fault
from that failure.

Timing models against the block
-------------------------------

The check found 204 misses at ss and one at ff::

    FAIL hit streams ss_100C_1v60 hold: hit0_data[0] model 0.083, block 0.110 ns, optimistic by 0.026 ns
    FAIL clocks ss_100C_1v60 insertion_max: clk_hit model 2.859, block 2.883 ns
    FAIL clocks ff_n40C_1v95 period: clk_lnk model 2.900, block 2.400 ns, pessimistic by 0.500 ns

132 hit and 40 track hold arcs were 0.024 to 0.026 ns optimistic and 29 trigger output arcs
0.010 to 0.011 ns, all from the late ``clk_hit`` and ``clk_lnk`` trees, which were 0.024 and
0.010 ns shorter in the model. The early trees agreed to 0.3 ps.

The block's figures come from OpenROAD's timer and the model from the layout tool's, and the
layout tool's own timing of the same block gave the model's 2.8586 ns. The clock paths of the
two timers part at controller A's select. In func mode the select is held low, so the
``nand3``'s third input and the output ``nand2``'s scan clock input never switch. OpenROAD's
timer still takes the slow slew of those held inputs (0.45 ns at the ``nand3``, 0.50 ns at
the ``nand2``) into the clock edge's slew at the cells' outputs:

.. list-table::
   :header-rows: 1

   * - Pin, late rising edge at ss
     - OpenROAD slew (ns)
     - Layout tool slew (ns)
   * - ``u_occ_hit.u_mux.u_clk0_nand/Y`` (falling)
     - 0.138
     - 0.131
   * - ``u_occ_hit.u_mux.u_cell/Y``
     - 0.272
     - 0.229
   * - first tree inverter output, arrival
     - 0.978
     - 0.956

With those two arcs disabled, OpenROAD gave 2.8586 ns for ``clk_hit`` and 1.1121 ns for
``clk_lnk``, the model's figures to 0.2 ps. The constraints of func and capture modes now
disable them, with the reason beside them (commit 9e283df), and the flow and the clock-tree
check enable them again where they trace ``scan_clk`` on top of the func constraints (commit
11b6cfd). The layout tool times the block as before, so the layout did not change.

The ff model's minimum period of ``clk_lnk`` is the miss that is left: 2.900 ns against the
block's 2.40 ns (the layout tool's timing of the block gives 2.43 ns). At ff with a 2.6 ns
``clk_lnk`` period, with the port budgets left out and no derates, the layout tool's worst
internal ``clk_lnk`` path keeps +0.77 ns, so the figure was not traced to a path. It is
pessimistic, and the clock runs at 15.593 ns. Release 1.2's model gave 2.635 ns there.

What is not covered
-------------------

``make power-breakdown`` was not run on this build. The equivalence proof of this final
netlist was run in the session that built s3 (45 s, equivalent), not here.
