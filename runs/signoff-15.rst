Sign-off run signoff-15
=======================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit a584d12 with an
empty build folder and the locked files beside it, on eight threads. The commit holds the
release 1.5 candidate: the gated look-ahead registers of the slot allocator, the spare
clusters, decap in the final layout, the views of run flow4 and the area goal of 514,184.6
um2. The layout came out equal to run flow4 (``spares-1.rst``): the final DEF is the same
file byte for byte.

::

    FAIL reset-xcheck: exit 1 after 1 s, log build/checks/reset_xcheck/reset_xcheck.log
    FAIL checks: reset-xcheck
    PASS clock-tree: skew and insertion within limits in every domain at every corner
    model-arcs: 868 arcs compared, 0 failed
    PASS pin-shapes: 238 pins and 418 shapes equal to the reference
    PASS  drc          3 of 3 items passed, 1229 s
    PASS  goals        14 of 14 items passed, 0 s
    figures: ... cell_area_um2=5.1403e+05 ... power_mw=86.122 ... setup_slack_ns=0.32626 hold_slack_ns=0.13535
    SIGNOFF PASS dedx_trigger: 30 passed; not applicable: frozen, levels, faults, record

The sign-off command passed every check with the goals of release 1.5, but one own check
failed, so ``make signoff`` failed. The four-state reset check did not compile: the probe
generator takes the register's connected output, and a spare register has none, so it
named ``Q_N``, which ``dfrtp_1`` lacks::

    reset_probes.svh:50: error: Q_N is not declared in the scope that the path reaches
    probe("spare_c102_flop", dut.spare_c102_flop.Q_N);

``scripts/netlist_probes.py`` now takes ``Q`` where the cell has it (commit d67d0fa), and the
check then passed on the same netlist with 2,795 control registers. In the same step every
own bench was given the corrected reset length of 124.7 ns (``doc/design_review.rst``, row
73), and every own check and its bad input passed on the layout of run flow4. The release
run is signoff-16 (``signoff-16.rst``).
