Speed grade layouts grade-3
===========================

The review of the changed specification (``doc/design_review.rst``, rows 90 to 103) asked for
three changes that reach the layout: a synthesis aim taken from the build grade's period
(row 98), a clock controller reset gated by ``scan_en`` as well (row 103), and, for its
hit-window terms (row 97), a second look at the narrowest hit inputs. Three layouts followed
layout g7 of ``grade-2.rst``, each from synthesis on eight threads (CPUs 0 to 7), with the
flow's own reports.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change against the one before
     - Setup; hold ss, ff (ns)
     - ``clk_hit`` insertion, skew at ss (ns)
     - Narrowest hit window at ss (ns)
   * - g7
     - (``grade-2.rst``)
     - +0.090; +0.235, +0.139
     - 2.758 to 3.032, 0.274
     - 0.755
   * - g8
     - synthesis aim 92.6%
     - +0.068; -0.029, +0.139
     - 2.846 to 3.125, 0.279
     - 0.644
   * - g9
     - controller reset gated by ``scan_en``
     - +0.027; +0.042, +0.135
     - 2.969 to 3.204, 0.235
     - 0.512
   * - g10
     - stream 0's wire decode behind its input register
     - +0.046; +0.144, +0.137
     - 2.962 to 3.254, 0.292
     - 0.549
   * - g10, ECO again
     - hit input centring over both paths, with pairs of swaps
     - +0.068; +0.144, +0.137
     - 2.962 to 3.254, 0.292
     - 0.549
   * - g11
     - register clusters chosen to cover the SRAM pins too
     - +0.086; +0.220, +0.133
     - 2.807 to 3.044, 0.237
     -

The hit windows
---------------

In g8 the hold miss at ss was ``u_hit_input_0.word_valid``, reached from ``hit0_data[24]``
to ``[31]`` through stream 0's configuration wire decode::

   hit0_data[26] (in)                                1.023
   port_buffer12965/X (sky130_fd_sc_hd__buf_6)       1.233
   _49865_/Y (sky130_fd_sc_hd__nand4_1)              1.373
   _49867_/Y (sky130_fd_sc_hd__o21bai_1)             1.546
   hold13919/X (sky130_fd_sc_hd__clkdlybuf4s50_1)    2.246
   _49868_/X (sky130_fd_sc_hd__and3_4)               2.505
   hold14767/X (sky130_fd_sc_hd__buf_2)              2.702
   u_hit_input_0.word_valid$_DFF_PP0_/D              -0.018 slack (VIOLATED)

The centring step had swapped ``hold13919``, which all eight wire bits share, to mend
``hit0_data[31]`` alone. From g9 on the wire bits' longest path ran into their own word bits
and their shortest into ``word_valid``, 0.44 ns apart in one input. Stream 0 now registers its
enable bit with the word and decodes the wire behind the register, so each hit pin reaches
one register, and the ECO stage keeps a swap only if it helps the worst input through the
cell. Where one cell's step overshot (``hit3_data[6]``: two ``dlygate4sd3_1`` of 1.16 and
1.21 ns, setup +0.047 ns, hold +0.229 ns), a pair of swaps centred it (a ``clkdlybuf4s50_1``
for one delay cell and a ``buf_1`` for the port buffer). Every hit input then met the flow's
targets of +0.07 ns setup and +0.08 ns hold but ``hit0_data[25]`` at +0.068 ns.

Spare registers
---------------

A first ``make signoff`` of g10's commit stopped at the floorplan check of the final layout::

   FAIL second spare register: farthest cell rebuffer13559 at 304.8 um from its second-nearest spare register (at most 300)

The inverter, added by setup repair on global routes, stood beside ``u_hit_ram_3`` in the east
channel at (1,573, 2,040 um), where no cell stood at placement, so the register choice had not
covered it. The register clusters now cover the SRAMs' pins twice as well: 96 registers in
place of 94, 7,086.8 um2 of spares, and on g11 every cell within 247.8 um of its second
register. That run was stopped once this was found; its sign-off of the main grade had then
passed every check it had reached.

The tree
--------

The routed insertion still moved by 0.2 ns between these layouts of nearly one netlist (mean
sink at ss 2.920 ns in g7, 3.088 ns in g10), and the hit windows' hold side moved with it.
All stayed within 3.3 ns and 0.5 ns of skew.

Not run
-------

These layouts had no complete sign-off run, DRC or LVS. The sign-off of release 2.0 ran on
g11's commit (``signoff-18.rst``).
