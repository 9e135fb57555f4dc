Speed grade baseline grade-1
============================

The netlist of release 1.6 with ``veto_off`` folded into the RTL (commit ab88d41) was
synthesized at the 88 MHz grade's constraints (``clk_hit`` 11.341 ns, ``clk_lnk`` 14.175 ns,
port maxima of 7.372, 4.546 and 6.273 ns, commit 3cc9aa6) and laid out on the frozen
floorplan with the flow of release 1.5, on eight threads (CPUs 0 to 7). Synthesis gave
33,953 cells, 8,714 of them registers, and estimated the clock met with 0.78 ns to spare.
The figures are the flow's own reports (``place_timing.rpt``, ``final_timing.rpt``,
``final_windows.rpt``, ``final_path_classes.rpt`` from ``flow/lib/report_path_classes.tcl``)
and the project's clock-tree check. No sign-off run was made on this layout.

What failed
-----------

The routed layout missed on the hit inputs and on the insertion delay, and on nothing else::

   func     clk_hit         setup ss_100C_1v60      0.034      0.000       0
   func     clk_hit         hold  ss_100C_1v60      0.051      0.000       0
   func     clk_hit         hold  ff_n40C_1v95      0.137      0.000       0
   FAIL clk_hit ss_100C_1v60: insertion 3.319 ns over 3.300 ns at u_hit_ram_2.u_sram/clk0

Both the worst setup path (``hit2_data[16]`` into ``u_hit_input_2.word[16]``) and the worst
hold path at ss (``hit1_data[7]``) are hit inputs, against the goals of +0.05 and +0.0565 ns.
The hit inputs' window at ss, from the hold need to the setup allowance, ran from 0.335 to
0.809 ns over the 132 inputs (median 0.595 ns). The hold side of that window grows with the
insertion delay, since the minimum input delay counts from the pin edge, so the 3.3 ns tree
took what the 0.406 ns shorter setup side left. Hold at ff kept at least 0.544 ns on every
hit input.

The tree measured 2.973 to 3.319 ns at ss (skew 0.346 ns): 0.629 ns from the pin to
controller A, 0.482 ns through it and 2.208 ns of tree. The layout showed controller A's
clock select at ``nand3_2`` and ``nand2_2`` where the RTL instantiates ``nand3_4`` and
``nand2_8``: the tree stage had sized them to their load. The latest sink was the write port
of ``u_hit_ram_2`` behind its ``sdlclkp_1`` gate, the earliest the read ports of
``u_pair_ram_2`` and ``_3`` on long leaf wires. At the tree stage, before routing, the gated
SRAM ports stood up to 0.23 ns before the mean sink, the pattern of release 1.5's 0.549 ns.

Paths by class
--------------

Worst setup slack at ss in func mode of each class of the routed layout, after repair:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ns)
     - Endpoints within 2 ns
     - Worst path
   * - hit inputs
     - +0.034
     - 132
     - ``hit2_data[16]`` to ``u_hit_input_2.word[16]``
   * - multiply and offset (charge conversion)
     - +0.418
     - 89
     - ``c1_slope[2]`` to ``c2_product[15]``
   * - sort engine
     - +0.535
     - 138
     - ``record_count[4]`` to ``sum_kept[13]``
   * - pairing decision
     - +0.542
     - 15
     - ``s2_wire[3]`` through the bypass compares to ``orphan``
   * - pairing to conversion
     - +0.668
     - 25
     - ``pair_tot[1]`` to ``c1_excess[9]``
   * - allocator, crossbar and queues
     - +0.731
     - 905
     - ``u_write_crossbar.read_pointer[4]`` to ``u_slot_allocator.slot_lost[39]``
   * - SRAM read data in half a cycle
     - +2.752
     - 352 within 6 ns
     - ``u_hit_ram_0.u_sram/dout1[25]`` to ``u_track_queue.data_high[0][23]``
   * - trigger outputs
     - +5.001
     - 41 within 6 ns
     - ``trg_data[36]``
   * - recovery, removal (ss; ff)
     - +1.802, +1.087; +0.329
     -
     - ``u_edge_pairing_2.scrub_address[6]``; ``u_trigger_fifo.trg_data[29]``

Setup slack of the endpoints within 1 ns of failing, in bins of 0.1 ns from 0 ns: 46, 77, 7,
2, 1, 5, 7, 11, 25, 50. The 123 endpoints under 0.2 ns are all hit inputs. At placement, with
ideal clocks, the worst path was +1.352 ns (``bank_time[2]`` into the beta multiply), and
the place stage's setup repair removed 2,449 buffers, inserted 2,077 and resized 12,417
cells (10,394 up), run g2 of ``grade-2.rst`` on the same netlist and place stage.

Diagnosis
---------

No internal path justified a register or a change of cycles: every class kept at least
0.418 ns, and the SRAM read data, which the plan feared most, 2.75 ns. The misses came from
the clock: a controller sized down by the tree stage, and delay on the hit inputs sized by
hold repair on estimated wires, which routing left at the setup edge. The changes that
followed are in ``grade-2.rst``.
