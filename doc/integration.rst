=========================================
dE/dx trigger block: integration notes
=========================================

``dedx_trigger`` is delivered as a hard block with one power domain (``VPWR``, ``VGND``,
pins on met5). It uses met1 to met4 for signals, so the chip may route over it on met5 only.
Its ports and registers are specified in ``interface.rst``.

Clocks and budgets
==================

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget outside the block
   * - hit streams 0 to 3
     - west
     - ``clk_hit``
     - input delay at most 8.1 ns from the mean clock arrival, at least 1.0 ns from the
       ``clk_hit`` pin
   * - track records
     - south
     - ``clk_hit``
     - input delay at most 5.0 ns, at least 0 ns
   * - trigger words
     - east
     - ``clk_lnk``
     - output delay at most 6.9 ns, at least 0 ns
   * - scan and test control
     - south
     - ``scan_clk``
     - 16 ns in shift mode

Every input is assumed to be driven by ``sky130_fd_sc_hd__buf_4`` and every output to carry
20 fF. The hit streams come from the deserializers across the die without retiming, so the
minimum delay of 1.0 ns is counted from the ``clk_hit`` pin, while the block's input
registers are clocked a full insertion delay later. The block therefore holds its own hold
delay on each hit input.

Resets
======

Both resets are active low, may be asserted at any time and must be held for at least
78.0 ns. They need no synchronization outside the block. A reset of either domain empties the
trigger FIFO, and the words in it are lost. After ``rst_hit_n`` the block sweeps its pairing
memories for 256 cycles and ignores every input word until the sweep has ended (see the
interface's reset timing).

Source contract
===============

The hit and track sources must keep these rules, on which the trigger words depend:

* A track has at most one hit on each wire.
* No edge of a track arrives more than 16 ``clk_hit`` cycles after the track's record.
* A tag is not used by a new track's first edge within 384 ``clk_hit`` cycles of the
  previous record with that tag.
* Records arrive at most one a cycle and on average at no more than ``ENGINES`` / 8 a cycle.
* Configuration reads are at least two cycles apart.

Test protocol
=============

The test controller changes ``test_mode`` and ``scan_en`` only while ``scan_clk`` is low,
and allows at least four cycles of the slower PLL clock (63 ns) after each change.

1. Shift is entered from func mode by raising ``test_mode`` with ``scan_en`` low, then
   raising ``scan_en``.
2. A capture is started from shift by lowering ``scan_en``. Each clock controller then
   passes exactly two pulses of its PLL clock. ``scan_en`` is raised again to shift out.
3. Shift is left by lowering ``test_mode`` first and then ``scan_en``. Lowering ``scan_en``
   first would start a capture.

In shift and capture modes the reset pins act on the flops directly, without their
synchronizers. A reset that must also empty the trigger FIFO in these modes is held over at
least eight ``scan_clk`` edges. The clock controllers themselves are reset only in func mode.
