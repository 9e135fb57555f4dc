Compact layout compact-2
========================

Two rows were kept beside each RAM's north face, from the edge of its 10 um halo, in every
channel above a RAM (``repeater_rows`` in ``flow/settings/compact/floorplan.tcl``), so that
repair can buffer a read data pin about 12 um from it. Two trials differed only in whether
global placement may use the bands. Both ran from compact-1's netlist and settings on eight
threads, side by side on CPUs 0 to 7 and 8 to 14.

.. list-table::
   :header-rows: 1

   * - Trial
     - Bands
     - Read data pins over the limit
     - Registers in the bands
     - Flow setup, hold (ns)
     - ``clk_hit`` at ss (ns)
   * - A
     - open to global placement
     - 0
     - 106, of them 23 spares
     - +0.273, +0.136
     - 2.927 to 3.152, skew 0.225
   * - B
     - soft placement blockage
     - 0
     - 27, of them 21 spares
     - +0.079, +0.134
     - 2.746 to 2.989, skew 0.243

Both trials cleared the limit. In trial A global placement had filled the bands with pairing
and engine registers, which then take the channel's tracks for their own nets. Trial B kept
the bands for repair's buffers, the spare clusters and decap, and its controllers sat closer
to the pin (0.43 ns against 0.56 ns from the pin to controller A). Trial B was kept, and its
layout was signed off as compact-2.

Sign-off passed the electrical check and every other check but one goal::

   fail setup_slack_ns: 0.032286 (at least 0.05)
   setup/func/ss_100C_1v60 0.032286 ns (at least 0), hit0_data[9] to u_hit_input_0.word[9]$_DFF_P_/D

The flow had read +0.078 ns on that input. Sign-off takes the clock's mean arrival from one
corner at a time and read the input 0.046 ns worse. The ECO stage had left the input alone,
because it moves an input only when its setup slack is under 0.07 ns, and the compact layout's
window at the main grade is over 1.2 ns wide. The hold side of the same input had 0.5 ns to
spare. The fix gives the compact layout higher ECO targets for the hit inputs
(``compact-3.rst``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - compact-1
     - compact-2
   * - verdict
     - FAIL (electrical, record)
     - FAIL (goals, record)
   * - setup, hold
     - +0.615, +0.141 ns
     - +0.032, +0.134 ns
   * - read data pins over 27.56 fF at ss
     - 211
     - 0
   * - power on the workload at tt
     - 86.14 mW
     - 87.00 mW
   * - standard-cell area
     - 513,813 um2
     - 516,097 um2
   * - static IR drop
     - 0.033%
     - 0.032%
