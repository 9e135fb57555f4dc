Release 1.1
===========

``make eco-signoff ECO_SIGNOFF_ARGS=--release`` ran in a fresh checkout of commit 6918bed
with an empty build folder, on eight threads, from 19:42 to 20:04 (22 minutes). It rebuilt
the release 1.0 layout, the ECO on its database, the GDS and the views of 1.1, ran the
project's own checks on the ECO's final netlist and database with their bad inputs, and then
the sign-off of ``signoff/dedx_trigger_eco.toml`` with the release bars:

::

    checks: 7 passed, 0 failed
    PASS clock-tree: skew and insertion within limits in both domains at every corner
    checks-bad: 7 passed, 0 failed
    PASS clock-tree-bad: fails as intended
    model-arcs: 868 arcs compared, 0 failed
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 36 s
    PASS  frozen       7 of 7 items passed, 146 s
    PASS  slack        66 of 66 items passed, 343 s
    PASS  rtl          7 of 7 items passed, 360 s
            note: not a full proof: 212 of 26433 compare points rest on 20000 random cycles
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dedx_trigger_eco: 32 passed; not applicable: levels, faults

The report gives ``release: true``. The record check found the figures of run signoff-6 in
``runs/signoff.csv`` again: setup +0.015 ns and hold +0.057 ns at ss, 33,200 synthesized
cells, 98.2 mW at tt (an estimate). The committed views in ``views/1.1`` equal those that the
run built. The 212 compare points that rest on random cycles are multiplier product
registers, as in release 1.0.

The same release run had passed before on commit 5960e93 (18:40 to 19:04, the same figures).
Two bench cases were then added (noise with wire 255 on a masked stream 0, and the clean
restart of a masked stream), which change no cell of the layout, and the run was repeated on
6918bed with line and branch coverage unchanged at 99.8% and 99.6%.

Release 1.0 itself was signed off again from a clean checkout in run signoff-6, with its
figures unchanged. The test command (``.ci/run``) passed on commits 5960e93 and 6918bed in
clean checkouts with an empty HOME in about 5 minutes, with the bench of 1.1, its mutants
and the new cases failing on the 1.0 RTL among its steps.
