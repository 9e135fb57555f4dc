Sign-off run signoff-13
=======================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit bf6c50d with an
empty build folder and the locked files beside it, on eight threads (66 minutes with the
flow). The commit holds the release 1.4 RTL (the allocator's look-ahead read and parallel
index chain, the FIFO's pointer copies held after their chains), the synthesis aim of 93.2%,
the two-pass ECO, the views of the same layout and the goals of release 1.4. The layout came
out as that of run area-try4 (``area-2.rst``), 509,105.77 um2 of standard cells.

::

    checks: 7 passed, 0 failed
    PASS clock-tree: skew and insertion within limits in every domain at every corner
    checks-bad: 7 passed, 0 failed
    model-arcs: 868 arcs compared, 0 failed
    PASS pin-shapes: 238 pins and 418 shapes equal to the reference
    PASS power-gates-bad: fails as intended
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        78 of 78 items passed, 615 s
    PASS  drc          3 of 3 items passed, 1572 s
    FAIL  goals        12 of 14 items passed, 0 s
            fail power_mw: 87.152 (at most 87)
            fail cell_area_um2: 5.0911e+05 (at most 5e+05) [open: 509,106 um2 against the goal ...]
    figures: ... cell_area_um2=5.0911e+05 ... power_mw=87.152 ... setup_slack_ns=0.3738 hold_slack_ns=0.13686
    SIGNOFF FAIL dedx_trigger (not signed off): 29 passed; failed: goals; not applicable: frozen, levels, faults, record

Every check of the sign-off command passed but the goals, and every own check passed and
failed on its bad input. Two goals of release 1.4 were missed. The area goal, 509,106 against
500,000 um2, was already pending (``area-2.rst``). Power on the workload at tt, an estimate
since the SRAMs have a typical view only, came out at 87.152 mW against the goal of 87.0 mW
and release 1.3's 86.97 mW, a miss that was not pending, so the verdict is FAIL. The power
miss is now listed in ``signoff/pending`` with its cause from the power breakdown of this
layout (below). ``runs/signoff.csv`` was renewed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12 (release 1.3)
     - signoff-13
   * - standard-cell area, placed cells
     - 535,196 um2, 47,110
     - 509,106 um2, 45,353
   * - cells after synthesis
     - 33,074
     - 33,402 (size check), 33,410 (synthesis report)
   * - power on the workload at tt (an estimate)
     - 86.97 mW
     - 87.15 mW
   * - worst setup at ss, func and capture
     - +0.068 ns
     - +0.374 ns (``hit3_valid``)
   * - worst hold at ff, func / shift
     - +0.138 / +0.102 ns
     - +0.142 / +0.137 ns
   * - ``clk_hit`` insertion at ss, skew
     - 2.881 to 3.161 ns, 0.280 ns
     - 2.764 to 3.006 ns, 0.242 ns
   * - ``clk_lnk`` insertion at ss
     - 1.468 to 1.481 ns
     - 1.438 to 1.445 ns
   * - ``scan_clk`` in shift at ss, skew
     - 4.190 to 4.554 ns, 0.364 ns
     - 3.612 to 3.961 ns, 0.349 ns
   * - largest clock-pin slew at tt
     - 100.8 ps
     - 115.2 ps
   * - static IR drop, VGND / VPWR
     - 0.034%
     - 0.034% / 0.032% (an estimate)
   * - scan chains
     - 1,078 to 1,079 flops
     - 1,086 to 1,087 flops
   * - starting utilization
     - 46.21%
     - 46.27%
   * - bench figures
     - 8.00, 4.00, 532.1 ns, 39.38 cycles
     - unchanged

The clock-tree figures are those of the project's check (``make clock-tree``) on the final
netlist. The pins and their shapes equal those of release 1.1, and the outline is the frozen
one.

Run signoff-14
--------------

With the power miss added to the pending list (commit 22996d3), ``signoff run
signoff/dedx_trigger.toml -j 7`` ran again on the same build in the updated checkout. The
figures, and ``runs/signoff.csv`` (``record``), came out unchanged::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN dedx_trigger (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

The final netlist of this build was proved equal to the RTL once the flow's clock gate copies
were merged (``make equiv PLACED_NETLIST=build/flow/final.v``, 82 s on three threads)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

``make power-breakdown`` on the build gave 79.22, 86.49 and 91.86 mW at ss, tt and ff and
75.38 mW in the idle window at tt, all estimates. At tt the ``clk_hit`` tree takes 12.64 mW
(release 1.3: 12.25) and the clock pins of the 3,871 ungated ``clk_hit`` flops 13.95 mW
(13.72), while setup repair cells draw 4.88 mW.
