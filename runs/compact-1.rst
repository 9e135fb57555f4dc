Compact layout compact-1
========================

The first compact layout took the plan's arrangement as it stood: pairing RAMs FN in a
column 70 um inside the west core edge, bank RAMs N 30 um inside the east edge, the five pin
channels of each column sized from the nets that cross them, and no row in any channel. It
was laid out at the main grade from release 2.0's netlist (c16b8d38) on eight threads (CPUs 0
to 7) and signed off with ``signoff run signoff/dedx_trigger_compact.toml``.

Placement and global routing gave no overflow. The tightest spot was the east mouth of the
pairing column's channel 3::

   [INFO GRT-9011] Tightest area (538.2, 1421.4) (565.8, 1449.0) um: 106% of what detailed
   routing can fill; 0.0% of the die is above 100%.

The routed layout met every timing goal in the flow (setup +0.703 ns, hold +0.141 ns), but
sign-off failed the electrical check at every corner::

   fail capacitance/func/ss_100C_1v60: 211 pins over; worst u_pair_ram_1.u_sram/dout1[17]
   58.72 fF (at most 27.56), u_hit_ram_1.u_sram/dout1[28] 58.54 fF (at most 27.56)

Every pin over its limit was a RAM read data pin. The Liberty view limits ``dout1`` to
27.56 fF, about 80 um of wire at ss, and the pins lie along a 480 um north face inside a
channel without rows. Repair put a buffer on 20 of the 32 read data nets of a RAM, but the
nearest legal place for it was a channel mouth, up to 240 um away, so the pin still drove the
wire to it. The main layout never showed this, because its channels hold rows beside the RAMs.

The fix keeps two rows beside each north face, outside the halo, for those buffers
(``compact-2.rst``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - compact-1
   * - verdict
     - FAIL (electrical, record)
   * - setup, hold
     - +0.615, +0.141 ns
   * - read data pins over 27.56 fF at ss
     - 211
   * - power on the workload at tt
     - 86.14 mW
   * - standard-cell area
     - 513,813 um2
   * - static IR drop
     - 0.033%
   * - DRC
     - 0
