Clock tree stages
=================

The layout of sign-off run signoff-3 met the 3.5 ns insertion limit in both domains, but
two stages of the planned split were over their budget at ss. ``make clock-tree`` on that
layout gave (latency from the clock pin, midway between early and late, in ns):

::

    clock    corner         sinks     min     max    mean    skew    to_occ       occ    tree
    clk_hit  ss_100C_1v60    8365   3.172   3.426   3.311   0.254     0.625     0.723   2.079
    clk_hit  ff_n40C_1v95    8365   1.189   1.317   1.256   0.128     0.248     0.240   0.829
    clk_lnk  ss_100C_1v60      68   1.647   1.657   1.653   0.010     0.623     0.695   0.339

The clock path to the latest register of ``clk_hit`` at ss, from the routed database with the
ss parasitics, is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Delay at ss (ns)
   * - port driver (the assumed ``buf_4``) into the first inverter
     - 
     - 0.160
   * - pin to controller, about 900 um
     - ``clkinv_16`` at the pin, ``clkinv_8`` at the controller
     - 0.433
   * - controller A
     - ``sdlclkp_1`` gate (0.250), ``mux2_4`` (0.436)
     - 0.686
   * - tree from the controller's mux to the leaf
     - eight inverter levels over about 1.3 mm
     - 1.569
   * - functional clock gate at the leaf
     - ``sdlclkp_4`` driving seven flops
     - 0.405

The controller sits at the centroid of the ``clk_hit`` registers, so the wire from the pin on
the west edge spans half the core's width, and the tree below it has to reach corners about
1.3 mm away in Manhattan distance. Eight inverter levels of 0.11 to 0.28 ns each at ss are
what that distance takes with the inverters of ``settings/cts.tcl``, and the leaf gate's
0.4 ns comes on top for every gated register, with the ungated registers delayed to match.

Trials
------

Four trials rebuilt only the tree stage from the placed database of the same layout, each
with four threads, and compared the tree report after repair (placement parasitics, so
about 0.07 ns below the routed figures):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_hit ss min / max / mean (ns)
     - skew (ns)
     - leaf drivers
   * - base
     - settings as committed
     - 3.147 / 3.323 / 3.243
     - 0.176
     - 445
   * - a
     - sink clusters of 40 within 150 um
     - 3.324 / 3.564 / 3.475
     - 0.240
     - 798
   * - b
     - sink clusters of 64 within 220 um
     - 3.103 / 3.397 / 3.286
     - 0.294
     - 567
   * - c
     - controller gate ``sdlclkp_4`` and mux ``mux2_8``
     - 3.365 / 3.560 / 3.486
     - 0.195
     - 
   * - d
     - controller gate ``sdlclkp_4``, mux ``mux2_4``
     - 3.384 / 3.564 / 3.494
     - 0.180
     - 

Smaller clusters add a level. Larger clusters remove none, because the levels follow the
distance from the controller and not the number of leaves, and they raise the skew. A larger
controller gate loads the pin's inverter more and adds more than it saves. None of these
trials gained.

Re-closed layout
----------------

The netlist with aged pairing entries has 208 more flops (8,573 clock sinks). Its first
layout at eight threads missed setup by 0.736 ns on the hit inputs, with the hit tree's mean
at 3.73 ns after the tree stage. The tree report showed 650 leaf drivers and up to 13 levels
where the earlier layout had 445 and 7, and the difference came from the tree builder's own
copies of clock gates: the same placed database without them gave a mean of 3.31 ns. With
those copies left off, the layout met every check (run trial-2 below). Its latest register
then sat behind a track queue clock gate with fewer than 40 registers spread over 480 um,
for which the builder had built four levels below the gate. The flow now also copies a gate
by location when its registers span more than 300 um:

.. list-table::
   :header-rows: 1

   * - Trial, aged netlist, tree stage
     - Change
     - clk_hit ss min / max / mean (ns)
     - skew (ns)
   * - trial-1
     - builder's gate copies on (as committed before)
     - 3.634 / 3.783 (builder's report)
     - 0.149
   * - trial-2
     - builder's gate copies off
     - 3.149 / 3.436 / 3.313
     - 0.286
   * - span 120 um
     - 69 gates copied into 290 more
     - 3.471 / 3.676 / 3.601
     - 0.204
   * - span 300 um
     - 18 gates copied into 74 more
     - 3.167 / 3.384 / 3.280
     - 0.217
   * - span 600 um
     - 12 gates copied into 48 more
     - 3.242 / 3.408 / 3.328
     - 0.166
   * - ``-max_skew`` 0.2 or 0.15
     - tighter skew bound
     - 3.262 / 3.518 / 3.437
     - 0.256

The routed layout with a span of 300 um (run signoff-5) gave at ss 3.132 to 3.476 ns on
``clk_hit`` (skew 0.344 ns), split into 0.567 ns from the pin to the controller, 0.735 ns
through it and 2.175 ns of tree. Against the earlier layout the tree's latest arrival moved
from 3.426 to 3.476 ns with 2.5% more sinks, and the margin to the 3.5 ns limit is 24 ps.
The latest register is a configuration register behind its clock gate, whose 0.41 ns comes
on top of its leaf. No further tree change was found that lowers the latest arrival, so the
specification's stage budget is revised to this split.

Hit input window
----------------

The hit inputs' minimum delay of 1.0 ns counts from the port edge, so the full insertion is
held against it. At ss that needs about 2.3 ns of delay on each hit input, which is what the
flow's hold repair builds, and setup at ss then allows about 3.2 ns. At ff the same paths take
0.88 to 1.02 ns, of which 0.29 to 0.34 ns is needed for hold at ff, so hold at ff keeps
0.55 to 0.73 ns in hand and hold at ss is the side of the window that binds. Each 0.1 ns of
insertion at ss that the tree gave back would widen the window at ss by 0.1 ns. The figures
are from the flow's window report (``reports/final_windows.rpt``) of the layout of
signoff-3.

On the re-closed layout (signoff-5) the 132 hit inputs take 0.81 to 1.04 ns at ff, of which
0.24 to 0.37 ns is needed for hold at ff, so 23 to 45% of each path at ff is hold delay and
0.50 to 0.77 ns of hold margin is left there. At ss they take 2.31 to 3.32 ns against a
window of 2.14 to 3.37 ns; the narrowest input (``hit2_data[1]``) keeps 0.039 ns of setup
and the narrowest hold at ss is 0.061 ns.
