Release run release-1.3
=======================

``signoff run signoff/dedx_trigger.toml --release`` ran on the build of run signoff-12 in its
checkout, moved to commit c5ed0a6, which adds only documents to the commit that signoff-12
built (bf323f2). It took 26 minutes on eight threads.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 133 s
    PASS  mutants      2 of 2 items passed, 464 s
    PASS  slack        78 of 78 items passed, 509 s
    PASS  clocks       21 of 21 items passed, 790 s
    PASS  drc          3 of 3 items passed, 1526 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dedx_trigger: 31 passed; not applicable: frozen, levels, faults

With the release bars every check of the sign-off command passed, and its figures equal those
that signoff-11 recorded and signoff-12 repeated. The project's own checks passed in
signoff-12, and ``signoff/pending`` is empty, so release 1.3 is signed off at commit c5ed0a6.
Its views are in ``views/``. A release run on the build of signoff-11 at commit c70b849 was
stopped after 14 minutes, once the timing model's remaining miss had been traced, and its
result is not used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-8)
     - Release 1.3 (signoff-12, release-1.3)
   * - ``clk_hit`` insertion at ss, skew
     - 3.350 to 3.605 ns, 0.255 ns
     - 2.881 to 3.161 ns, 0.280 ns
   * - power on the workload at tt (an estimate)
     - 86.47 mW
     - 86.97 mW
   * - worst setup, hold
     - +0.127, +0.074 ns
     - +0.068, +0.102 ns
   * - placed cells
     - 45,376
     - 47,110
