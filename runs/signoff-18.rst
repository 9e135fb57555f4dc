Sign-off run signoff-18
=======================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit bab39ec (release 2.0)
with an empty build folder and the locked files beside it, on eight threads (about 60
minutes). It synthesized the block at the 88 MHz grade's constraints, laid it out to GDS and
the views, ran the project's own checks on the final layout and netlist, each also on its bad
input, and then the sign-off of both configurations on the one layout. Its final DEF equals
that of layout g11 (``grade-3.rst``) byte for byte.

::

    checks: 7 passed, 0 failed
    checks-bad: 7 passed, 0 failed
    PASS clock-tree: skew and insertion within limits in every domain at every corner
    model-arcs: 868 arcs compared, 0 failed
    PASS pin-shapes: 238 pins and 418 shapes equal to the reference
    PASS scan-capture: 300 rounds of load, capture and end of test, 2400 loads
    PASS fifo-reset-sweep at 88 MHz in 32 s
    31 passed, 0 failed          (floorplan check of the final layout)
    SIGNOFF PASS dedx_trigger: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dedx_trigger_88mhz: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Main grade
     - 88 MHz grade
   * - setup at ss, func and capture; shift
     - +0.465; +0.588 ns
     - +0.059; +0.588 ns
   * - hold at ss; ff, every mode
     - +0.220; +0.133 ns
     - +0.220; +0.133 ns
   * - power on the workload at tt (an estimate)
     - 87.20 mW (goal 88.3)
     - 95.88 mW (goal 97.1)
   * - static IR drop, worst rail (an estimate)
     - 0.034% (0.609 mV)
     - 0.037% (0.669 mV)
   * - bench latency; cycles
     - 532.1 ns; 39.38
     - 484.7 ns; 39.38
   * - standard-cell area
     - 525,015 um2 (goal 529,610)
     - the same
   * - ``clk_hit`` insertion at ss, skew (clock-tree check)
     - 2.807 to 3.044 ns, 0.237 ns
     - the same

The worst setup path at the 88 MHz grade is a hit input, as in every layout of the grade. The
figures were written to ``runs/signoff.csv`` with ``--record``, and the rows of the retired
configuration of release 1.6 were taken out. Release 1.6's figures are those of signoff-17.
