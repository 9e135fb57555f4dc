Release 1.0
===========

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh checkout of commit 4ab72b1 with an
empty build folder, on eight threads, in 19 minutes and 38 seconds. It rebuilt the synthesis,
the layout through the ECO and the GDS and the hand-off views, ran the project's own checks
and their bad inputs, and then the sign-off with its release bars, under which nothing may
stand open:

::

    checks: 7 passed, 0 failed
    PASS clock-tree: skew and insertion within limits in both domains at every corner
    checks-bad: 7 passed, 0 failed
    PASS clock-tree-bad: fails as intended
    model-arcs: 868 arcs compared, 0 failed
    PASS model-arcs-bad: fails as intended
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        66 of 66 items passed, 272 s
    PASS  lvs          10 of 10 items passed, 410 s
    PASS  drc          3 of 3 items passed, 836 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dedx_trigger: 31 passed; not applicable: frozen, levels, faults

The report gives ``release: true`` and the verdict ``PASS``. The record check found every
figure of ``runs/signoff.csv`` (run signoff-5) again: setup +0.027 ns and hold +0.061 ns at
ss, 33,285 synthesized cells, 98.1 mW at tt (an estimate). The committed views equal those
that the run built. ``frozen`` (no ECO configuration), ``levels`` (one flat level) and
``faults`` (no project faults listed) had nothing to judge.

The same commit's test command (``.ci/run``) passed in a clean checkout with an empty HOME
in 3 minutes, the placed netlist proved equal to the RTL.
