First placement of the full block
=================================

The synthesized netlist with two engines (run synth-e2, 32,874 cells) was floorplanned,
given scan flops, placed globally, stitched into eight chains and placed in detail with setup
repair at ss_100C_1v60, 5% OCV and the specified uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_hit setup WNS
     - clk_lnk setup WNS
     - TNS
     - Hold at ss
     - Hold at ff
   * - func
     - +0.520 ns
     - +1.094 ns
     - 0
     - +0.141 ns
     - -0.004 ns (17 endpoints)
   * - capture
     - +0.520 ns
     - +1.094 ns
     - 0
     - +0.141 ns
     - -0.004 ns (17 endpoints)
   * - shift
     - +7.840 ns
     - +10.854 ns
     - 0
     - +0.141 ns
     - -0.004 ns (23 scan_clk endpoints)

The outline came out at 1652.78 x 2477.92 um of core (46.02% starting utilization, aspect
1.499) from 359,137 um2 of cells and 1,525,700 um2 of macros. The placed block has 42,102
cells and 31,931 taps, and 8,417 scan flops in eight chains of 1,052 or 1,053. The 68
clk_lnk flops end chain 5 behind one lockup latch. Global routing estimated 15.6% of the
routing resources in use and no overflow. The tightest area, at the west side of bank 2's
write port, reached 111% of what detailed routing can fill, and 0.5% of the die is above
100%.

Three decisions came out of the runs that led here:

* Bank RAMs turned to FN put their write-port address pins on the side away from the
  crossbar. Back in orientation N, the congested area fell from 3.2% to 0.4% of the die and
  clk_hit WNS moved from +0.52 to +0.55 ns.
* A placement density of 0.5 or 0.4 did not remove the hot spot and cost up to 3.7 ns on the
  pairing paths, which were spread along the channels. The density stays at 0.6 with a
  routability target of 0.9.
* Without setup repair at placement clk_hit was -1.29 ns, on the engine's product and the
  allocator's count update. Repair runs without logic restructuring, so the equivalence proof
  of the placed netlist stays short (35 s).

Hold at ff and the hit inputs' delay windows are judged with ideal clocks here, so they show
little: the longest hit input path was 0.78 ns against 3.19 ns allowed, and every hit input
had about 1 ns of hold slack at ss and ff. Both come back after the clock tree. The worst
recovery path runs from the hit reset synchronizer through a buffer chain to the pairing
units' sweep flops, which the reset tree of the clock-tree stage must shorten.
