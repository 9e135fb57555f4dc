Sign-off run signoff-19
=======================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit 5786a39 (release
2.1) with an empty build folder and the locked files beside it, on eight threads (82
minutes). It synthesized the block once, laid out the main layout and the compact layout to
GDS and their views, ran the project's own checks on the RTL and on each final layout and
netlist, each also on its bad input, and then the sign-off of the three configurations. The
main layout's final DEF equals release 2.0's (signoff-18) byte for byte, and the compact
layout's equals that of layout compact-5 (``compact-3.rst``).

::

    checks: 7 passed, 0 failed                  (each layout)
    checks-bad: 7 passed, 0 failed              (each layout)
    PASS clock-tree: skew and insertion within limits in every domain at every corner
    model-arcs: 868 arcs compared, 0 failed     (each layout)
    PASS pin-shapes: 238 pins and 418 shapes equal to the reference
    PASS pin-order: 236 edge pins in the reference's order and layers (east 43, south 59, west 134)
    PASS latency-corners longest_track at 88 MHz in 0 s
    33 passed, 0 failed          (floorplan check of the main layout)
    35 passed, 0 failed          (floorplan check of the compact layout)
    SIGNOFF PASS dedx_trigger: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dedx_trigger_88mhz: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dedx_trigger_compact: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Main layout, main grade
     - Main layout, 88 MHz grade
     - Compact layout
   * - setup, worst of all modes at ss
     - +0.465 ns
     - +0.059 ns
     - +0.072 ns
   * - hold, worst of all modes
     - +0.133 ns
     - +0.133 ns
     - +0.133 ns
   * - power on the workload at tt (an estimate)
     - 87.20 mW
     - 95.88 mW
     - 86.74 mW
   * - static IR drop, worst rail (an estimate)
     - 0.034%
     - 0.037%
     - 0.032%
   * - standard-cell area
     - 525,015 um2
     - the same
     - 513,640 um2
   * - placed cells, wire length
     - 46,084, 2.750 m
     - the same
     - 45,528, 2.653 m
   * - spares; reach to a cluster, one and two registers
     - 7,086.8 um2; 118.7, 223.8, 247.8 um
     - the same
     - 6,291.0 um2; 118.5, 201.8, 248.8 um

The worst setup check of the compact layout is the reset bypass in shift and capture modes
(``rst_hit_n`` to ``u_edge_pairing_3.age_step[3]``), and that of the main layout at the 88 MHz
grade a hit input. Placed with ideal clocks, the compact layout's worst classes at ss were the
pairing decision (+1.81 ns), the engines (+1.87 ns) and the allocator (+1.94 ns), and its
tightest spot at global routing stood in the middle region at 99% of what detailed routing
can fill. The figures were written to ``runs/signoff.csv`` with ``--record``, which now holds
rows for ``dedx_trigger_compact`` too.
