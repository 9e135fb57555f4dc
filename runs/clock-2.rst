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
   * - s1i
     - s1f with the scan clock sized in shift mode
     -
     - 3.281, 0.258
     - 0.545, 0.452, 2.283
     - +0.074, +0.103
   * - s3
     - the builder from each clock pin, a tree behind every gate, copies beyond 40
       registers, ECO setup margin 0.07 ns
     - 3.025
     - 3.161, 0.280
     - 0.576, 0.382, 2.203
     - +0.069, +0.083

The first layout with the NAND select stopped at the tree stage with setup at -4.7 ns: the
flow's lockup latch step moved every ``dlxtn`` onto the hit tree, the controllers' new
enable latches among them (review row 48). Latches are now found by name. Where the tree
was built on the controllers' outputs alone, the builder gave the pin's own net four
inverters (0.73 ns), so in s1b to s1f two ``clkinv_16`` carried it, one at the pin and one at
the controller. That step left the flow with s3, whose builder starts at the pin again.

Layout s1c met the insertion target by 0.15 ns, but 1,594 clock pins had over 150 ps of slew
at tt (256 ps at most), every one behind a ``sdlclkp_4`` driving 16 registers over up to
100 um. Smaller groups in s1d left 294 pins over the limit, now behind gates that the builder
had sized to ``sdlclkp_1`` by their load and behind leaf inverters that setup repair had
sized down, and the extra copies made the tree 0.2 ns later. In s1e each copy drives at
most 40 fF, estimated from its pins and the half perimeter of their box, and the tree cells
are kept once built; the SRAM port gates, still at ``sdlclkp_1`` from the builder, left the
SRAM clock pins at 144 to 152 ps. In s1f the gates are kept from the builder as well, and
the largest clock-pin slew at tt is 141.7 ps. A second run of the same commit gave the same
figures.

A sign-off of s1f's commit (signoff-9, stopped once its power check had run) gave
90.31 mW on the workload at tt against the 88.3 mW goal. By the power table of the
sign-off, the 1,016 gates drew 2.1 mW more than the 267 of release 1.2 and the tree that
drives their clock pins 1.1 mW more. The clock-tree check of the same run, extended to
``scan_clk`` in shift mode, found a skew of 0.638 ns there: the scan clock's delay cells had
been sized on an estimate through the func trees, which left the link registers 0.5 ns
early. Sizing them on ``scan_clk``'s own arrival, with the select set as in shift mode
(s1i), brought the shift skew to 0.257 ns.

Power was then judged with ``scripts/power_breakdown.tcl`` on signoff-9's workload
activity, which gives 57.52 mW for s1i's instances (54.04 mW for release 1.2's layout on its
own activity):

.. list-table::
   :header-rows: 1

   * - Layout
     - Change against s1i
     - Gates
     - Routed insertion, skew (ns)
     - Instances at tt (mW)
   * - pA
     - tree cells left to the repairs
     - 1,016
     - 3.281, 0.258
     - 57.52
   * - pB
     - copies of at most 46 fF
     - 873
     - 3.398, 0.310
     - 57.46
   * - pC
     - groups cut into as many slices as their load needs
     - 1,157
     - 3.230, 0.340
     - 57.84
   * - s3
     - the builder from each clock pin through the controller, a tree behind every gate,
       copies only beyond 40 registers
     - 207
     - 3.161, 0.280
     - 54.59

The gates without trees saved no insertion once the controller stood at the middle of its
sinks, and every layout of that kind stayed near 57.5 mW, since each gate draws about
2.5 uW whatever its size. Layout s3 keeps the NAND select, the controller at the middle of
its sinks' box, the lockup latches found by name and the scan clock sized in shift mode, and
returns to the builder's own handling of gates. Its ECO repairs setup to 0.07 ns, since the
goal is now 0.05. It is the structure of release 1.3.

::

    # final, func mode, extracted parasitics; latency from the clock pin in ns, midway between early and late
    clock    corner         sinks     min     max    mean    skew    to_occ       occ    tree
    clk_hit  ss_100C_1v60    8577   2.881   3.161   3.012   0.280     0.576     0.382   2.203
    clk_hit  ff_n40C_1v95    8577   1.106   1.240   1.158   0.135     0.231     0.141   0.869
    clk_hit  tt_025C_1v80    8577   1.628   1.804   1.695   0.177     0.334     0.206   1.264
    clk_lnk  ss_100C_1v60      68   1.468   1.481   1.474   0.013     0.589     0.361   0.531
    scan_clk ss_100C_1v60    8645   4.190   4.554   4.403   0.364

    level cells masters                                      fanout_avg fanout_max wire_um_avg cell_ns_avg out_latest
        1     2 clkbuf_2:1 clkinv_16:1                            2.5        4     405.3     0.294     1.324
        2     4 clkinv_16:1 clkinv_8:3                            2.2        3     280.8     0.265     1.677
        3     9 clkinv_16:3 clkinv_8:5 inv_16:1                   1.0        1     218.1     0.194     1.944
        4     9 clkinv_16:7 inv_16:2                              3.3        5     692.1     0.242     2.200
        5    30 clkinv_16:2 clkinv_8:8 inv_16:16 sdlclkp_2:2 sdlclkp_4:2      1.2        2      77.5     0.192     2.530
        6    35 clkinv_16:13 clkinv_8:15 inv_16:7                 6.7       19     362.8     0.177     2.834
        7   235 clkinv_16:5 clkinv_8:13 inv_16:10 sdlclkp_2:148 sdlclkp_4:59      1.1        5      25.1     0.412     3.140
        8   256 clkinv_16:15 clkinv_8:192 inv_16:49               2.8       18     133.2     0.165     3.171
        9   412 clkinv_16:38 clkinv_8:254 inv_16:109 sdlclkp_2:11     12.2       39     191.4     0.154     3.321
       10   259 clkinv_8:246 inv_16:13                           13.5       23     143.5     0.143     3.312

The gates now sit at level 7, one level above the leaf inverters of the ungated registers,
with two levels behind them, and every group of sinks ends at depth 9 to 12. The setup and
hold of s3 in the flow are +0.069 and +0.083 ns, and its largest clock-pin slew at tt is
113 ps. Sign-off's figures are in the release record.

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
than s1f and was left out. Trees behind the gates listed to the builder beside the
controllers' outputs (pD) were not balanced against the rest, with 1.27 ns of skew at the
tree stage, and were dropped.

What is not checked here
------------------------

These are the flow's figures, and the power of pA to s3 is the project's breakdown on
signoff-9's activity, an estimate beside sign-off's own power check. Sign-off's timing,
clock and power figures for the release layout are in ``runs/release-1.3.rst``. The
trials on the 1.2 placement, s1b to s1d and pA to pC were not run through sign-off.
