Power trials power-2
====================

The plan of the specification (section "Power") was judged in trial layouts of the whole
flow from synthesis, each on eight threads unless said otherwise, on the tree report of the
clock stage and on the routed block's own timing. None of these layouts went to sign-off
except for the power check of trial e3. Latencies are ``clk_hit`` at ss from the clock pin;
setup and hold are the flow's extracted timing at ss, hold at ff in brackets.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against run fold
     - Tree stage latency (ns)
     - Routed insertion, skew (ns)
     - Setup, hold (ns)
     - Power at tt
   * - fold
     - none
     - 3.268 to 3.438
     - 3.254 to 3.659, 0.405
     - +0.007, +0.055 (+0.110)
     - 98.33 mW (sign-off)
   * - try1
     - 16 SRAM port gates, power recovery on global routes, hit input delays centred in
       their windows
     - 3.46 to 3.64
     - 3.566 to 3.912, 0.346
     - -0.051, -0.037 (+0.122)
     - 
   * - try2
     - try1 and 160 gates on the crossbar entries and slot registers (7 threads)
     - 3.40 to 3.68
     - 3.517 to 3.928, 0.411
     - -0.404, -0.129 (+0.089)
     - 
   * - try3
     - try2 with every gate placed at the middle of its loads' clock pins
     - 3.47 to 3.69
     - 3.604 to 4.052, 0.448
     - -0.771, -0.063 (+0.101)
     - 
   * - e1, e2
     - try3 with the tree's skew limit at 0.5 ns, or every leaf gate ``sdlclkp_4``
     - 3.54 to 3.75, 3.51 to 3.72
     - not routed
     - 
     - 
   * - e3
     - try1's RTL with the gates placed at their loads (4 threads)
     - 3.270 to 3.467
     - 3.374 to 3.678, 0.304
     - +0.058, +0.057 (+0.126)
     - 86.49 mW (sign-off's power check)
   * - e4
     - the fold RTL with the gates placed at their loads (4 threads)
     - 3.425 to 3.614
     - not routed
     - 
     - 
   * - e5, e6
     - e3 with non-default rules on every tree level, or 500 um between tree cells
     - 3.270 to 3.467, 3.88 to 4.18
     - 3.379 to 3.674 (e5), e6 stopped
     - -0.014, +0.086 (+0.128) (e5)
     - 
   * - e7
     - e3 without the pairing read port gates and without power recovery, hold repaired to
       0.08 ns
     - 3.371 to 3.537
     - 3.350 to 3.605, 0.255
     - +0.035, +0.076 (+0.130)
     - release candidate

The SRAM port gates alone bring the power under the target: the sign-off's power check gave
86.49 mW on e3's layout, 11.84 mW below run fold, a little more than the 11.2 mW that the
plan derived for 16 gates, because the gated ports also take load off the tree's leaves. The
pairing read ports were then left ungated (design review row 47), which gives back the
0.86 mW that their gates saved only during reset and the sweep.

Gating the crossbar entries and slot registers (try2) moved 1,632 flops behind 160 more
gates. The tree builder balanced the new gated branches against the rest by delaying the
whole tree, and the slot paths (``u_charge_conversion_1.hit_tag[1]`` to
``u_slot_allocator.slot_count[470]``) missed setup by 0.40 ns: their launch registers sit on
ungated leaves, and the captures behind the gates gained no time. With the clock limit missed
and no room left in the hit input windows, that change was left out.

Power recovery (``repair_timing -recover_power 100`` with a 0.15 ns margin, after setup
repair on global routes) took back every step in try1 and e3, since the worst slack, on the
hit inputs, was already under the margin. It was removed from the flow.

The tree's latency moves by up to 0.15 ns between layouts of nearly the same netlist (fold
and e4 differ only in where the 266 functional gates start), and every layout since run fold
has had ten to fourteen inverter levels below controller A where the 1.0 layout had seven to
eight. None of the trials brought the routed insertion under the 3.479 ns of release 1.1 or
the 3.5 ns of the statement of work. The best, e7, ends at 3.605 ns behind a sort engine gate.

Placing each gate at its loads' clock pins and centring the hit input delays (``center_input_delay``
in ``flow/eco.tcl``) held setup at +0.035 to +0.058 ns and hold at +0.057 to +0.086 ns at ss in
e3, e5 and e7, against the fold's +0.007 and +0.055. Hold repaired to 0.08 ns lifted shift
mode's ``scan_clk`` hold at ff from +0.040 (e3) to +0.085 ns (e7).
