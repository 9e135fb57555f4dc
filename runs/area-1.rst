Area breakdown area-1
=====================

The release 1.3 layout (run signoff-12, commit bf323f2) holds 47,110 standard cells of
535,195.80 um2 besides its taps and fill, the sign-off's ``cell_area_um2``. Synthesis left
364,946 um2 of it, 68 %. Setup repair added the most after that (76,506 um2, 14 %), and
almost half of this came from the timing-driven global placement of the scan stage, ahead of
any repair command of the flow. The report was made on the build of that run with::

   make area-breakdown FLOW_BUILD=/var/cache/rel5_build/flow SYNTH_DIR=/var/cache/rel5_build/synth \
     CHECK_CPUS=12-14 LAYOUT_CPUS=12-14 TOOL_THREADS=3 AREA_SIGNOFF_UM2=535195.80

The stage DEFs are compared by instance name and master, from the synthesized netlist to
``final.def``. To split a stage among its steps, each stage from scan to eco is run again from
its input database with the cells listed before and after every repair command
(``scripts/area_steps.tcl``), and its end is compared with the stage's DEF. All seven stages
came out with exactly the DEF's cells on three threads, where the release ran on eight. Only
the 31 diodes of the route stage, which detailed routing adds and which the runs skip, stand
outside the lists. Areas are those of the ss Liberty. A cell keeps its synthesized area under
"synthesized logic", and each later change of master is booked to the step that made it.
Combinational cells take the unit of the first register, macro or output port that they feed,
with the power breakdown's code (now ``scripts/cell_classes.tcl``), and copies such as
``g_engine[1]`` are kept apart.

By flow step
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Stage
     - Cells
     - Resized
     - Area (um2)
   * - Synthesized logic
     -
     - 32,725
     -
     - 364,946.26
   * - Scan flop replacement
     - scan
     -
     - 8,629
     - 54,257.04
   * - Clock tree buffers and gate copies
     - cts tree
     - 1,122
     - 215
     - 20,921.32
   * - Setup repair, inserted
     - global placement / place / route
     - 6,079 / 2,694 / 1,924
     -
     - 32,582.50 / 15,549.91 / 11,644.92
   * - Setup repair, resized
     - global placement / place / cts tree / cts capture / route / eco
     -
     - 3,454 / 7,904 / 1,986 / 1,156 / 3,895 / 7
     - 5,495.27 / 7,793.72 / -2,074.49 / -17.52 / 5,516.54 / 15.01
   * - Hold repair
     - place 4, cts tree 264, cts shift 1, route 270, eco 433
     - 972
     - 67
     - 6,069.57
   * - Slew and load repair, inserted
     - place 752, cts tree 232, cts capture 23, route 45
     - 1,052
     -
     - 7,274.47
   * - Slew and load repair, resized
     - place / cts tree / route
     -
     - 406 / 68 / 67
     - 499.23 / -256.50 / -56.30
   * - Port buffers
     - cts tree
     - 175
     -
     - 875.84
   * - Scan enable tree, scan outputs, lockup latch
     - scan
     - 218
     -
     - 3,223.09
   * - Antenna buffers and diodes
     - route
     - 109
     -
     - 785.75
   * - Tie cells
     - place
     - 40
     -
     - 150.14
   * - npc swaps of and2_0 for and2_1
     - eco
     -
     - 265
     - 0.00
   * - Total
     -
     - 47,110
     -
     - 535,195.80

Apart from the total stand 31,931 tap cells (39,952.07 um2), 752,423 fill cells and the eight
SRAM macros (1,525,700.40 um2). The final layout holds no decap cell. Setup repair also took
cells out again: the place stage's removed 1,934 of the placer's buffers, 501 of the slew and
load buffers that its own repair_design had just added and 175 of the 392 scan enable and scan
output buffers, and the route stage's removed 837 more setup buffers.

::

   setup repair                                                 10697    18402     76505.88  14.29%
     global placement, inserted                                  6079        0     32582.50
   PASS area-breakdown: 831472 cells, steps add up to 535195.80 um2, the final layout's standard cells to 535195.80 um2

By unit
-------

The largest units follow, with the copies of edge pairing and charge conversion added up. The
other 23 rows of ``units.txt`` hold 43,629.4 um2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Setup cells
     - Synthesized
     - Scan
     - Setup
     - Hold
     - Slew, load
     - Total (um2)
   * - u_slot_allocator
     - 14,661
     - 4,630
     - 79,739.0
     - 6,526.3
     - 37,870.1
     - 18.8
     - 2,484.9
     - 127,119.4
   * - u_track_queue
     - 5,600
     - 1,467
     - 50,780.0
     - 11,588.6
     - 10,024.6
     - 948.4
     - 639.4
     - 74,546.5
   * - u_config_registers
     - 2,327
     - 329
     - 36,279.8
     - 8,388.0
     - 2,119.5
     - 3.8
     - 628.1
     - 47,941.0
   * - g_engine[0]
     - 4,220
     - 528
     - 34,936.0
     - 3,440.8
     - 3,079.2
     - 255.2
     - 241.5
     - 42,479.5
   * - u_write_crossbar
     - 2,255
     - 461
     - 31,497.7
     - 5,655.4
     - 3,150.5
     - 108.9
     - 140.1
     - 40,610.2
   * - g_engine[1]
     - 3,536
     - 441
     - 30,357.9
     - 3,440.8
     - 2,946.6
     - 336.6
     - 63.8
     - 37,235.7
   * - u_trigger_fifo
     - 1,547
     - 233
     - 19,024.5
     - 4,575.6
     - 1,386.3
     - 7.5
     - 111.4
     - 25,470.7
   * - clock network
     - 1,315
     - 2
     - 3,540.9
     -
     - 16.3
     -
     - 7.5
     - 24,486.0 (20,921.3 tree)
   * - u_edge_pairing_0 to _3
     - 3,614
     - 773
     - 33,796.2
     - 6,966.8
     - 4,160.2
     - 37.5
     - 1,336.2
     - 46,861.3
   * - u_packet_decoder
     - 1,601
     - 411
     - 8,742.1
     - 200.2
     - 2,398.6
     - 58.8
     - 188.9
     - 11,603.6
   * - u_charge_conversion_0 to _3
     - 4,045
     - 604
     - 30,281.6
     - 2,602.4
     - 3,641.1
     - 304.1
     - 234.0
     - 37,698.8

The slot allocator alone holds 43 % of the setup repair cells and half of its area. The hit
inputs hold 3,990 um2 of the 6,070 um2 of hold repair, the delay on the hit streams.

Synthesized slack
-----------------

The synthesized netlist was timed again by synthesis's own timer at ss with
``constraints/func.sdc`` and its uncertainties (``make synth-timing``). Read as written, it
keeps the full load of every net. Its 9,968 data endpoints still agree with synthesis's
``failing_endpoints.txt`` (1,223 of its 1,225 endpoints fail here too, with the same worst
-2.284 ns), and the one new failure is a synchronizer input behind the reset tree. Its 2,668 recovery checks meet the 2,607-pin reset
net of ``_32524_`` unbuffered (layout replaced that inverter by a buffer tree) and 2,606 of them fail by 81 to 139 ns, which no layout sees.
All other units meet, the tightest being u_track_queue with 2.584 ns.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Endpoints
     - Worst (ns)
     - Failing
     - TNS (ns)
   * - g_engine[1]
     - clk_hit
     - 572
     - -2.284
     - 97
     - -94.288
   * - u_slot_allocator
     - clk_hit
     - 1,040
     - -2.028
     - 911
     - -1,413.170
   * - u_charge_conversion_0 to _3
     - clk_hit
     - 4 x 104
     - -1.399 to -1.153
     - 101
     - -55.837
   * - g_engine[0]
     - clk_hit
     - 572
     - -1.262
     - 88
     - -57.435
   * - u_config_registers
     - clk_hit
     - 1,416
     - -1.073
     - 14
     - -6.672
   * - u_edge_pairing_0 to _3
     - clk_hit
     - 4 x 276
     - -1.010 to -0.750
     - 12
     - -9.408
   * - u_trigger_fifo
     - clk_lnk
     - 66
     - -102.509
     - 1
     - -102.509
   * - every data endpoint
     -
     - 9,968
     -
     - 1,224
     - -1,739.318

Synthesis's own notes (quoted in ``tools/README.rst``) estimate the layout to miss the 12.475 ns
clock by 0.27 ns (2.1 %), name the latest path from ``u_trigger_fifo.u_hit_clear_sync.q`` to
``u_trigger_fifo.g_rd_sync[2].u_sync.stage_1`` and leave the buffers of 121 nets with many
register data or enable pins to layout, up to 96 pins, while counting them as built.

Worst synthesized paths of the units with over 300 setup repair cells
----------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - From, to
     - Depth, widest fanout
     - What the RTL does there
   * - u_slot_allocator
     - -2.028
     - u_write_crossbar.last_served[2] to slot_count[353]
     - 40, 24
     - The crossbar's round-robin grant returns a credit that the allocator uses in the same
       cycle, through the serial index and credit chain of the four streams, into every slot's
       count.
   * - g_engine[1], g_engine[0]
     - -2.284, -1.262
     - u_sort_engine.key_b[2], key_a[1] to list_key[70], list_key[74]
     - 22 and 23, 44 and 30
     - Both keys of a pair are compared with every place of the kept list and each place then
       selects among five sources in one cycle.
   * - g_engine[1]
     - -1.650
     - u_sort_engine.sum_recip[3] to product_low[16]
     - 28, 21
     - The kept sum is multiplied by nine bits of the reciprocal in one cycle.
   * - u_config_registers
     - -1.073
     - u_trigger_arbiter.turn[1] to g_counter[9].value[13]
     - 30, 13
     - An event counter increments on an event decoded from the arbiter's turn in the same
       cycle.
   * - u_track_queue
     - 2.584
     - read_pointer[2] to head_tag[6]
     - 13, 26
     - The head entry's tag is read through the read pointer's multiplexer.
   * - u_write_crossbar
     - 3.683
     - read_pointer[11] to write_entry[0][18]
     - 16, 23
     - A queue entry is selected by its read pointer into a bank's write register.
   * - u_packet_decoder
     - 2.857
     - u_hit_input_0.word[19] to readback_data[4]
     - 13, 15
     - A hit word is decoded into the readback data.

The track queue, the crossbar and the packet decoder take their setup repair cells with over
2.5 ns of synthesized slack, so their repair answers wire and load rather than logic depth.

Nets buffered by slew and load repair
-------------------------------------

The 1,052 cells named ``load_slew``, ``max_cap`` or ``wire`` stand on 725 nets. The walk from each
goes up through every buffer that layout added to the synthesized cell or port in front.

.. list-table::
   :header-rows: 1

   * - Driver
     - Nets
     - Buffers
   * - reset select ``_32523_`` (the rst_hit_n reset tree)
     - 1
     - 172
   * - port scan_en
     - 1
     - 89
   * - ports rst_lnk_n, rst_hit_n and others
     - 6
     - 34
   * - ``_31349_`` in u_occ_lnk
     - 1
     - 16
   * - other logic cells
     - 411
     - 416
   * - registers
     - 305
     - 325

By unit of the driver, u_slot_allocator drives 295 of these nets (301 buffers),
u_track_queue 121 and u_edge_pairing_2 43. Of the 121 nets that synthesis left to layout, which the script
finds again in the synthesized netlist (16 or more data or enable pins of registers, up to 96),
only one is among them. The others were buffered by global placement and setup repair.

Wire delay at placement
-----------------------

Each endpoint's setup slack at ss in the place stage after global placement and repair_design,
just before repair_timing, is held against its synthesized slack. Both run on ideal clocks and
the same constraints. Slack lost is positive.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Median (ns)
     - 90th percentile (ns)
     - Worst (ns)
   * - every data endpoint
     - 10,018
     - -0.922
     - 0.573
     - 3.280
   * - paths without a net of 16 or more pins
     - 3,884
     - 0.244
     - 0.844
     - 3.130
   * - the same, synthesized slack under 1 ns
     - 259
     - -1.280
     - -0.680
     - 0.202

On paths free of wide nets the SRAM inputs lose most (u_hit_ram_3 median 1.488 ns, 90th
percentile 2.187 ns), then u_packet_decoder (0.852, 1.661), u_track_queue (0.372, 1.278) and
u_write_crossbar (0.464, 0.654). The engines, edge pairing and charge conversion lose 0.16 to
0.22 ns at the median (u_charge_conversion_2 gains 0.75 ns) and under 0.84 ns at the 90th
percentile. The figure is not wire delay
alone. By then the placer had added 11.5 % area of buffers and sizes (GPL-1013) and
repair_design 1,311 buffers, so the critical paths come out 1.28 ns better than synthesized,
and paths through wide nets gain what the as-written timing took from them. A period margin
for synthesis should be taken from the second row, and only for paths that the placer did
not repair.

Failure on bad input
--------------------

``make area-breakdown-bad`` renames the master of the first ``inv_2`` in a copy of
``final.def`` to ``inv_2_renamed`` and runs the report on it with the tables of the last run. It
must fail for that reason::

   FAIL area-breakdown: no Liberty area for sky130_fd_sc_hd__inv_2_renamed
   PASS area-breakdown-bad: fails as intended

A change outside the known steps fails the same way (``changes of no known step``), and so do
a missing input and a total that differs from the final layout's cells.

Not checked
-----------

Only the setup corner was timed, and only in func mode. The cts capture stage's own log is
overwritten by the cts timing report of capture mode (both are ``cts_capture.log``), so its
repair counts were read from the run again rather than from the release log. The diodes that
detailed routing adds were taken from the DEF and not run again. The one-sentence readings of
the RTL were not traced gate by gate. The synthesized slack of the recovery checks is that of
an unbuffered reset tree and was not compared with any layout.
