Sign-off run signoff-16
=======================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit 86b3670 with an
empty build folder and the locked files beside it, on eight threads (about 30 minutes with
the flow). The commit holds the release 1.5 design of signoff-15 with the reset probe fix and
the own benches at the corrected reset length of 124.7 ns. The layout came out equal to runs
flow4 and signoff-15: the final DEF is the same file byte for byte.

::

    checks: 7 passed, 0 failed
    PASS reset-xcheck: 2795 control registers, trg_valid and trg_data known after a 124.7 ns reset
    PASS clock-tree: skew and insertion within limits in every domain at every corner
    checks-bad: 7 passed, 0 failed
    model-arcs: 868 arcs compared, 0 failed
    PASS pin-shapes: 238 pins and 418 shapes equal to the reference
    PASS power-gates-bad: fails as intended
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 562 s
            note: survivor 9 (all): rtl/dedx_pkg.sv:33: bit 0 of 'tag[1:0] ^ tag[3:2]' stuck at 1 ...
    PASS  drc          3 of 3 items passed, 1146 s
    PASS  goals        14 of 14 items passed, 0 s
    figures: ... cell_area_um2=5.1403e+05 ... power_mw=86.122 ... setup_slack_ns=0.32626 hold_slack_ns=0.13535
    SIGNOFF PASS dedx_trigger: 30 passed; not applicable: frozen, levels, faults, record

Every check of the sign-off command passed with the goals of release 1.5, every own check
passed and failed on its bad input, and ``signoff/pending`` was empty, so ``make signoff``
ended with exit 0. ``runs/signoff.csv`` was renewed from this run. The mutant check's one
survivor has a test that kills it outside the sign-off's draw (``mutant-9.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-13 (release 1.4)
     - signoff-16 (release 1.5)
   * - standard-cell area (goal), placed cells
     - 509,106 um2 (500,000, missed), 45,353
     - 514,032 um2 (514,184.6), 45,818
   * - spare cells, decap cells
     - none, none
     - 881 cells of 5,078.6 um2; 154,225 cells of 1,825,089 um2
   * - cells after synthesis
     - 33,402 (size check)
     - 33,800 (size check)
   * - power on the workload at tt (an estimate, goal 87.0 mW)
     - 87.15 mW
     - 86.12 mW
   * - worst setup at ss, func and capture; shift
     - +0.374 ns; +2.992 ns
     - +0.326 ns; +0.417 ns (the hit reset's bounded path through the reset bypass)
   * - worst hold at ff, func / shift
     - +0.142 / +0.137 ns
     - +0.135 / +0.135 ns
   * - ``clk_hit`` insertion at ss, skew
     - 2.764 to 3.006 ns, 0.242 ns
     - 2.546 to 3.095 ns, 0.549 ns
   * - static IR drop
     - 0.034%
     - 0.034% (0.609 mV)
   * - chains
     - 1,086 to 1,087 flops
     - 1,086 to 1,087 flops
   * - bench figures (latency ns, latency cycles, cycles per track)
     - 532.1, 39.38, 8.00 and 4.00
     - 532.1, 39.38, 8.00 and 4.00

The final netlist of this layout was proved equal to the RTL on the build of run flow4,
whose final DEF this run rebuilt (``make equiv PLACED_NETLIST=build/flow/final.v``, 76 s on
three threads), with the spare cells among the instances that the proof drops::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

Not run in this run: the new own tests of release 1.5 (``make allocator-bypass``, ``make
fifo-reset-sweep`` and their bad inputs), which run in CI and passed on commit 7b816c4, and
``make power-breakdown``, which ran on run flow4 (``spares-1.rst``).
