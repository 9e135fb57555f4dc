Release run release-1.6
=======================

``signoff run signoff/dedx_trigger_eco.toml --release`` ran on the build of run signoff-17 in
its checkout, moved to commit b80f779, which adds only records to the commit that signoff-17
built (55322a6). It took 22 minutes on eight threads.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        17 of 17 items passed, 76 s
    PASS  frozen       9 of 9 items passed, 276 s
    PASS  electrical   28 of 28 items passed, 342 s
    PASS  slack        78 of 78 items passed, 360 s
    PASS  power        4 of 4 items passed, 499 s
    PASS  mutants      2 of 2 items passed, 724 s
    PASS  lvs          10 of 10 items passed, 824 s
    PASS  drc          3 of 3 items passed, 1334 s
    PASS  goals        19 of 19 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dedx_trigger_eco: 32 passed; not applicable: levels, faults

With the release bars every check of the sign-off command passed on the ECO's configuration,
and its figures equal those that signoff-17 recorded in ``runs/signoff.csv``. Release 1.5's
configuration passed in signoff-17 on the same build, the project's own checks passed there
on both layouts and failed on their bad inputs, and ``signoff/pending`` is empty, so release
1.6 is signed off at commit 55322a6. Its views, the spare list without the used spares among
them, are in ``views/1.6``. The new own test of release 1.6 (``make scan-capture`` and its bad
input) is not part of ``make signoff`` and runs in CI.
