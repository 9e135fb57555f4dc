ECO 1: stream enable register
=============================

Release 1.1 adds the register ``stream_enable`` (dE/dx trigger block: specification, section
"Stream masking") to the routed database of release 1.0 as an ECO. ``make eco-layout`` applies
``eco/stream_enable_rtl.patch`` and ``eco/stream_enable_tb.patch`` to a copy of the RTL and
bench, synthesizes the copy with the release's script, builds the changed cones into the
routed database of the release (``eco/patch_stage.tcl``), routes incrementally, repairs the
last paths on the extracted patch (``eco/fix_stage.tcl``) and finishes with the release's
stage, GDS and views. The run named eco-1 below is ``make eco-signoff`` in the working
checkout of commit a701a55, whose release 1.0 database came from the same scripts as run
signoff-5.

Bench before the RTL
--------------------

The bench patch was written from the specification and run first on the release 1.0 RTL,
where six of the twelve runs fail at their first new case, and the six runs without new
cases pass. ``make eco-bench-release`` repeats this:

::

    config: BENCH FAIL readback word 8280000000, expected 828000000f (request in cycle 290)
    contention: BENCH FAIL readback word 8500000070, expected 8500000000 (request in cycle 5491)
    slots: BENCH FAIL track word 638700024a, expected 63858001eb (request in cycle 3688)
    edges: BENCH FAIL track word 60808000a0, expected 6080800c80 (request in cycle 26794)
    resets: BENCH FAIL readback word 8280000000, expected 8280000002 (request in cycle 9251)
    reset_sweep: BENCH FAIL readback word 8280000000, expected 828000000f (request in cycle 9385)
    eco-bench-release: the new cases fail on the release 1.0 RTL as intended, the other runs pass

Register 0x05 reads 0 in release 1.0, the noise on a masked stream is taken (112 orphans
where none are expected), and edges sent while masked pair. On the patched RTL all twelve
runs pass, with line and branch coverage of 99.8% and 99.6% and both drawn mutants killed.

The patch
---------

``eco/cone_patch.py`` compares the two syntheses. Their structure differs in 3,592 register
inputs, because synthesis restructures the whole netlist for a small change, so the inputs
are compared on 65,536 random patterns of the same register and port values instead. Eight
inputs differ: ``word_valid`` of the four streams and bits 0 to 3 of the readback data. Each
is rebuilt in front of its released logic, which stays as it is:

.. list-table::
   :header-rows: 1

   * - Register input
     - New function
     - Cells
   * - ``u_hit_input_k.word_valid``, streams 1 to 3
     - AND of the released input and ``stream_enable[k]``
     - ``and2``
   * - ``u_hit_input_0.word_valid``
     - AND of the released input and (``stream_enable[0]`` or wire 255 on the port)
     - ``and2``, ``o21bai``, two ``nand4``
   * - ``u_packet_decoder.readback_data[3:0]``
     - the released read mux, or ``stream_enable`` at address 0x05
     - four ``mux2``, address decode of 3 cells
   * - ``u_config_registers.stream_enable[3:0]``
     - new registers, set by reset, written at 0x05
     - four ``sdfstp``, six cells of write enable

The patch is 24 cells on 55 nets and removes none. Two first attempts were given up: the
new cones built whole added 523 cells and removed 409, and with the released nets of equal
value reused, 293 and 398, mostly hold delay cells of the input paths that the old cones
held.

Size targets
------------

The patch is 24 cells (20 gates and the four flops) on 55 nets, of which 24 are new and 31
are released nets that gain a load or lose their register input. The ECO's targets follow
from that size:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Derivation
   * - cells added
     - 244
     - the 24 cells of the patch, and at most 4 repair cells (repeaters, antenna load
       buffers, slew and hold cells) on each of its 55 nets, which run up to 2 mm between
       the stream 0 channel, the configuration registers and the four input channels
   * - cells removed
     - 0
     - the patch removes none
   * - cells resized
     - 8
     - one delay or gate cell on each of the 8 rewired register inputs
   * - start cells moved
     - 8
     - only resized cells are placed again
   * - nets rerouted
     - 860
     - the 55 nets of the patch and the one output net of each of up to 220 repair cells,
       and up to twice as many neighbours again for the router's detours

What failed on the way
----------------------

* The layout tool's Tcl has no JSON reader, so the patch is also written as a Tcl list.
* The first placement check failed on tie cell padding, which the release keeps only during
  its own legalization. The padding now holds while new cells are legalized and is dropped
  before the check.
* After the first incremental route, setup missed by 0.007 ns at
  ``u_slot_allocator.slot_count[475]``, a released path that the router had moved. Setup is
  now repaired to the release's ECO margin of 0.05 ns before routing, and a second stage
  repairs the extracted patch to 0.04 ns.
* The first sign-off of the patched layout failed ``electrical`` on two counts. The new
  flops shared one scan enable net, which then reached 1.36 ns of slew at ss on 17 pins, and
  the stream 0 decode met ``hit0_data[31:24]`` with no buffer between. Each new flop now takes
  the nearest scan enable leaf, the test pin trees are repaired with the pins free, and new
  logic on an input port gets a ``buf_2`` of its own.
* Tapping the decode after the ports' own buffers instead loaded their hold delay, and setup
  missed by 0.061 ns at ``u_hit_input_0.word_valid``. The separate buffers replaced that.

Layout
------

The four flops start at the mean of the cells that they drive and read, join the nearest
leaf of the ``clk_hit`` tree (10 to 47 um from its driver) and enter chain 3 behind
``u_edge_pairing_2.sweeping``. Every released cell stays locked except those that a repair
resizes. The repairs of the two stages inserted 105 repeaters, 8 slew buffers and one hold
cell on the new nets, which run up to 2 mm from the stream 0 channel to the configuration
registers and the four input channels, and antenna repair added 89 load buffers and 41
diodes. Incremental detailed routing ended with no
violations, and so did the fix stage, which swapped one delay cell of ``hit0_data[27]``.

Figures
-------

Before is run signoff-5 (release 1.0), after is run eco-1. Both are sign-off's figures
except where the table names the project's checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - setup, ss, worst mode (ns)
     - +0.027
     - +0.015
   * - hold, ss / ff (ns)
     - +0.061 / +0.126
     - +0.057 / +0.126
   * - ``clk_hit`` insertion at ss, clock tree check (ns)
     - 3.132 to 3.476
     - 3.136 to 3.479
   * - ``clk_hit`` skew at ss, clock tree check (ns)
     - 0.344
     - 0.343
   * - ``clk_hit`` sinks
     - 8,573
     - 8,577
   * - scan chains (flops)
     - 1,078 to 1,079
     - 1,078 to 1,082
   * - synthesized cells
     - 33,285
     - 33,200
   * - cells added, removed, resized, moved
     - 
     - 235, 0, 4, 1
   * - nets rerouted
     - 
     - 715
   * - power at tt, estimate (mW)
     - 98.1
     - 98.2
   * - static IR drop
     - 0.035%
     - 0.035%
   * - DRC, LVS, antennas
     - clean
     - clean

The cells added leave out the 41 antenna diodes, which sign-off does not count. The moved
cell is ``hold16660``, a delay cell of ``hit2_valid`` that the first stage resized and
legalized 5 um away. The sign-off run passed every check except ``record``, which had no
row for the ECO's configuration yet. The project's own checks passed on the final netlist
and database of the ECO and failed on each bad input.

Not checked
-----------

The bench of this run had no case of noise with wire 255 on a masked stream 0 and none of
the 616-cycle clean restart (review rows 40 and 41). Both were added to the ``config`` and
``edges`` runs afterwards and pass on the patched RTL (run release-1.1); the layout does not
depend on them. No case masks a stream in shift or capture mode. The
equivalence checker was not run on the ECO's final netlist; sign-off's ``equiv`` and ``rtl``
checks prove it against the patched synthesis and RTL.
