Release run release-2.2
=======================

``signoff run --release`` ran on the three configurations, one after the other, on the build
of run signoff-22 in its checkout of commit fa5e06b, with the ``runs/signoff.csv`` that
signoff-22 had just recorded. The three runs took 57 minutes on eight threads.

::

    signoff/dedx_trigger.toml --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  slack        78 of 78 items passed, 308 s
    PASS  lvs          10 of 10 items passed, 647 s
    PASS  drc          3 of 3 items passed, 1194 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dedx_trigger: 31 passed; not applicable: frozen, levels, faults

    signoff/dedx_trigger_88mhz.toml --release
    PASS  slack        78 of 78 items passed, 225 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dedx_trigger_88mhz: 31 passed; not applicable: frozen, levels, faults

    signoff/dedx_trigger_compact.toml --release
    PASS  slack        78 of 78 items passed, 192 s
    PASS  lvs          10 of 10 items passed, 551 s
    PASS  drc          3 of 3 items passed, 933 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dedx_trigger_compact: 31 passed; not applicable: frozen, levels, faults

With the release bars every check of the sign-off command passed on the three
configurations, and the figures equal those of signoff-22. The project's own checks passed in
signoff-22 on both layouts and failed on their bad inputs, and ``signoff/pending`` is empty,
so release 2.2 is signed off on all three configurations at commit fa5e06b. Later commits add
records and documents only. The README's test command passed on commit 960a07e in a clean
checkout with an empty ``HOME`` (12 minutes).
