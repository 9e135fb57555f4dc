Sign-off run signoff-20
=======================

``make signoff`` ran in a fresh checkout of commit 3454380 (release 2.1 with its run records)
with an empty build folder and the locked files beside it, on eight threads, on a replacement
machine of the same kind as that of run signoff-19 (86 minutes, against 82). Nothing was
carried over from the earlier machine's builds. It shows that release 2.1 rebuilds from the
committed files alone.

::

    checks: 7 passed, 0 failed                  (each layout)
    checks-bad: 7 passed, 0 failed              (each layout)
    33 passed, 0 failed                         (floorplan check of the main layout)
    35 passed, 0 failed                         (floorplan check of the compact layout)
    SIGNOFF PASS dedx_trigger: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dedx_trigger_88mhz: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dedx_trigger_compact: 31 passed; not applicable: frozen, levels, faults

The final DEFs equal those of run signoff-19 byte for byte (SHA-256 beginning 7e9dcb6d0e47 for
the main layout and e39334c509ce for the compact layout), and every figure that the sign-off
prints equals signoff-19's: setup at ss +0.465 ns (main grade), +0.059 ns (88 MHz grade) and
+0.072 ns (compact layout); hold +0.133 ns on all three; power on the workload at tt 87.20,
95.88 and 86.74 mW (estimates); standard-cell area 525,015 and 513,640 um2. Run with
``--record`` absent, the ``record`` item compared the figures with ``runs/signoff.csv`` and
passed on all three configurations.

The CI command of the README (``.ci/run`` in a fresh checkout of the same commit, empty
``HOME``) passed on this machine in 13 minutes 41 seconds, against 10 minutes 18 seconds on
the earlier machine, within the 20 minutes that CI allows.
