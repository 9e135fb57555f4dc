Release run release-1.5
=======================

``signoff run signoff/dedx_trigger.toml --release`` ran on the build of run signoff-16 in its
checkout, moved to commit 6daf2ff, which adds only records and documents to the commit that
signoff-16 built (86b3670). It took 20 minutes on eight threads.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        17 of 17 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  slack        78 of 78 items passed, 223 s
    PASS  power        4 of 4 items passed, 362 s
    PASS  mutants      2 of 2 items passed, 656 s
    PASS  lvs          10 of 10 items passed, 704 s
    PASS  drc          3 of 3 items passed, 1185 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dedx_trigger: 31 passed; not applicable: frozen, levels, faults

With the release bars every check of the sign-off command passed, and its figures equal those
that signoff-16 recorded in ``runs/signoff.csv``. The project's own checks passed in
signoff-16, and ``signoff/pending`` is empty, so release 1.5 is signed off at commit 86b3670.
Its views, the spare cell list among them, are in ``views/``. The new own tests of release
1.5 (``make allocator-bypass``, ``make fifo-reset-sweep`` and their bad inputs) are not part
of ``make signoff`` and run in CI.
