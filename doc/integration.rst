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

Views
=====

``make views`` writes the hand-off views of the final routed block into ``build/views`` and
checks them against the final DEF. Every file is named after the block (``dedx_trigger``),
with the corner or mode where there is one.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - layout
     - ``dedx_trigger.gds``
     - copy of the final GDS, with the kit's cell and SRAM layouts merged
   * - netlist
     - ``dedx_trigger.v``
     - copy of the final netlist
   * - abstract
     - ``dedx_trigger.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, with the met5
       obstruction removed
   * - timing model, per corner
     - ``dedx_trigger_<corner>.lib``
     - ``write_timing_model`` in a session of its own for each corner, from the func-mode
       constraints and that corner's parasitics
   * - parasitics, per corner
     - ``dedx_trigger_<corner>.spef``
     - copy of the final extraction
   * - constraints, per mode
     - ``dedx_trigger_<mode>.sdc``
     - ``write_sdc`` after reading the mode's constraints on the final database
   * - pin order
     - ``pin_order.txt``
     - copy of the floorplan's pin report (edge, layer, position and port)

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the modes are func, shift
and capture. The abstract blocks li1 to met4 over the whole die, with signal pins on met2 and
met3 at the die edge and the supplies ``VPWR`` and ``VGND`` as the met5 straps. The chip can
therefore route over the block on met5 between the straps.

Each timing model is written with one corner loaded and with propagated clocks. With several
corners loaded, a model can take the slow clock-to-output at the fast corner, which hides hold
misses at the chip. The constraints for the models leave out ``set_driving_cell``, because the
model would count the driver of the clock pins into every arc. The chip's own drivers apply
instead. Exceptions with ``-through`` or ``-to`` are left out of the models, which can make
them tighter than the block's sign-off.

The written constraints name cells without their library, so that they can be read with any
corner's libraries. Port budgets in them refer to the mean clock arrival of the routed tree
through a register clock pin (``-reference_pin``), as the block was signed off.

The check fails if a file is missing or empty, the abstract lacks a port or differs from the
die size, a pin lies off its layers, met5 is obstructed, a timing model lacks a port, an arc
from a clock pin or its corner's voltage and temperature, a faster corner's clock-to-output is
not below every slower one's at each output, a parasitics file lacks a net of two or more pins,
or a mode's constraints have no clock. ``make views-bad`` runs the check on an abstract without
``trg_valid`` and on the ss model under the ff name, and passes only if both faults are found.
