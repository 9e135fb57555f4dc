Engine count at the first synthesis
===================================

The first synthesis ran at the real clocks (``constraints/func.sdc``, ss_100C_1v60) for each
permitted engine count, and each netlist was carried through the floorplan, scan insertion and
detailed placement with the same scripts. Placed cells are standard cells without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - ``ENGINES``
     - Synthesized cells
     - Registers
     - Cell area (um2)
     - Placed cells
     - Against 39,000
   * - synth-e1, place-e1
     - 1
     - 29,676
     - 7,877
     - 326,758
     - 38,167
     - -833
   * - synth-e2, place-e2
     - 2
     - 32,874
     - 8,433
     - 359,137
     - 42,102
     - +3,102
   * - synth-e3, place-e3
     - 3
     - 35,571
     - 8,989
     - 390,944
     - 45,449
     - +6,449

Each engine adds about 3,100 synthesized cells (half the plan's estimate of 6,000) and 556
flops. Placement adds about 28% to the synthesized count: the buffer tree of ``scan_en``, the
buffers of 121 high-fanout nets that synthesis leaves to layout, and setup repair.

One engine comes nearest to 39,000 placed cells, but it cannot meet the specification's
limit of 4.0 cycles per 8-hit track (``engine_cycles_per_track``), because an engine takes 8
cycles per track. ``ENGINES`` is therefore 2, the smallest count that meets every target, and
the placed design is 8% above the statement's estimate of about 39,000 cells. The sizing
check's ceiling is 78,000 cells.

Worst clk_hit slack of synthesis (ideal clocks, wires by fan-out, before repair) was -2.2 ns
for every count, on the engine's sum-times-reciprocal product and top-five compare, the 12 x 10
product of conversion, the allocator's count update and the pairing decision. Placement with
repair closed all of them (see ``place-e2``).
