Sign-off run signoff-17
=======================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit 55322a6 with an
empty build folder and the locked files beside it, on eight threads (about 75 minutes). It
rebuilt release 1.5, ran its own checks and its sign-off, then built the change of release
1.6 on the release 1.5 database and ran the ECO's own checks, its bench on the release 1.5
RTL and its sign-off (``signoff/dedx_trigger_eco.toml``). The release 1.5 final DEF equals
that of signoff-16 and the ECO's final DEF that of run eco-2d, byte for byte.

Release 1.5
-----------

::

    checks: 7 passed, 0 failed
    checks-bad: 7 passed, 0 failed
    model-arcs: 868 arcs compared, 0 failed
    PASS pin-shapes: 238 pins and 418 shapes equal to the reference
    PASS  bench        17 of 17 items passed, 75 s
    PASS  drc          3 of 3 items passed, 1516 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS dedx_trigger: 30 passed; not applicable: frozen, levels, faults, record

The bench now applies resets of 124.7 ns, and the figures are those of signoff-16.

Release 1.6
-----------

::

    eco patch: 3 changed sinks, 1 new registers, 4 cells to add, 3 sinks rewired, 0 cells to remove, ...
    spare map: 4 patch cells on 20 spares, 58 pins moved
    checks: 7 passed, 0 failed
    spare registers in use, clocked through a controller: 1
      spare_c057_flop behind u_occ_hit
    PASS capture-trace: 8943 clock pins, each through u_occ_hit or u_occ_lnk in capture mode
    checks-bad: 7 passed, 0 failed
    model-arcs: 868 arcs compared, 0 failed
    PASS used spares: 20 cells, 118.9 um2, counted as logic
    PASS spare reach: farthest cell rebuffer3048 at 119.1 um from a cluster (at most 125), rebuffer1999 at 241.6 um from a spare register (at most 300)
    eco-bench-release: the veto_off cases fail on the release 1.5 RTL as intended, the other runs pass
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  frozen       9 of 9 items passed, 278 s
    PASS  electrical   28 of 28 items passed, 271 s
    PASS  drc          3 of 3 items passed, 1324 s
    PASS  goals        19 of 19 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dedx_trigger_eco: 31 passed; not applicable: levels, faults, record

Every check of the sign-off command passed on both configurations, every own check passed
and failed on its bad input, and ``signoff/pending`` was empty. ``runs/signoff.csv`` was
renewed from this run, with rows for both. The ECO's mutant draw left survivors 9 and 27,
both in the slot allocator and killed by ``make allocator-bypass`` (``eco-2.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-16 (release 1.5)
     - signoff-17, ECO (release 1.6)
   * - cells added, removed, resized, moved; nets rerouted
     - start of the ECO
     - 0, 0, 0, 0; 37 (limit 37)
   * - standard-cell area, placed cells
     - 514,032 um2, 45,818
     - 514,032 um2, 45,818
   * - power on the workload at tt (an estimate)
     - 86.12 mW (signoff-17: 86.03 mW, with the bench's 124.7 ns resets)
     - 86.04 mW
   * - worst setup at ss, func and capture; shift
     - +0.326 ns; +0.417 ns
     - +0.326 ns; +0.417 ns
   * - worst hold at ff
     - +0.135 ns
     - +0.135 ns
   * - ``clk_hit`` insertion at ss, skew
     - 2.546 to 3.095 ns, 0.549 ns
     - 2.546 to 3.096 ns, 0.549 ns
   * - line and branch coverage
     - 99.86% and 99.66% (signoff-17)
     - 99.86% and 99.66%
   * - bench figures
     - 532.1 ns, 39.38, 8.00, 4.00
     - 532.1 ns, 39.38, 8.00, 4.00

Not run here: the stuck-at coverage of the new register's clock and data pins, and a
pattern simulation of the ECO netlist beyond the project's scan shift and controller runs.
