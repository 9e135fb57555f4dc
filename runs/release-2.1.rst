Release run release-2.1
=======================

``signoff run --release`` ran on the three configurations, one after the other, on the build
of run signoff-19 in its checkout of commit 5786a39, with the ``runs/signoff.csv`` that
signoff-19 had just recorded. The runs took 23, 21 and 16 minutes on eight threads.

::

    signoff/dedx_trigger.toml --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        78 of 78 items passed, 291 s
    PASS  drc          3 of 3 items passed, 1380 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dedx_trigger: 31 passed; not applicable: frozen, levels, faults

    signoff/dedx_trigger_88mhz.toml --release
    PASS  slack        78 of 78 items passed, 352 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dedx_trigger_88mhz: 31 passed; not applicable: frozen, levels, faults

    signoff/dedx_trigger_compact.toml --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        78 of 78 items passed, 267 s
    PASS  lvs          10 of 10 items passed, 648 s
    PASS  drc          3 of 3 items passed, 978 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dedx_trigger_compact: 31 passed; not applicable: frozen, levels, faults

With the release bars every check of the sign-off command passed on the three
configurations, and the figures equal those of signoff-19. The project's own checks passed in
signoff-19 on both layouts and failed on their bad inputs, and ``signoff/pending`` is empty,
so release 2.1 is signed off on all three configurations at commit 5786a39. Later commits add
records and documents only.
