Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh checkout of commit 789246e with an empty build folder. It
synthesized the RTL, rebuilt the layout through the ECO and the GDS, extracted the final
parasitics, ran the project's own checks on the final netlist and database and their bad
inputs, and then the whole sign-off, in 18 minutes and 44 seconds on eight cores.

The synthesized and final netlists were identical to those of run signoff-3, and every figure
of ``runs/signoff.csv`` was met again:

::

    checks: 7 passed, 0 failed
    PASS clock-tree: skew and insertion within limits in both domains at every corner
    checks-bad: 7 passed, 0 failed
    PASS clock-tree-bad: fails as intended
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dedx_trigger: 30 passed; not applicable: frozen, rebuilt, levels, faults

An earlier clean run at commit 236c507 also ended in SIGNOFF PASS, but its clock tree check
found no final-stage parasitics, which only the final reports extracted, and its failure
stopped the remaining own checks. ``make signoff`` now builds the final reports first and runs
every own check even when one fails.
