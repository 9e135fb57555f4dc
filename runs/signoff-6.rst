Sign-off run signoff-6
======================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit ebc7601 with an
empty build folder, on eight threads, from 17:55 to 18:34 (39 minutes). It rebuilt release
1.0 to GDS and views and signed it off, then built the release 1.1 ECO on that database and
signed off the ECO's configuration. Both sign-off runs wrote their figures to
``runs/signoff.csv``, keyed by configuration name; the rows of release 1.0 came out equal to
those of run signoff-5.

::

    checks: 7 passed, 0 failed
    checks-bad: 7 passed, 0 failed
    model-arcs: 868 arcs compared, 0 failed
    SIGNOFF PASS dedx_trigger: 30 passed; not applicable: frozen, levels, faults, record
    eco patch: 8 changed sinks, 4 new registers, 24 cells to add, 8 sinks rewired, 0 cells to remove
    checks: 7 passed, 0 failed
    checks-bad: 7 passed, 0 failed
    model-arcs: 868 arcs compared, 0 failed
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  frozen       7 of 7 items passed, 142 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS dedx_trigger_eco: 31 passed; not applicable: levels, faults, record

Every own check passed on each final netlist and database and failed on its bad input,
clock tree and timing models included. The ECO's figures equal those of run eco-1
(``eco-1.rst``): setup +0.015 ns and hold +0.057 ns at ss, +0.126 ns hold at ff, 33,200
synthesized cells, 235 cells added, 0 removed, 4 resized, 1 moved, 715 nets rerouted, 98.2 mW
at tt (an estimate). ``record`` had nothing to compare, because the run wrote the rows.
