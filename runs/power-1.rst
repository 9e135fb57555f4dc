Power breakdown power-1
=======================

``make power-breakdown`` split the power of the run fold layout (``fold.rst``) by share. It
takes the activity that the sign-off's power check annotated for the workload run
(``+test=workload``, whole run, the sign-off's own window) and computes each cell's power with
OpenROAD at ss, tt and ff on the extracted parasitics of that corner. A second pass at each
corner holds every pin off the clock network still, which leaves the clock network and the
clock pins of registers and SRAMs at the activity that the gates passed. The idle figure
takes a window of the same run on the final netlist: from the first configuration word to
the first hit word (3,451 to 5,996 ns, 204 cycles), in which both clocks run, the block
reads and writes registers, and the hit data pins carry the bench's random values with
valid low.

The SRAM view has a typical corner only, so its share is the same at every corner and every
SRAM figure is an estimate. The project's total at tt is 97.42 mW against sign-off's 98.33
mW for the same layout and activity; the sign-off's port drivers and loads differ slightly
from the flow's constraints.

.. list-table:: power by share (mW)
   :header-rows: 1

   * - Share
     - ss
     - tt
     - ff
     - idle, tt
   * - SRAM allowance, 8 x 4 mW
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - SRAM view, 16 port clocks
     - 24.59
     - 24.59
     - 24.59
     - 24.60
   * - clock pins of the 3,804 ungated ``clk_hit`` flops
     - 11.05
     - 13.72
     - 15.81
     - 13.72
   * - ``clk_hit`` tree, 1,089 inverters and their wires
     - 10.62
     - 13.00
     - 14.76
     - 12.48
   * - cells added by setup repair
     - 4.00
     - 4.78
     - 5.23
     - 4.06
   * - registers, data power and gated clock pins
     - 2.85
     - 3.60
     - 4.10
     - 2.53
   * - synthesized logic
     - 2.85
     - 3.52
     - 3.86
     - 2.67
   * - 266 clock gates, controllers, ``clk_lnk`` tree
     - 0.98
     - 1.24
     - 1.43
     - 1.11
   * - hold repair cells
     - 0.27
     - 0.35
     - 0.40
     - 0.61
   * - slew and capacitance repair cells
     - 0.29
     - 0.35
     - 0.38
     - 0.32
   * - port buffers and the rest
     - 0.15
     - 0.18
     - 0.21
     - 0.33
   * - leakage
     - 0.39
     - 0.08
     - 0.08
     - 0.08
   * - total
     - 90.05
     - 97.42
     - 102.85
     - 94.51

The clock network with the clock pins is 28.0 mW at tt, two thirds of what is not SRAM, and it
hardly changes between the workload and the idle window, which is why the block draws 94.5 mW
with no hit words at all. The 4,766 flops behind functional clock gates drew 0.98 mW at their
clock pins, the 3,804 ungated ones 13.72 mW. The largest ungated groups are the write
crossbar's queue entries (736 flops, 2.96 mW), the slot counts and flags of the allocator
(896 flops, 3.47 mW) and the pipeline registers of the pairing and conversion units, which
take a new value in most cycles of the workload. The SRAM view charges every clock edge of
a port, so its 24.6 mW follow the clock and not the accesses: on the workload the bank write
ports are selected in 33% of the cycles and the bank read ports in 17%.

Synthesized logic by unit at tt (cells take the unit of the first register that they feed):
charge conversion 1.37 mW, slot allocator 0.69, edge pairing 0.59, sort engines 0.51, write
crossbar 0.16, the rest under 0.1 each.

Cells added by the layout
-------------------------

The final netlist has 44,895 cells against 33,200 after synthesis. The additions by the step
that made them, and by the unit of the register that they feed:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Where
     - Why
   * - setup repair (``rebuffer``)
     - 8,769
     - slot allocator 2,937, track queue 1,302, engines 934, edge pairing 856, charge
       conversion 580, crossbar 463, packet decoder 384
     - Synthesis left ``clk_hit`` 0.26 ns short by its own estimate, and the repair at
       placement aims 1 to 1.5% of the period beyond the target. It resized 11,874 cells
       there (9,939 up) and inserted 2,787 buffers and inverters. The slot allocator's
       lookup of 128 slots by four tags and the track queue's search of 32 records take most.
   * - hold repair (``hold``)
     - 731
     - hit inputs 522, engines 71, charge conversion 31, edge pairing 30
     - The hit inputs' 1.0 ns minimum input delay against ``clk_hit_source`` meets the full
       insertion of the capture register, so every hit input carries about 2.4 ns of delay at
       ss, four cells on average. The rest are short paths between gated and ungated branches
       of the tree, whose skew reaches 0.41 ns at ss.
   * - clock tree
     - 1,123
     - 1,089 inverters on ``clk_hit``, 30 on ``clk_lnk``
     - 8,577 sinks over 4.1 mm2, ten inverter levels below controller A, sizes 8 and 16 only.
   * - slew and capacitance repair (``load_slew``, ``max_cap``)
     - 712
     - slot allocator 160, track queue 97, engines 85
     - 121 nets that synthesis left to layout drive up to 96 register inputs each.
   * - port buffers
     - 178
     - one on every data input
     - the flow's own step, so that repair never works on a port net
   * - scan enable tree
     - 260
     - over all 8,600 scan flops
     - ``buf_8`` with a fanout of 24
   * - antennas
     - 75 buffers, 43 diodes
     - mostly long nets into the SRAMs
     - antenna repair on global routes

The hold window of the hit inputs costs 0.35 mW at tt, setup repair 4.8 mW and the tree 13.0
mW. The plan that follows from these shares is in the specification, section "Power".
