Sign-off run signoff-22
=======================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit fa5e06b (release
2.2) with an empty build folder and the locked files beside it, on eight threads (85
minutes). It synthesized the block with the ordered decoder queue, laid out the main layout
and the compact layout to GDS and their views, with the new antenna stage, ran the project's
own checks on the RTL and on each final layout and netlist, each also on its bad input, and
then the sign-off of the three configurations. Both final DEFs equal those of the working
build from which the views were committed (SHA-256 beginning e45b40357110 for the main
layout and f5a3890555f7 for the compact layout).

::

    PASS side-order: 6 cases
    PASS side-order-bad: fails as intended             (twice)
    checks: 7 passed, 0 failed                         (each layout)
    checks-bad: 7 passed, 0 failed                     (each layout)
    PASS clock-tree: skew and insertion within limits in every domain at every corner
    model-arcs: 868 arcs compared, 0 failed            (each layout)
    PASS pin-shapes: 238 pins and 418 shapes equal to the reference
    PASS pin-order: 236 edge pins in the reference's order and layers (east 43, south 59, west 134)
    33 passed, 0 failed                                (floorplan check of the main layout)
    35 passed, 0 failed                                (floorplan check of the compact layout)
    antenna: 1 nets over the sign-off antenna ratios in eco      (main layout)
    antenna: 0 nets over the sign-off antenna ratios in eco      (compact layout)
    PASS  antenna      1 of 1 items passed, 154 s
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
     - +0.069 ns
     - +0.069 ns
     - +0.555 ns
   * - setup in func mode at ss
     - +0.573 ns
     - +0.167 ns
     - +0.555 ns
   * - hold, worst of all modes
     - +0.126 ns
     - +0.126 ns
     - +0.131 ns
   * - power on the workload at tt (an estimate)
     - 86.17 mW
     - 94.74 mW
     - 85.67 mW
   * - static IR drop, worst rail (an estimate)
     - 0.034%
     - 0.037%
     - 0.032%
   * - standard-cell area
     - 523,839 um2
     - the same
     - 516,729 um2
   * - synthesized cells; placed cells, wire length
     - 33,754; 46,251, 2.746 m
     - the same
     - 33,754; 46,060, 2.618 m
   * - spares; reach to a cluster, one and two registers
     - 7,225.7 um2; 109.7, 237.1, 254.1 um
     - the same
     - 6,302.3 um2; 118.8, 236.8, 286.8 um

The worst setup check of the main layout at both grades is the reset bypass in shift and
capture modes (``rst_hit_n`` to ``u_edge_pairing_3.orphan``, a recovery check), whose path
from the pin does not depend on the grade; in func mode the worst are the hit inputs. The
compact layout's worst is a hit input (``hit3_data[24]``). The worst hold check is a removal
check of the hit reset's synchronized copy at ff (+0.126 ns). Against release 2.1 the main
grade's worst setup fell from +0.465 to +0.069 ns and the compact layout's rose from +0.072
to +0.555 ns, both moves of the reset bypass between layouts of a changed netlist; the goal
of +0.05 ns holds in all three configurations.

The mutant draws left survivors 8, 13 and 27 on the main grade's and the compact
configuration, and 8 and 13 on the 88 MHz grade's, each of which an own check in CI kills
(``runs/mutant-9.rst``, ``runs/side-order.rst``). The figures were written to
``runs/signoff.csv`` with ``--record``.
