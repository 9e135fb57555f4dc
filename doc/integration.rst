=========================================
dE/dx trigger block: chip integration
=========================================

``dedx_trigger`` is delivered as a flat hard block on sky130hd with eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros and one power domain (``VPWR``, ``VGND``). It
runs on two asynchronous PLL clocks, ``clk_hit`` (12.475 ns) and ``clk_lnk`` (15.593 ns),
each through a clock controller of its own, and on ``scan_clk`` (40 ns) while shifting. From
release 2.0 the same block is also signed off at an 88 MHz grade with both PLL clocks 10%
faster (section `Release 2.0`_).
Signals use met1 to met4, so the chip may route over the block on met5 only. Ports, word
formats and registers are given in the interface specification, the internal design in the
specification.

The figures are those of sign-off run signoff-5, which judged the layout of release 1.0
(commit 3b0855a) and ended in ``SIGNOFF PASS``, unless a table names another source. That
layout has no register ``stream_enable``. Release 1.1 added the register to it, and the
figures of release 1.1 are recorded in ``runs/eco-1.rst``. Release 1.2 lays out the same
function anew, and what it changes for the chip is given in section `Release 1.2`_ with the
figures of its sign-off run signoff-8. Release 1.3 keeps that function with a new clock
structure, given in section `Release 1.3`_ with the figures of run signoff-12, and the
section `Insertion delay`_ already gives its figures. Release 2.0 gives both grades, with the
figures of run signoff-18, in section `Release 2.0`_, which takes precedence over the earlier
sections where they differ. Figures that rest on the SRAMs' typical-only timing or power view
are estimates and are marked so.

.. list-table::
   :header-rows: 1

   * - Source
     - What it is
   * - signoff-5
     - the sign-off report (``build/signoff/dedx_trigger/report.json``) and the project's own
       checks that ``make signoff`` runs before it
   * - clock tree check
     - ``build/checks/clock_tree/clock_tree.rpt`` of the same run
   * - flow reports
     - ``build/flow/reports`` of the same layout
   * - model-arcs
     - the timing models against the block (``build/checks/model_arcs/func/model_arcs.log``,
       ``make model-arcs``), same layout
   * - views
     - the committed hand-off views in ``views`` (abstract, timing models, pin order), written
       from the same layout
   * - occ-netlist
     - clock controller simulation of the routed netlist of commit 3b0855a
       (``runs/occ-netlist.rst``)

Outline
=======

The outline is frozen. The floorplan settings give the core size, and the sign-off goals hold
the core and the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - die
     - 1673.02 x 2499.68 um (4.182 mm2)
     - signoff-5, views (abstract)
   * - core
     - 1652.78 x 2477.92 um (4.095 mm2)
     - signoff-5, flow reports (``floorplan.rpt``)
   * - core origin in the die
     - 10.12, 10.88 um
     - views (abstract)
   * - SRAM macros
     - 8, 1,525,700 um2
     - signoff-5
   * - placed standard cells and their area
     - 46,465, 529,945 um2
     - signoff-5
   * - synthesized cells, of them registers
     - 33,285, 8,641
     - signoff-5
   * - utilization at the start and routed
     - 46.20% and 51.2%
     - signoff-5

Positions in this document are measured from the die's lower left corner. The margins of
10.12 um (west and east) and 10.88 um (south and north) are the 10 um core margin rounded up
to the site width and the row height.

Pins
====

Signal pins lie on the die edge, on met3 along the west and east edges and on met2 along the
south edge. A met3 pin is a 0.8 x 0.3 um rectangle and a met2 pin a 0.14 x 0.49 um
rectangle, each reaching into the die from its edge. The north edge has no pins.

Each group spreads from its centre at a pitch of 2.76 um, and met3 pins sit on the met3
tracks, 2.72 or 3.4 um apart. Bits ascend northwards on the west and east edges and
eastwards on the south edge. Each hit group is centred on the channel beside its pairing RAM.
Each clock and its reset sit at mid-height of their edge, and the group of stream 1 and the
trigger group leave a gap for them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Centre (um from the die origin)
   * - west
     - met3
     - ``hit0_valid``, ``hit0_data[0]`` to ``[31]``
     - y 617.10 to 705.50
   * - west
     - met3
     - ``hit1_valid``, ``hit1_data[0]`` to ``[14]``
     - y 1197.82 to 1239.30
   * - west
     - met3
     - ``rst_hit_n``, ``clk_hit``
     - y 1244.06, 1250.18
   * - west
     - met3
     - ``hit1_data[15]`` to ``[31]``
     - y 1255.62 to 1299.82
   * - west
     - met3
     - ``hit2_valid``, ``hit2_data[0]`` to ``[31]``
     - y 1793.50 to 1881.90
   * - west
     - met3
     - ``hit3_valid``, ``hit3_data[0]`` to ``[31]``
     - y 2366.74 to 2455.14
   * - south
     - met2
     - ``trk_valid``, ``trk_data[0]`` to ``[38]``
     - x 794.19 to 901.83
   * - south
     - met2
     - ``scan_clk``, ``scan_en``, ``test_mode``
     - x 921.61, 924.37, 927.13
   * - south
     - met2
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - x 929.89 to 971.29
   * - east
     - met3
     - ``trg_valid``, ``trg_data[0]`` to ``[17]``
     - y 1188.98 to 1238.62
   * - east
     - met3
     - ``rst_lnk_n``, ``clk_lnk``
     - y 1244.06, 1250.18
   * - east
     - met3
     - ``trg_data[18]`` to ``[39]``
     - y 1255.62 to 1313.42

West pins are centred at x 0.40 um, east pins at x 1672.62 um and south pins at y 0.245 um.
The 236 pins (134 west, 59 south, 43 east) and their positions are listed in
``views/pin_order.txt``.

Routing over the block
----------------------

The abstract obstructs li1 to met4 over the whole die and leaves met5 free except for the
supply straps, which are the block's power pins (see `Supply pins`_). Sign-off found no net
of the block above met4 and no wire on met5 (signoff-5). The chip may route over the block on
met5 in the 12.0 um gaps between the straps.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Reaches
   * - ``clk_hit``
     - 12.475 ns
     - 0.375 and 0.05 ns
     - every hit-side flop and SRAM, through ``u_occ_hit``
   * - ``clk_lnk``
     - 15.593 ns
     - 0.47 and 0.05 ns
     - the trigger FIFO's read side and the trigger outputs, through ``u_occ_lnk``
   * - ``scan_clk``
     - 40.0 ns, shift mode only
     - 1.2 and 0.05 ns
     - every scan flop, through both controllers
   * - ``clk_hit_source``
     - 12.475 ns, virtual
     - 0.375 and 0.05 ns
     - no register (reference of the hit ports' minimum input delay)

Both PLL clocks must run in every mode. In shift and capture the controllers' own flops still
run on them, and the capture pulses and every switch between modes come from them.

Insertion delay
---------------

The insertion delay runs from the clock pin through the controller's select and the tree to
the register and SRAM clock pins, midway between early and late arrival, in func mode with
extracted parasitics. It is split at the controller's clock input (pin to controller) and at
its output (controller), and the tree stage runs from the output to the latest sink, so the
three stages add up to the maximum. The limits are 3.5 ns of insertion and 0.6 ns of skew at
every corner, the layout is held to 3.3 ns, and the stage budget at ss is that of the
specification (`Clock structure and insertion budget`). The figures are those of the clock
tree check on the release 1.3 layout. Those of earlier releases are in their sections below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Min (ns)
     - Max (ns)
     - Mean (ns)
     - Skew (ns)
     - Pin to controller (ns)
     - Controller (ns)
     - Tree (ns)
   * - ``clk_hit``
     - ss_100C_1v60
     - 2.881
     - 3.161
     - 3.012
     - 0.280
     - 0.576
     - 0.382
     - 2.203
   * - ``clk_hit``
     - tt_025C_1v80
     - 1.628
     - 1.804
     - 1.695
     - 0.177
     - 0.334
     - 0.206
     - 1.264
   * - ``clk_hit``
     - ff_n40C_1v95
     - 1.106
     - 1.240
     - 1.158
     - 0.135
     - 0.231
     - 0.141
     - 0.869
   * - ``clk_lnk``
     - ss_100C_1v60
     - 1.468
     - 1.481
     - 1.474
     - 0.013
     - 0.589
     - 0.361
     - 0.531
   * - ``clk_lnk``
     - tt_025C_1v80
     - 0.821
     - 0.830
     - 0.825
     - 0.009
     - 0.339
     - 0.186
     - 0.306
   * - ``clk_lnk``
     - ff_n40C_1v95
     - 0.560
     - 0.566
     - 0.562
     - 0.006
     - 0.229
     - 0.123
     - 0.214
   * - stage budget, ``clk_hit``
     - ss_100C_1v60
     -
     - 3.3 (3.5)
     -
     - 0.6
     - 0.60
     - 0.45
     - 2.15

The ``clk_hit`` tree meets the 3.3 ns at ss with 0.14 ns to spare. Its tree stage takes
0.05 ns over its budget and the controller 0.07 ns less than its own. The ``clk_lnk`` tree
stays under half the limit.

The shift tree reaches 8,645 sinks through both controllers. Its figures are those of the
same check, which holds its skew to 0.6 ns.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Min (ns)
     - Max (ns)
     - Mean (ns)
     - Skew (ns)
   * - ``scan_clk``, shift
     - ss_100C_1v60
     - 4.190
     - 4.554
     - 4.403
     - 0.364
   * - ``scan_clk``, shift
     - tt_025C_1v80
     - 2.254
     - 2.446
     - 2.336
     - 0.192
   * - ``scan_clk``, shift
     - ff_n40C_1v95
     - 1.473
     - 1.608
     - 1.525
     - 0.135

Source latency and uncertainty
------------------------------

The constraints set no source latency. Each clock is created at its pin and propagated
through the block, so time zero is the edge at the block's pin. Every port budget that names
a clock, except the hit ports' minimum, counts from the mean clock arrival at the block's
registers, taken at the register clock pin nearest that mean at every corner (SRAM pins left
out). The chip therefore times the registers that drive or capture the block's ports as if
the block's registers were clocked at the edge at its pin plus the mean insertion delay above,
and its own trees must balance those registers against that arrival.

The uncertainties in the clock table are the only allowance in the budgets for jitter and for
skew between the chip's registers and the block's mean arrival. The block's own port
registers spread about the reference as given below. Sign-off limits this spread to 0.5 ns
for the PLL clocks and 1.2 ns for ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Mean register arrival, ss / tt / ff (ns)
     - Port register spread, ss / tt / ff (ns)
   * - ``clk_hit``
     - func, capture
     - 3.321 / 1.870 / 1.270
     - 0.137 / 0.057 / 0.029 (172 registers)
   * - ``clk_lnk``
     - func, capture
     - 1.715 / 0.959 / 0.651
     - 0.013 / 0.008 / 0.009 (41 registers)
   * - ``scan_clk``
     - shift
     - 3.262 / 1.832 / 1.239
     - 0.266 / 0.192 / 0.149 (225 registers)

Port budgets
============

Budgets are the delay outside the block. Input budgets are set with
``set_input_delay`` and output budgets with ``set_output_delay`` against the reference named
in the table.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Max
     - Min
     - Reference
     - Margin left in the block
   * - ``hit0_*`` to ``hit3_*`` (in)
     - func, capture
     - 8.1 ns
     - 1.0 ns
     - ``clk_hit`` at the mean register arrival for the maximum, the ``clk_hit`` edge at the
       pin (``clk_hit_source``) for the minimum
     - setup +0.027 ns at ss on ``hit2_data[1]`` and hold +0.061 ns at ss on
       ``hit2_data[16]`` (signoff-5), hold 0.502 ns at ff (flow reports,
       ``final_windows.rpt``)
   * - ``trk_valid``, ``trk_data`` (in)
     - func, capture
     - 5.0 ns
     - 0 ns
     - ``clk_hit`` at the mean register arrival
     - met
   * - ``trg_valid``, ``trg_data`` (out)
     - func, capture
     - 6.9 ns
     - 0 ns
     - ``clk_lnk`` at the mean register arrival
     - setup +5.242 ns and hold +1.156 ns at ss
   * - ``scan_in``, hit and track ports (in), ``scan_out``, trigger ports (out)
     - shift
     - 16.0 ns
     - 0 ns
     - ``scan_clk`` at the mean register arrival
     - met
   * - ``scan_in`` (in), ``scan_out`` (out)
     - func, capture
     - 16.0 ns
     - none
     - port to register or register to port, without clock latency
     - met

The reset pins have no budget. They are asynchronous, and their paths inside the block are
bounded to 10.0 ns from the pin. ``test_mode`` and ``scan_en`` are constant in each mode and
change only as the test protocol allows (see `Test`_).

The hit streams come from the deserializers across the die without retiming. Their minimum
counts from the ``clk_hit`` pin, while the block's input registers are clocked a full
insertion delay later, so the block holds a hold delay of its own on every hit input (2.14 to
2.36 ns needed at ss, flow reports). The hit window leaves 0.039 ns of setup at ss in the
flow's timing (flow reports) and 0.027 ns in sign-off's. ``hit0_data[31:24]`` also reach
stream 0's valid register through the configuration wire decode, whose path is held to the
window of ``hit0_valid`` (specification, `Hit input delay window`).

Drivers and loads
-----------------

Every input, the clock pins included, is timed as driven by ``sky130_fd_sc_hd__buf_4``
(pin ``X``), and every output as loaded by 20 fF. No wire outside the block is counted. The
transition limit is 0.75 ns on every pin. With ``buf_4`` on the clock pins the worst clock
slew in the block is 102 ps at tt against sign-off's limit of 150 ps.

If the top misses an assumption
-------------------------------

.. list-table::
   :header-rows: 1

   * - Assumption
     - Effect of a miss
   * - hit ports, 8.1 ns maximum
     - The hit input registers miss setup. The block has 0.027 ns left at ss, so any later
       arrival fails at that corner.
   * - hit ports, 1.0 ns minimum from the pin
     - The hit input registers miss hold once the data change more than 0.061 ns (ss) or
       0.502 ns (ff) earlier than assumed.
   * - track ports, 5.0 ns maximum
     - The track input registers miss setup.
   * - track ports, 0 ns minimum from the mean arrival
     - The track ports have no hold delay. A source clocked ahead of the block's mean arrival
       changes the data inside the hold window of the track registers.
   * - trigger ports, 6.9 ns maximum and 0 ns minimum
     - The chip's capture registers miss setup or hold. The 5.242 ns of output setup left at
       ss is not part of the budget, and the chip can count on it only where it times the
       ports with the block's timing model.
   * - clock source latency balanced to the mean arrival
     - Skew beyond the uncertainties comes straight off the port margins above, and on the
       hit ports beyond 0.027 ns at ss it fails setup.
   * - ``buf_4`` drivers, no outside wire
     - A weaker driver or a long wire slows the input transitions and adds delay inside the
       block. On the hit ports this fails setup at ss, and on a clock pin it moves the
       insertion delays of the table.
   * - 20 fF output loads
     - A larger load delays the trigger words and slows their transitions, which must stay
       within 0.75 ns.

Test
====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Flops are clocked by
   * - func
     - 0
     - 0
     - the PLL clocks through the controllers
   * - shift
     - 1
     - 1
     - ``scan_clk`` (the PLL clocks reach only the controllers' own flops)
   * - capture
     - 1
     - 0
     - two pulses of each PLL clock from its controller

The tester changes ``test_mode`` and ``scan_en`` only while ``scan_clk`` is low, and leaves
at least four cycles of the slower PLL clock (63 ns) after each change.

1. Shift is entered from func mode by raising ``test_mode`` while ``scan_en`` is low, and
   then raising ``scan_en``.
2. A capture is started by lowering ``scan_en``. Each controller then passes exactly two
   pulses of its PLL clock, one period apart, and closes its gate. ``scan_en`` is raised
   again to shift out.
3. Shift is left by lowering ``test_mode`` first and then ``scan_en``. Lowering ``scan_en``
   first presents the capture condition and fires two pulses of each PLL clock. The
   controllers open their gates for func mode only once they see both pins low.

A capture takes longer than the other steps. A controller samples ``scan_en`` through two
synchronizer flops and its state register, and then passes two gated periods (specification,
`Clocking and modes`). The second ``clk_lnk`` pulse can therefore start up to five
``clk_lnk`` periods after ``scan_en`` falls, or six when the first synchronizer flop goes
metastable, and ``scan_en`` must stay low for at least six and a half ``clk_lnk`` periods
(101.4 ns). In the clock controller simulation (occ-netlist) the pulses started 41.9 and
54.3 ns (``clk_hit``) and 62.0 and 77.6 ns (``clk_lnk``) after ``scan_en`` fell.

The clock controller simulation of the routed netlist steps through func, shift, capture,
shift and func with this protocol. Each controller passed two pulses per capture at its
functional period, none while shifting or switching, and every ``scan_clk`` pulse in shift
(occ-netlist). Every flop of the fast domains is clocked through a controller (8,888 clock
pins in the capture trace, signoff-5).

Scan chains
-----------

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The chains hold 8,625 scan flops.
The controllers' flops are not scanned.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Functional domains
   * - 0
     - 1,079
     - ``clk_hit``
   * - 1 to 4, 6 and 7
     - 1,078 each
     - ``clk_hit``
   * - 5
     - 1,078
     - 1,010 ``clk_hit`` flops, the lockup latch, then 68 ``clk_lnk`` flops

The chain lengths are those of the flow reports (``scan_chains.rpt``) and of the chain
balance check, and all eight chains shifted correctly (signoff-5).

The lockup latch ``scan_lockup_5`` (``sky130_fd_sc_hd__dlxtn_2``, transparent while its
enable is low) sits where chain 5 passes from the hit controller's tree to the link
controller's. It is clocked from a buffer beside the hit controller's mux and holds the last
hit-side bit through the high phase of ``scan_clk``, so the first link-side flop takes the
right bit even when its clock arrives after the hit side's. The latch adds no shift cycle.

In the netlist each ``scan_out`` is the buffered output of the last flop of its chain and
toggles in func mode as well. The RTL's ``scan_out`` of 0 outside shift does not hold for the
netlist. ``scan_in`` is ignored while ``scan_en`` is low.

Resets in test modes
--------------------

In shift and capture modes the reset pins act on the flops directly, without their
synchronizers, and change only while the clocks are stopped. A reset that must also empty the
trigger FIFO in these modes is held over at least eight ``scan_clk`` edges, and a reset applied
with the clocks stopped acts on the flops of its own domain only. The controllers are reset
only in func mode, so a reset during a test never opens a gate. Reset pulses of 78 ns while
shifting and after a capture changed no controller output (occ-netlist).

Resets
======

Both resets are active low. Each may be asserted at any time, is released through a two-flop
synchronizer in its own domain and needs no synchronization outside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - After release
   * - ``rst_hit_n``
     - 124.7 ns
     - every hit-side register, the configuration registers (to their defaults) and both
       sides of the trigger FIFO. Words already in the FIFO may still be launched at the
       first two ``clk_lnk`` edges after the assertion, or the first three when a
       synchronizer takes its third edge. Every other word is lost, and no stale or repeated
       word follows.
     - The pairing memories are swept for 256 cycles. Counting the first ``clk_hit`` edge
       with the pin high as edge 1, the first word taken is the one presented at edge 258.
   * - ``rst_lnk_n``
     - 124.7 ns
     - the link side and both sides of the trigger FIFO, whose words are lost.
       ``trg_valid`` falls at once, and results finished while the hit side's copy of the
       reset is asserted are discarded and counted in ``discard_count``.
     - ``trg_valid`` stays low until a word is written after the hit side's copy of the
       reset is released. Counting the first ``clk_hit`` edge after ``rst_lnk_n`` rises as
       edge 1, a read registered at edge 7 or later is answered, a record dropped at edge 6
       or later gives its error word, and a track result registered at edge 8 or later is
       written. Earlier ones may still be discarded as during the reset. Without a
       synchronizer's third edge the write side takes words again from edge 4, 5 or 6.

The minimum of 124.7 ns is eight ``clk_lnk`` periods and covers the FIFO's reset handshake
in either domain, with every synchronizer taking its third edge, with 6.4 ns to spare
(specification, `Minimum reset length`). Releases 1.0 to 1.4 gave 78.0 ns, which is too
short for that case. Both resets together act as the hit reset. At the end of a test both
resets are asserted before ``test_mode`` falls and held for the minimum after func mode
resumes.

Source rules
============

The hit and track sources must keep these rules, on which the trigger words depend:

* A track has at most one hit on each wire, and the two edges of a hit are registered at
  most 288 ``clk_hit`` cycles apart.
* A track's record arrives after the first edge of its last hit, and no edge of the track
  arrives more than 16 ``clk_hit`` cycles after the record.
* A tag is not used by a new track's first edge within 384 ``clk_hit`` cycles (4,790 ns) of
  the previous record with that tag. The longest time from a record to its dispatch is 187
  cycles with two engines, and the bound holds through a link reset, because results are
  discarded while it lasts.
* Records arrive at most one a cycle and on average at no more than ``ENGINES`` / 8 (0.25) a
  cycle (over a run, so bursts of one a cycle are allowed).
* Configuration reads are at least two cycles apart.

Open pairing entries are aged (specification, `Entry ageing`). An entry is live up to an
age of 288 cycles and dead from 360 cycles, and an entry that no edge replaces is emptied by
the stream's scrub and counted as an orphan. An orphan therefore never pairs with an edge of
a later track that reuses its tag, as long as every window of 8,784 ``clk_hit`` cycles leaves
the stream at least 256 cycles without an edge. On a busier stream a dead entry between
36,793 and 37,119 cycles old, modulo 36,864, can still pair (interface specification,
`Where requests meet`).

A stream whose deserializer link fails can be masked by clearing its bit of
``stream_enable`` (interface specification, `Masked streams`). Its words then reach neither
the pairing nor the counters. Configuration words pass a masked stream 0, so noise on that
stream still writes and reads registers whenever its wire field is 255. Masking is therefore
meant for streams 1 to 3, and a failed stream 0 link must be stopped ahead of the block with
``hit0_valid`` held low.

Power
=====

The power check of sign-off runs the testbench's workload (``test=workload``, func mode,
both clocks at their periods, 23.9 us) with activity from a run without cell delays, so
glitch power is left out. It runs at the typical corner only, and no figure exists for ss or
ff. The SRAM figures rest on the macros' typical-only view and are estimates, and so is every
total that includes them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Part
     - Power
   * - tt_025C_1v80
     - whole block, release 1.5 (run signoff-16)
     - 86.12 mW, an estimate
   * - tt_025C_1v80
     - standard cells (clock 12.7, sequential 17.1, combinational 9.9 mW)
     - 39.7 mW
   * - tt_025C_1v80
     - eight SRAMs (view 14.4 mW, allowance 32.0 mW)
     - 46.4 mW, an estimate

The SRAM share is counted in two parts. The first is what the macros' typical view gives for
the workload's activity, 14.4 mW for the eight macros (14.23 mW internal, 0.13 mW switching,
0.08 mW leakage) since release 1.2 gates the port clocks. The second is a flat 4.0 mW per
macro that the sign-off limits add (``power.macro_mw``), 32.0 mW. The block total is the
standard cells' 39.7 mW and both SRAM parts.

IR drop
-------

.. list-table::
   :header-rows: 1

   * - Net
     - Static IR drop
     - Limit
   * - ``VGND``
     - 0.034% (0.609 mV), an estimate, at ``u_pair_ram_3``
     - 3%
   * - ``VPWR``
     - 0.032% (0.583 mV), an estimate, at ``u_pair_ram_1``
     - 3%

The figures are those of release 1.5, run signoff-16 at commit 86b3670, and run release-1.5
gave the same on its build. The drop is static and is taken at the workload power of
86.12 mW at tt, the 4 mW per SRAM included, with each of the 91 met5 pin shapes of each net
as an ideal supply. Both the power and the drop rest on the SRAM's typical-only view, so
they are estimates. The worst points are the supply pins of pairing RAMs in the west
column. Any drop in the chip's grid up to the block's pin shapes is the chip's share of the
3% limit, which is not known here.

Supply pins
-----------

``VPWR`` and ``VGND`` are pins on met5 only, as horizontal straps across the core. The straps
feed the block's met4 straps (55.2 um pitch) down to the met1 rails, and drop onto each
SRAM's own met4 supply straps at both side edges of the macro.

.. list-table::
   :header-rows: 1

   * - Net
     - Shapes
     - Width
     - Centres (y from the die origin)
     - Extent (x)
   * - ``VGND``
     - 91
     - 1.6 um
     - 24.48 + 27.2 k um, k = 0 to 90 (24.48 to 2472.48)
     - 10.12 to 1662.90 um
   * - ``VPWR``
     - 91
     - 1.6 um
     - 38.08 + 27.2 k um, k = 0 to 90 (38.08 to 2486.08)
     - 10.12 to 1662.90 um

The straps of the two nets alternate every 13.6 um. The chip grid must join every strap of
both nets on met5, either at the strap ends 10.12 um inside the west and east die edges or
with straps of its own laid over them, because the IR figure assumes all 182 shapes are
supplied. The pattern is that of the abstract (``views/dedx_trigger.lef``) and of the
floorplan settings
(``met5_strap_width``, ``met5_strap_pitch``, ``met5_strap_offset``).

Views
=====

``make views`` writes the hand-off views of the routed block into ``build/views`` and checks
them against the routed DEF. ``make views-commit`` copies the abstract, the timing models and
the pin order into ``views``, where they are kept under version control. Every file is named
after the block, with the corner or mode where there is one. The views of releases 1.0 and
1.1 are in ``views`` and ``views/1.1`` of commit 6918bed, and ``views/1.1/dedx_trigger.lef``
is kept here as the pin reference of release 1.1.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``dedx_trigger.gds``
     - a copy of the routed GDS, with the kit's cell and SRAM layouts merged
   * - netlist
     - ``dedx_trigger.v``
     - a copy of the routed netlist
   * - abstract
     - ``dedx_trigger.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the met5 obstruction removed
   * - timing model, per corner
     - ``dedx_trigger_<corner>.lib``
     - ``write_timing_model`` in a session of its own for each corner, from the func-mode
       constraints and that corner's parasitics, with the controllers' enable gating checks
       left out
   * - parasitics, per corner
     - ``dedx_trigger_<corner>.spef``
     - a copy of the extraction
   * - constraints, per mode
     - ``dedx_trigger_<mode>.sdc``
     - ``write_sdc`` after reading the mode's constraints on the routed database, written at
       the 88 MHz grade, at which the layout is built
   * - pin order
     - ``pin_order.txt``
     - a copy of the floorplan's pin report (edge, layer, position and port)

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the modes func, shift and
capture. The written constraints name cells without their library, so that they can be read
with any corner's libraries. Their port budgets refer to the routed tree's mean arrival
through a register clock pin (``-reference_pin``), as the block was signed off.

Each timing model is written with one corner loaded and with propagated clocks, because with
several corners loaded a model can take the slow clock-to-output at the fast corner. The
constraints for the models leave out ``set_driving_cell``, because the model would count the
driver of the clock pins into every arc, and the chip's own drivers apply instead.
Exceptions with ``-through`` or ``-to`` are left out of the models' constraints.

The check fails on a missing or empty file, an abstract that lacks a port or differs from the
die size, a pin off its layers, an obstructed met5, a timing model without a port, a clock-pin
arc or its corner's voltage and temperature, a faster corner whose clock-to-output is not
below every slower one's at each output, a parasitics file without a net of two or more pins,
and a mode's constraints without a clock. ``make views-bad`` passes only if the check finds
both of its faults, an abstract without ``trg_valid`` and the ss model under the ff name.

Timing model
============

The timing models (``views/dedx_trigger_<corner>.lib``) stand in for the block when the chip
is timed. They were compared with the routed block at ss and ff in func mode, with every port
timed from an ideal edge at its pin and without the port budgets and driving cells. All 868
arcs of the two corners agree within the check's limits (model-arcs).

The top must time the model as follows:

* The model's setup and hold arcs already contain the block's 5% derates, but its
  clock-to-output arcs and its insertion figures are nominal. The top applies its own 5%
  cell-delay derate (0.95 early, 1.05 late) to the block instance, as the comparison does,
  and adds no check derate on top of the arcs. With the block's derates the ``clk_hit``
  insertion spans 1.165 to 3.332 ns at ss and 0.424 to 1.286 ns at ff, and that of
  ``clk_lnk`` 1.266 to 1.437 ns at ss and 0.485 to 0.587 ns at ff.
* The setup and hold arcs leave out the block's clock uncertainty, so the top applies its own
  at the model's pins. The minimum period includes the block's uncertainty.
* The minimum pulse width is pessimistic by 0.05 to 0.22 ns because the model leaves out the
  block's clock reconvergence pessimism removal. The high and low phases of both clocks are
  several times the requirement, so this costs the top nothing.
* Exceptions with ``-through`` or ``-to`` are left out of the model. ``scan_out[7:0]`` get
  ordinary output arcs from ``clk_hit`` and ``clk_lnk`` (late 3.572 to 6.879 ns at ss and
  1.244 to 2.503 ns at ff), where the block only bounds them with a ``set_max_delay`` from
  register to port. Because ``scan_out`` follows the last flop of each chain in func mode, the
  top must declare false paths to them in func mode.
* ``scan_in[7:0]`` and the resets have no hold arcs in the model, as in the block, but they
  lose their ``set_max_delay`` bounds and get setup arcs instead (``scan_in`` from ``clk_hit``
  at -1.967 to -1.013 ns, the resets at 0.139 to 2.173 ns at ss). The top treats the resets
  as asynchronous and ``scan_in`` as unused in func mode.
* ``scan_clk``, ``scan_en`` and ``test_mode`` have no arc in func mode, so shift mode is not
  covered by the model. The comparison covers func mode only.

The table gives for each port group the tightest figure of model and block and the largest
difference over the group's ports, which may lie at another port. Setup and hold are the
times the data must arrive before and stay after the clock edge at the pin, and clock to
output is the arrival at the pin after that edge. A difference is optimistic where the model
promises the top more than the block gives. Insertion differences count either way.

.. list-table::
   :header-rows: 1

   * - Ports or clock
     - Arc
     - Corner
     - Model (ns)
     - Block (ns)
     - Difference for the top (ns)
   * - hit streams (in)
     - setup
     - ss
     - 0.738
     - 0.740
     - 0.002 optimistic
   * - hit streams (in)
     - hold
     - ss
     - 0.606
     - 0.607
     - 0.002 optimistic
   * - hit streams (in)
     - setup
     - ff
     - 0.227
     - 0.227
     - equal
   * - hit streams (in)
     - hold
     - ff
     - 0.341
     - 0.341
     - 0.001 optimistic
   * - track records (in)
     - setup
     - ss
     - 0.586
     - 0.588
     - 0.002 optimistic
   * - track records (in)
     - hold
     - ss
     - 2.289
     - 2.289
     - 0.001 optimistic
   * - track records (in)
     - setup
     - ff
     - 0.073
     - 0.073
     - equal
   * - track records (in)
     - hold
     - ff
     - 0.873
     - 0.873
     - equal
   * - trigger words (out)
     - clock to output, late
     - ss
     - 4.411
     - 4.405
     - 0.006 pessimistic
   * - trigger words (out)
     - clock to output, early
     - ss
     - 2.492
     - 2.492
     - 0.002 pessimistic
   * - trigger words (out)
     - clock to output, late
     - ff
     - 1.560
     - 1.560
     - 0.002 optimistic
   * - trigger words (out)
     - clock to output, early
     - ff
     - 0.909
     - 0.908
     - 0.003 pessimistic
   * - ``clk_hit``
     - insertion, min and max
     - ss
     - 1.228, 3.173
     - 1.226, 3.173
     - 0.002
   * - ``clk_hit``
     - minimum period
     - ss
     - 12.293
     - 12.290
     - 0.003 pessimistic
   * - ``clk_hit``
     - minimum pulse width
     - ss
     - 1.786
     - 1.564
     - 0.222 pessimistic
   * - ``clk_hit``
     - insertion, min and max
     - ff
     - 0.447, 1.224
     - 0.447, 1.224
     - 0.000
   * - ``clk_hit``
     - minimum period
     - ff
     - 4.434
     - 4.430
     - 0.004 pessimistic
   * - ``clk_hit``
     - minimum pulse width
     - ff
     - 1.075
     - 0.962
     - 0.113 pessimistic
   * - ``clk_lnk``
     - insertion, min and max
     - ss
     - 1.333, 1.368
     - 1.332, 1.369
     - 0.000
   * - ``clk_lnk``
     - minimum period
     - ss
     - 7.159
     - 7.160
     - 0.001 optimistic
   * - ``clk_lnk``
     - minimum pulse width
     - ss
     - 1.361
     - 1.225
     - 0.136 pessimistic
   * - ``clk_lnk``
     - insertion, min and max
     - ff
     - 0.511, 0.558
     - 0.511, 0.559
     - 0.001
   * - ``clk_lnk``
     - minimum period
     - ff
     - 2.518
     - 2.520
     - 0.002 optimistic
   * - ``clk_lnk``
     - minimum pulse width
     - ff
     - 0.394
     - 0.342
     - 0.052 pessimistic

Release 1.2
===========

Release 1.2 has the function, ports, pin shapes, pin order, outline and supply pins of
release 1.1; ``make pin-shapes`` holds the 238 pins and 418 pin shapes of its abstract equal to
those of ``views/1.1/dedx_trigger.lef``, and ``views/pin_order.txt`` is unchanged. The
abstract's obstructions still cover the whole die on li1 to met4. Inside, the SRAM port clocks
of the bank RAMs and the pairing RAMs' write ports are gated, and the layout is new, so the
power, the clock insertion and the timing models change. The figures below are those of
run signoff-8 (commit 0e46676) and of ``make power-breakdown`` on its layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - power on the workload, tt (an estimate)
     - 98.17 mW
     - 86.47 mW (sign-off); 86.04 mW by the project's breakdown
   * - power on the workload, ss and ff (estimates, project's breakdown)
     - not computed
     - 78.83 mW and 91.36 mW
   * - of which the SRAM view, tt (an estimate)
     - 24.8 mW (release 1.0, signoff-5)
     - 14.2 mW, with 32.0 mW of allowance as before
   * - ``clk_hit`` insertion at ss, from the pin
     - 3.136 to 3.479 ns
     - 3.350 to 3.605 ns, over the 3.5 ns limit (``signoff/pending``)
   * - ``clk_hit`` clock tree arcs in the ss model, first table entry
     - 1.229 (min) and 3.176 ns (max)
     - 1.274 and 3.396 ns
   * - ``clk_lnk`` clock tree arcs in the ss model, first table entry
     - 1.333 and 1.368 ns
     - 1.170 and 1.204 ns
   * - worst setup and hold inside the block
     - +0.0148 and +0.0565 ns
     - +0.127 and +0.074 ns

The SRAM view gives the same power at every corner, so the ss and ff totals differ from tt
in the standard cells only. The static IR drop stays far below its limit (0.034% at
86.5 mW). A top that balanced its clock to the release 1.1 models must take the new clock
tree arcs, which place ``clk_hit`` about 0.2 ns later and ``clk_lnk`` about 0.16 ns earlier at
ss. The hit, track and trigger port arcs of the new models agree with the block within the
model-arcs check's tolerance (868 arcs, 0 failed).

Release 1.3
===========

Release 1.3 has the function, ports, pin shapes, pin order, outline and supply pins of
release 1.1; ``make pin-shapes`` holds the 238 pins and 418 pin shapes of its abstract equal to
those of ``views/1.1/dedx_trigger.lef``, and ``views/pin_order.txt`` is unchanged. Inside, each
clock controller selects its clock with an enable latch and three NAND gates in place of a
library clock gate and a ``mux2``, the tree is built anew from each clock pin through its
controller, and the layout is new (specification, section "Clock structure and insertion
budget"). The figures below are those of run signoff-12 (commit bf323f2) and of ``make
power-breakdown`` on the same layout in run signoff-11.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - ``clk_hit`` insertion at ss, from the pin, and skew
     - 3.350 to 3.605 ns, 0.255 ns
     - 2.881 to 3.161 ns, 0.280 ns
   * - ``clk_hit`` insertion at ff and skew
     - 1.259 to 1.356 ns, 0.097 ns
     - 1.106 to 1.240 ns, 0.135 ns
   * - ``clk_lnk`` insertion at ss and ff
     - 1.466 to 1.484 ns, 0.547 to 0.555 ns
     - 1.468 to 1.481 ns, 0.560 to 0.566 ns
   * - ``clk_hit`` clock tree arcs in the ss model, first table entry
     - 1.274 (min) and 3.396 ns (max)
     - 0.914 and 2.859 ns
   * - ``clk_lnk`` clock tree arcs in the ss model, first table entry
     - 1.170 and 1.204 ns
     - 1.057 and 1.112 ns
   * - clock pin load in the ss model, ``clk_hit`` and ``clk_lnk``
     - 37.1 and 51.0 fF
     - 56.4 and 70.5 fF
   * - power on the workload, tt (an estimate)
     - 86.47 mW
     - 86.97 mW (sign-off); 86.58 mW by the project's breakdown
   * - power on the workload, ss and ff (estimates, project's breakdown)
     - 78.83 and 91.36 mW
     - 79.33 and 91.92 mW
   * - worst setup and hold inside the block
     - +0.127 and +0.074 ns
     - +0.068 and +0.102 ns
   * - hit inputs: narrowest delay window at ss, hold cells
     - 0.42 ns, 630 cells
     - 1.008 ns, 475 cells

The ``clk_hit`` tree takes 12.25 mW at tt against 11.95 mW in release 1.2, and the idle window
(configuration words only) gives 75.04 mW at tt against 74.87 mW. The minimum arc of the
``clk_hit`` model is the lockup latch of chain 5, which is clocked at the controller's output.
The clock pins load the chip's drivers more, since the tree now starts with a large inverter at
each pin (the pin to controller stage of the specification). A top that balanced its clock to
the release 1.2 models must take the new clock tree arcs, which place the latest ``clk_hit``
sink 0.54 ns earlier at ss. The hit inputs need 0.3 ns less hold delay, so their windows are
wider. The hold cells are counted on the paths from the hit pins to their first gates in the
final netlists of both layouts, and the release 1.2 figures at ff and of the hit inputs come
from its layout rebuilt from commit 0e46676 (the same tree as signoff-8, 3.350 to 3.605 ns at
ss).

The test protocol keeps its steps, but the spacing between a change of ``test_mode`` and of
``scan_en`` is now given in time (63 ns, four ``clk_lnk`` cycles), and a capture takes at
least 94 ns (section `Test`_).

The func and capture constraints disable the arcs from the held select inputs of each
controller (the ``nand3``'s inverted select and the output ``nand2``'s ``scan_clk`` side),
because the timer would otherwise carry those inputs' slow slew into the clock edge. A top that
times the block flat reads the same lines in the written constraints. The timing models agree
with the block within the model-arcs check's limits (868 arcs at ss and ff, none failed). The
models leave out the gating check of each controller's enable latch, from which the writer took
a ``clk_lnk`` minimum period of 2.900 ns at ff where the block meets that check at 2.6 ns with
0.59 ns to spare (``runs/signoff-11.rst``). The ff model's minimum period is 2.400 ns, that of
the block's other paths.

Release 1.4
===========

Release 1.4 has the function, ports, pin shapes, pin order, outline and supply pins of release
1.3, and ``make pin-shapes`` holds its 238 pins and 418 pin shapes equal to those of release
1.1. Inside, the slot allocator reads its slot counts a cycle ahead, the trigger FIFO holds its
pointer copies at zero after the synchronizers, synthesis aims at 93.2% of each period, and
the layout is new (specification, section "Area"). Every cycle at the ports is as in release
1.3. The figures below are those of run signoff-13 (commit bf6c50d) and of ``make
power-breakdown`` on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - standard-cell area, placed cells
     - 535,196 um2, 47,110
     - 509,106 um2, 45,353
   * - power on the workload, tt (an estimate)
     - 86.97 mW (sign-off); 86.58 mW by the project's breakdown
     - 87.15 mW (sign-off); 86.49 mW by the project's breakdown
   * - power on the workload, ss and ff (estimates, project's breakdown)
     - 79.33 and 91.92 mW
     - 79.22 and 91.86 mW
   * - power in the idle window, tt (an estimate)
     - 75.04 mW
     - 75.38 mW
   * - ``clk_hit`` insertion at ss, from the pin, and skew
     - 2.881 to 3.161 ns, 0.280 ns
     - 2.764 to 3.006 ns, 0.242 ns
   * - ``clk_hit`` insertion at ff and skew
     - 1.106 to 1.240 ns, 0.135 ns
     - 1.035 to 1.147 ns, 0.112 ns
   * - ``clk_lnk`` insertion at ss and ff
     - 1.468 to 1.481 ns, 0.560 to 0.566 ns
     - 1.438 to 1.445 ns, 0.552 to 0.558 ns
   * - worst setup and hold inside the block
     - +0.068 and +0.102 ns
     - +0.374 and +0.137 ns
   * - skew of the port registers against the mean arrival, ss
     - within the 0.5 ns check
     - 0.089 ns (``clk_hit``), 0.007 ns (``clk_lnk``), 0.205 ns (``scan_clk`` in shift)

The port budgets of the specification are unchanged and met at every corner in every mode.
The worst setup path inside the block now starts at a hit port (``hit3_valid``, +0.374 ns at
ss), and the trigger outputs meet their 6.9 ns budget with 5.90 ns of slack at ss. A top
that balanced its clocks to the release 1.3 models must take the new clock tree arcs, since
the latest ``clk_hit`` sink is 0.155 ns earlier at ss. The block's minimum reset length stays 78.0 ns,
and it now also rests on the 6.0 ns bound of the FIFO's Gray paths (section `Resets`_). Both
resets must be applied after a test before the block is used in func mode. The area goal of
500,000 um2 and the power goal of 87.0 mW are not met, so release 1.4 is not signed off
(``signoff/pending``).

Release 1.5
===========

Release 1.5 has the function, ports, pin shapes, pin order, outline and supply pins of
release 1.4, and ``make pin-shapes`` holds its 238 pins and 418 pin shapes equal to those of
release 1.1. Inside, the slot allocator's look-ahead registers are clocked only ahead of a
hit, the layout carries spare cells for a later change in metal alone, and the final layout
keeps its decap cells (specification, sections "Hit buffers", "Spare cells" and "Decap").
Every cycle at the ports is as in release 1.4. The figures below are those of run flow4,
whose layout signoff-15 and signoff-16 rebuilt unchanged, and of ``make power-breakdown`` on
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - standard-cell area, placed cells
     - 509,106 um2, 45,353
     - 514,032 um2 (5,079 um2 of spares), 45,818
   * - power on the workload, tt (an estimate)
     - 87.15 mW (sign-off); 86.49 mW by the project's breakdown
     - 86.12 mW (sign-off); 85.77 mW by the project's breakdown
   * - power on the workload, ss and ff (estimates, project's breakdown)
     - 79.22 and 91.86 mW
     - 78.63 and 91.07 mW
   * - power in the idle window, tt (an estimate)
     - 75.38 mW
     - 74.60 mW
   * - ``clk_hit`` insertion at ss, from the pin, and skew
     - 2.764 to 3.006 ns, 0.242 ns
     - 2.546 to 3.095 ns, 0.549 ns
   * - ``clk_hit`` insertion at ff and skew
     - 1.035 to 1.147 ns, 0.112 ns
     - 0.970 to 1.180 ns, 0.210 ns
   * - ``clk_lnk`` insertion at ss and ff
     - 1.438 to 1.445 ns, 0.552 to 0.558 ns
     - 1.445 to 1.461 ns, 0.553 to 0.558 ns
   * - worst setup and hold inside the block
     - +0.374 and +0.137 ns
     - +0.326 and +0.135 ns
   * - decap cells in the final layout
     - none
     - 154,225 cells, 1,825,089 um2, about 6.4 nF (an estimate)
   * - spare cells
     - none
     - 176 clusters, 59 with a register, 881 cells

Three things change for the chip. Both resets must now be held for at least 124.7 ns, eight
``clk_lnk`` periods, in place of 78.0 ns (section `Resets`_), because the FIFO's reset
handshake needs 118.3 ns when its synchronizers take their third edge. At the end of a scan
test both resets are asserted before ``test_mode`` falls and held for that minimum after
func mode resumes. The earliest ``clk_hit`` sink, the write port of ``u_hit_ram_0``, is
clocked 0.22 ns earlier at ss than in release 1.4, so a top that balanced its clocks to the
release 1.4 models must take the new clock arcs. The port budgets of the specification are
unchanged and met at every corner in every mode.

The spare cells are listed in ``views/dedx_trigger_spares.txt`` with their cell, place,
orientation and tie net, for a change in metal alone on the routed database of this release,
which ``make final`` rebuilds in ``build/flow/final.odb``. A spare register used for
``clk_hit`` takes its clock from the nearest leaf of the ungated tree and must be timed with
its real arrival, and it is not scanned. The spares draw leakage only and are counted in the
standard-cell area.

Release 1.6
===========

Release 1.6 is release 1.5 with one change made in metal alone: bit 15 of register 0x02,
``veto_off`` (``doc/interface.rst``, "Registers"). While it is 1, bit 30 of every track word
is 0, so the level-1 trigger receives the track words of a calibration run with cosmic-ray
muons without the fast-track veto. The block still decides which tracks are fast, and a fast
track is never flagged. A write to 0x02 stores ``beta_scale`` and ``veto_off`` together, a
read of 0x02 returns both (bits 14 to 12 read 0), and both return to their defaults, 256
and 0, on ``rst_hit_n``. The edge from which a write applies to track words is in the
interface's table of requests that meet. Software that wrote 0x02 with bit 15 set, which
release 1.5 ignored, now switches the veto off.

The base layers are those of release 1.5: no cell was added, removed, moved or resized, and
the pins, their shapes and order, the outline and the power grid are unchanged. The change
uses 20 spare cells and reroutes 37 nets. The masks that change are li1, mcon, met1, via,
met2, via2 and met3, where the patch is routed, and via3 and met4, from which four wires and
their cuts of two rerouted nets are removed. via4 and met5 are unchanged. The figures below
are those of run eco-2d, the layout that the release rebuilds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - standard-cell area, placed cells
     - 514,032 um2, 45,818
     - 514,032 um2, 45,818 (20 spares now in use)
   * - power on the workload, tt (an estimate)
     - 86.12 mW
     - 86.04 mW
   * - ``clk_hit`` insertion at ss and skew
     - 2.546 to 3.095 ns, 0.549 ns
     - 2.546 to 3.096 ns, 0.549 ns
   * - worst setup and hold inside the block
     - +0.326 and +0.135 ns
     - +0.326 and +0.135 ns
   * - spare cells left
     - 881 cells, 5,078.6 um2
     - 861 cells, 4,959.8 um2

The timing models of release 1.6 (``views/1.6`` at commit 55322a6) differ from those of
release 1.5 by the small timing changes of the rerouted nets, and the abstract only in the
order in which it lists the supply pins. The spare
list of release 1.6 leaves out the spares in use. ``make signoff`` rebuilds the release 1.5
database and this change on it.

Release 2.0
===========

Release 2.0 is one layout signed off at two speed grades. The main grade runs at the clocks
above. The 88 MHz grade runs ``clk_hit`` at 11.341 ns (88.18 MHz) and ``clk_lnk`` at
14.175 ns (70.55 MHz), 10% faster, with ``scan_clk`` unchanged and ``clk_hit`` still twice
the bunch clock. A chip uses the grade's constraints by setting ``SPEED_GRADE=88mhz`` before
reading ``constraints/func.sdc``, ``shift.sdc`` or ``capture.sdc``. Both grades have the
same pins, pin shapes and order (those of release 1.1, ``make pin-shapes``), outline, supply
pins, timing models and abstract, and every cycle at the ports is as in release 1.6. Register
0x02 bit 15, ``veto_off``, is now an ordinary scanned register in the RTL. The figures are
those of run signoff-18 at commit bab39ec and the project's own checks in that run; power,
IR drop and every figure through the SRAMs rest on its typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main grade
     - 88 MHz grade
   * - clocks ``clk_hit``, ``clk_lnk``
     - 12.475 ns, 15.593 ns
     - 11.341 ns, 14.175 ns
   * - hit port budget, maximum from the mean arrival; minimum from the pin edge
     - 8.1 ns; 1.0 ns
     - 7.372 ns; 1.0 ns
   * - track port budget, maximum
     - 5.0 ns
     - 4.546 ns
   * - trigger port budget, maximum
     - 6.9 ns
     - 6.273 ns
   * - worst setup and hold inside the block, all modes, ss and ff
     - +0.465 and +0.133 ns
     - +0.059 and +0.133 ns
   * - power on the workload at tt (an estimate)
     - 87.20 mW (target 88.3 mW)
     - 95.88 mW (target 97.1 mW)
   * - static IR drop, worst rail (an estimate)
     - 0.034% (0.609 mV)
     - 0.037% (0.669 mV)
   * - latency, bench, record to ``trg_valid``
     - 532.1 ns, 39.38 ``clk_hit`` cycles
     - 484.7 ns, 39.38 ``clk_hit`` cycles
   * - ``clk_hit`` insertion at ss, skew
     - 2.807 to 3.044 ns, 0.237 ns
     - the same
   * - ``clk_lnk`` insertion at ss, skew
     - 1.351 to 1.365 ns, 0.014 ns
     - the same

The insertion and skew do not depend on the grade. Release 1.5's 0.549 ns of ``clk_hit`` skew
came from a gated SRAM write port clocked 0.35 ns early, and the tree stage now brings every
early SRAM clock pin to the mean sink (specification, "Clock structure and insertion
budget"). The standard-cell area is 525,015 um2 against release 1.6's 514,032 um2, with 1,120
spare cells of 7,086.8 um2 (``views/dedx_trigger_spares.txt``), so every cell lies within
300 um of two spare registers.

No cycle at the ports changed, and the interface holds at both grades. At the end of a test
both resets must now be held 171.5 ns after ``scan_en`` falls, and a reset applied in shift or
capture mode runs no FIFO handshake. The hit ports' windows are 0.406 ns narrower at the 88 MHz
grade on their setup side, so a chip that runs the grade must meet the grade's port maxima.
Releases 1.5 and 1.6, with their views, rebuild from a checkout of commit 55322a6.

Release 2.1: compact layout
===========================

Release 2.1 adds a second layout of release 2.0's netlist, ``dedx_trigger_compact``, for a
square slot of 1,880 x 1,880 um, signed off at the main grade alone. The release 2.0 layout
stays as it is, with its views in ``views/``, and the compact layout's views are in
``views/compact/`` (abstract, timing models at ss, tt and ff, pin order and spare list). Both
layouts have the same ports, pin order and layers, clocks, constraints, modes, resets and test
procedure, and every cycle at the ports is as in release 2.0. The figures are those of the
compact layout's sign-off run compact-5 and the project's own checks on it. Power, IR drop and every figure through
the SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact layout
     - Release 2.0 layout
   * - die
     - 1,879.56 x 1,879.52 um (3.533 mm2)
     - 1,673.02 x 2,499.68 um (4.182 mm2)
   * - core, origin in the die
     - 1,859.32 x 1,857.76 um at 10.12, 10.88 um
     - 1,652.78 x 2,477.92 um at 10.12, 10.88 um
   * - utilization at the start
     - 54.90%
     - 46.35%
   * - worst setup and hold, all modes, ss and ff
     - +0.072 and +0.133 ns
     - +0.465 and +0.133 ns
   * - power on the workload at tt (an estimate)
     - 86.74 mW
     - 87.20 mW
   * - static IR drop, worst rail (an estimate)
     - 0.032% (0.581 mV)
     - 0.034% (0.609 mV)
   * - ``clk_hit`` insertion at ss, skew
     - 2.855 to 3.089 ns, 0.234 ns
     - 2.807 to 3.044 ns, 0.237 ns
   * - ``clk_lnk`` insertion at ss, skew
     - 1.376 to 1.387 ns, 0.010 ns
     - 1.351 to 1.365 ns, 0.014 ns
   * - standard-cell area, spares
     - 513,640 um2, 940 spare cells of 6,291.0 um2
     - 525,015 um2, 1,120 spare cells of 7,086.8 um2

The compact layout's tightest check is the reset bypass in test modes, where ``rst_hit_n``
reaches the farthest flop of its domain 0.072 ns inside the constraints' 10 ns bound at ss.
The hit inputs meet their port budgets with at least 0.217 ns of setup and 0.315 ns of hold
slack at ss.

Signal pins lie on the die edge with the shapes and layers of the main layout, met3 on the
west and east edges and met2 on the south edge, and release 1.1's order along each edge
(``make pin-shapes`` with ``LAYOUT_VARIANT=compact``). Their centres, in um from the die's
lower left corner:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Centre
   * - west
     - ``hit0_valid``, ``hit0_data[0]`` to ``[31]``
     - y 423.98 to 512.38
   * - west
     - ``hit1_valid``, ``hit1_data[0]`` to ``[14]``
     - y 880.26 to 921.74
   * - west
     - ``rst_hit_n``, ``clk_hit``
     - y 927.18, 933.30
   * - west
     - ``hit1_data[15]`` to ``[31]``
     - y 938.74 to 982.94
   * - west
     - ``hit2_valid``, ``hit2_data[0]`` to ``[31]``
     - y 1348.10 to 1436.50
   * - west
     - ``hit3_valid``, ``hit3_data[0]`` to ``[31]``
     - y 1779.22 to 1867.62
   * - south
     - ``trk_valid``, ``trk_data[0]`` to ``[38]``
     - x 907.35 to 1014.99
   * - south
     - ``scan_clk``, ``scan_en``, ``test_mode``
     - x 1034.77, 1037.53, 1040.29
   * - south
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - x 1043.05 to 1084.45
   * - east
     - ``trg_valid``, ``trg_data[0]`` to ``[17]``
     - y 878.90 to 928.54
   * - east
     - ``rst_lnk_n``, ``clk_lnk``
     - y 933.98, 940.10
   * - east
     - ``trg_data[18]`` to ``[39]``
     - y 945.54 to 1003.34

West pins are centred at x 0.40 um, east pins at x 1879.16 um and south pins at y 0.245 um,
and ``views/compact/pin_order.txt`` lists all 236. The supply pins are met5 shapes over the
block's horizontal straps, as in the main layout. Signals use met1 to met4, so the chip may
route over the compact layout on met5 only.

Release 2.2
===========

Release 2.2 changes the order in which readback and error words leave. The packet decoder
keeps them in two places in the order of their requests (the edge that registers the read or
the dropped record), and words of one cycle may leave in either order. A second readback
word is held while the FIFO is not full, so a read at least two cycles after the previous one
is never dropped while the FIFO is not full in its cycle and the one before, and an error
word held beside it is then dropped and counted (interface, "Where requests meet"). Reads
still must be at least two cycles apart. No other cycle at the ports changed, and the pins,
pin shapes and order, outlines, supply pins, clocks, constraints, modes and test procedure
are those of release 2.1. Both layouts are new runs of the changed netlist, so the abstracts,
timing models and spare lists in ``views/`` and ``views/compact/`` are new. The figures are
those of run signoff-22 at commit fa5e06b; power, IR drop and every figure through the SRAMs
rest on the typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main layout, main grade
     - Main layout, 88 MHz grade
     - Compact layout
   * - worst setup and hold inside the block, all modes, ss and ff
     - +0.069 and +0.126 ns
     - +0.069 and +0.126 ns
     - +0.555 and +0.131 ns
   * - power on the workload at tt (an estimate)
     - 86.17 mW
     - 94.74 mW
     - 85.67 mW
   * - static IR drop, worst rail (an estimate)
     - 0.034% (0.609 mV)
     - 0.037% (0.670 mV)
     - 0.032% (0.581 mV)
   * - ``clk_hit`` insertion at ss, skew
     - 2.708 to 2.980 ns, 0.271 ns
     - the same
     - 2.728 to 2.987 ns, 0.259 ns
   * - standard-cell area, spares
     - 523,839 um2, 1,133 spare cells of 7,225.7 um2
     - the same
     - 516,729 um2, 935 spare cells of 6,302.3 um2

The worst setup check of the main layout at both grades is the reset bypass in test modes,
``rst_hit_n`` to the edge pairing's registers, which does not depend on the grade.

