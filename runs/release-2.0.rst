Release run release-2.0
=======================

``signoff run --release`` ran on both configurations, one after the other, on the build of
run signoff-18 in its checkout of commit bab39ec, with the ``runs/signoff.csv`` that
signoff-18 had just recorded. The two runs took 27 and 19 minutes on eight threads.

::

    signoff/dedx_trigger.toml --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  bench        17 of 17 items passed, 86 s
    PASS  slack        78 of 78 items passed, 320 s
    PASS  power        4 of 4 items passed, 526 s
    PASS  mutants      2 of 2 items passed, 715 s
    PASS  lvs          10 of 10 items passed, 752 s
    PASS  drc          3 of 3 items passed, 1240 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dedx_trigger: 31 passed; not applicable: frozen, levels, faults

    signoff/dedx_trigger_88mhz.toml --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 54 s
    PASS  slack        78 of 78 items passed, 189 s
    PASS  power        4 of 4 items passed, 355 s
    PASS  drc          3 of 3 items passed, 1238 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dedx_trigger_88mhz: 31 passed; not applicable: frozen, levels, faults

With the release bars every check of the sign-off command passed at both grades, and the
figures equal those of signoff-18. The project's own checks passed in signoff-18 on the same
layout and failed on their bad inputs, and ``signoff/pending`` is empty, so release 2.0 is
signed off at both grades at commit bab39ec. Later commits add records, documents and the
pictures only. CI (``.ci/run`` with an empty ``HOME``) passed on commit 72766a6 in 11 minutes.
