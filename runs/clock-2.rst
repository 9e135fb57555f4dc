Clock structure clock-2
=======================

Release 1.2 met its power goal but missed the insertion limit: the routed ``clk_hit`` tree
of run signoff-8 spans 3.350 to 3.605 ns at ss (midway between early and late, as the
clock-tree check reads it), against the 3.5 ns of the statement of work. This record
reports that tree level by level, and then the layouts that decided the structure of
release 1.3. Each layout ran the whole flow on eight threads. Tree stage figures are the
flow's ``cts_tree.rpt`` on placement parasitics, and routed figures are ``make clock-tree``
and the flow's ``final_timing.rpt`` on extracted parasitics.

The tree of release 1.2
-----------------------

``make clock-levels`` on the signoff-8 layout (``CHECK_OUTPUT_PIN=u_mux.u_cell/X``, since
that controller still had a ``mux2``) walks the tree from controller A's output. Times are
latest arrivals at ss with the late derate.

::

    # controller output u_occ_hit.u_mux.u_cell/X at 1.341 ns
    level cells masters                                      fanout_avg fanout_max wire_um_avg cell_ns_avg out_latest
        1     2 clkbuf_2:1 clkinv_16:1                            2.0        3     412.9     0.241     1.613
        2     3 clkinv_8:3                                        1.7        2     231.0     0.247     1.909
        3     5 clkinv_8:3 inv_16:2                               1.2        2     155.5     0.160     2.102
        4     6 clkinv_16:2 clkinv_8:1 inv_16:3                   1.7        2     600.0     0.217     2.375
        5    10 clkinv_16:7 clkinv_8:2 inv_16:1                   2.4        5     418.3     0.247     2.742
        6    24 clkinv_16:11 clkinv_8:8 inv_16:5                  4.2       17     348.0     0.207     3.022
        7   100 clkinv_16:3 clkinv_8:13 inv_16:8 sdlclkp_2:42 sdlclkp_4:34      1.1        4      34.0     0.372     3.504
        8   110 clkinv_16:13 clkinv_8:85 inv_16:12                2.9       24     144.9     0.166     3.645
        9   316 clkinv_16:33 clkinv_8:53 inv_16:55 sdlclkp_2:120 sdlclkp_4:55      5.8       31      96.4     0.318     3.779
       10   324 clkinv_16:8 clkinv_8:170 inv_16:146              11.4       34     146.3     0.164     3.705
       11   253 clkinv_16:39 clkinv_8:170 inv_16:30 sdlclkp_1:13 sdlclkp_2:1     12.9       39     197.2     0.151     3.734
       12    16 clkinv_16:1 clkinv_8:5 inv_16:10                 21.8       38     217.4     0.151     3.660

    group         sinks depth_min depth_max latency_min latency_mean latency_max
    ungated        3663        11        13     3.541     3.635     3.711
    gated          4766        10        12     3.550     3.646     3.785
    hit_input       132        11        13     3.558     3.605     3.662
    sram_gated       12        10        12     3.573     3.656     3.713
    sram_direct       4        11        11     3.518     3.576     3.607

Depth counts the cells from the controller to the sink. The midway latencies at ss fall in
50 ps bins from 3.35 to 3.60 ns (371, 2,267, 4,537, 1,151, 233 and 18 sinks), and at ff from
1.25 to 1.35 ns. The latest register, ``g_engine[1].u_sort_engine.sum_recip[3]``, is reached
through six inverter levels of the builder's H-tree (527, 223 and 508 um spans at 0.25 to
0.37 ns each), a leaf inverter, a sort engine gate copy 384 um away (0.453 ns) and two
inverters that the builder placed behind that gate (0.31 ns). The stages at ss were
0.597 ns from the pin to the controller (the port's ``buf_4`` and two ``clkinv_8`` across
812 um), 0.681 ns through the controller (``sdlclkp_1`` 0.307 ns, ``mux2_8`` 0.408 ns late)
and 2.327 ns of tree.

Ten or more levels come from the gates. The builder builds a tree of its own on every net
behind a gate, at least a root and a leaf inverter even for 13 registers, so a gated
register sits a gate and two inverters below its leaf. The builder then balances every
other register to that depth (CTS-0927: ``clk_hit`` reaches a clock gate 2,842 ps before its
last register), with short chains of small inverters as delay (levels 3 and 7, fanout 1.1
to 1.2). Of the 0.6 ns skew allowance the builder spent 0.255 ns at ss and its own
``-max_skew`` of 0.3 ns bounded it. The 1.0 layout's count of seven to eight levels was read
before the gates were copied by location; that layout was not rebuilt here.

Trials on the release 1.2 placement
-----------------------------------

The tree stage alone was run from the 1.2 placement with the 1.2 controller. These trials
only ran the tree stage, so their slew figures are the builder's own estimate at ss.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the 1.2 flow
     - Tree stage latency (ns)
     - Skew (ns)
     - Largest slew at a register
   * - e0
     - none
     - 3.356 to 3.537
     - 0.181
     - 163 ps
   * - e1
     - gate copies of 20 registers within 150 um, tree built on the controllers' outputs
       only, so none behind a gate
     - 3.214 to 3.477
     - 0.262
     - 516 ps
   * - e2
     - e1's copies, builder told to ignore the gates' delay
     - 3.033 to 3.827
     - 0.793
     - 161 ps
   * - e4
     - e1 with every gate at ``sdlclkp_4``
     - 3.059 to 3.277
     - 0.217
     - 512 ps
   * - e3
     - e4 with controller A at the pin
     - 3.152 to 3.356
     - 0.204
     - 512 ps
   * - e6
     - e4 with copies of 12 registers within 80 um
     - 3.030 to 3.327
     - 0.297
     - 302 ps

A skew limit of 0.5 ns in place of 0.3 gave e4's tree cell for cell. Building the tree on
the controllers' outputs alone lets the builder hang each gate where its delay replaces two
inverter levels, and took 0.26 ns off the tree stage. The controller at the pin was 0.08 ns
worse, since its output must cross the same 800 um and the tree then starts at the edge.
Ignoring the gates' delay left the gated registers 0.8 ns apart from the rest.

Layouts of the release 1.3 structure
------------------------------------

The controller's ``sdlclkp_1`` and ``mux2`` were replaced by the enable latch and NAND select
of the specification (section "Clock structure and insertion budget"), and the layouts
below ran the whole flow from synthesis. Setup is the worst of every mode at ss, hold the
worst of every mode at ss and ff.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Tree stage (ns)
     - Routed insertion, skew at ss (ns)
     - Stages (pin, controller, tree)
     - Setup, hold (ns)
   * - s1b
     - NAND select, e4's tree, two ``clkinv_16`` from the pin, controller at the centroid
     - 3.238
     - 3.393, 0.333
     - 0.590, 0.375, 2.429
     - +0.068, +0.131
   * - s1c
     - controller at the middle of its sinks' box
     - 3.077
     - 3.151, 0.243
     - 0.571, 0.344, 2.237
     - +0.072, +0.093
   * - s1d
     - copies of 8 registers within 40 um
     - 3.270
     - 3.367, 0.345
     - 0.545, 0.328, 2.494
     - +0.070, +0.067
   * - s1e
     - copies of at most 40 fF, tree cells and gates kept from repairs after the tree
     - 3.182
     - 3.309, 0.352
     - 0.569, 0.416, 2.324
     - +0.055, +0.115
   * - s1f
     - gates kept through the tree stage too
     - 3.204
     - 3.286, 0.255
     - 0.549, 0.451, 2.286
     - +0.078, +0.090

The first layout with the NAND select stopped at the tree stage with setup at -4.7 ns: the
flow's lockup latch step moved every ``dlxtn`` onto the hit tree, the controllers' new
enable latches among them (review row 48). Latches are now found by name. With the builder's
own tree from the pin (four inverters, 0.73 ns), the pin stage was no better than in 1.2,
so two ``clkinv_16`` now carry it, one at the pin and one at the controller.

Layout s1c met the insertion target by 0.15 ns, but 1,594 clock pins had over 150 ps of slew
at tt (256 ps at most), every one behind a ``sdlclkp_4`` driving 16 registers over up to
100 um. Smaller groups in s1d left 294 pins over the limit, now behind gates that the builder
had sized to ``sdlclkp_1`` by their load and behind leaf inverters that setup repair had
sized down, and the extra copies made the tree 0.2 ns later. In s1e each copy drives at
most 40 fF, estimated from its pins and the half perimeter of their box, and the tree cells
are kept once built; the SRAM port gates, still at ``sdlclkp_1`` from the builder, left the
SRAM clock pins at 144 to 152 ps. In s1f the gates are kept from the builder as well. Its
largest clock-pin slew at tt is 141.7 ps, on the registers of a configuration gate, and the
routed insertion is 3.286 ns. A second run of the same commit gave the same figures. It is
the structure of release 1.3.

::

    # final, func mode, extracted parasitics; latency from the clock pin in ns, midway between early and late
    clock    corner         sinks     min     max    mean    skew    to_occ       occ    tree
    clk_hit  ss_100C_1v60    8577   3.032   3.286   3.179   0.255     0.549     0.451   2.286
    clk_hit  ff_n40C_1v95    8577   1.153   1.271   1.219   0.118     0.219     0.161   0.891
    clk_hit  tt_025C_1v80    8577   1.693   1.843   1.784   0.151     0.318     0.238   1.287
    clk_lnk  ss_100C_1v60      68   1.470   1.485   1.475   0.016     0.591     0.355   0.539

The controller's stage moved from 0.344 to 0.451 ns between layouts with the wire that the
``nand2_8`` drives to the builder's first inverters (40 to 172 um). The tree still has ten
inverters above the latest register, and its latest path holds two inverters 3 and 6 um
apart, which are the builder's delay towards its balance target.

Structures that were not laid out
---------------------------------

A trunk built by the flow, of ``clkinv_16`` halving the controller's loads along the longer
side of their box down to 32 taps (63 inverters, six stages) or 8 taps (15 inverters), was
tried with the builder growing local trees below the taps. The builder refused both: on
one tap net each time it stopped with CTS-0900 ("the tree does not reach its root"). Built
one tap at a time, 31 of the 32 taps took a tree and one did not, with nothing in its 150
sinks that the others lacked. Nets named to end in letters and gates kept from the builder
changed only which tap failed. The trunk was therefore not laid out, and its code is not in
the flow. A builder cell list without ``clkinv_8`` (b1) made the tree stage 0.09 ns later
than s1f and was left out.

What is not checked here
------------------------

These are the flow's figures. Sign-off's own timing and clock figures for the release
layout are in the release record.
