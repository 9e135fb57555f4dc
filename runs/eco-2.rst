ECO 2: veto_off in metal on release 1.5
=======================================

Release 1.6 adds ``veto_off`` (dE/dx trigger block: specification, sections "Beta and veto"
and "Release 1.6 change in metal") to the routed database of release 1.5 in metal alone.
``make eco-layout`` applies ``eco/veto_off_rtl.patch`` and ``eco/veto_off_tb.patch`` to a
copy, synthesizes it with the release's script, finds the changed register inputs
(``eco/cone_patch.py``), puts the patch cells on spares (``eco/spare_map.py``), moves their
pins in the released database (``eco/patch_stage.tcl``) and routes the touched nets alone
with every other wire held (``eco/held_route.py``). The runs below were made in the working
checkout between commits 2fe9591 and 55322a6 on the release 1.5 database, whose DEF was
byte-identical to that of run signoff-16. Run eco-2d is the layout of the ECO's sign-off.

Bench before the RTL
--------------------

The bench patch was written from the specification. On the release 1.5 RTL four runs fail at
their first ``veto_off`` case and the other eight pass (``make eco-bench-release``)::

    config: BENCH FAIL readback word 810000056e, expected 810000856e (request in cycle 851)
    slots: BENCH FAIL track word 64440007d1, expected 64040007d1 (request in cycle 1509)
    resets: BENCH FAIL track word 4640000000, expected 4600000000 (request in cycle 9514)
    reset_sweep: BENCH FAIL readback word 810000044d, expected 810000844d (request in cycle 946)

On the patched RTL all twelve runs pass. The sign-off's mutant draw on the patched design
left survivors 9 and 27, both in the slot allocator's look-ahead logic and none in the new
logic. ``make allocator-bypass`` kills both (survivor 27, ``cleared[3]`` inverted in
``option_held``, fails its random traffic case at cycle 1986, stream 3).

The patch
---------

Three register inputs change and one register is new, each mended behind its released
logic: the veto bit of each engine's result register (``sum_veto`` and not ``veto_off``),
bit 15 of the pending readback (a mux on the address decode of 0x02) and ``veto_off`` on the
``beta_scale`` gate's clock. No released cell is removed.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Mapping
     - Result
   * - eco-2a
     - register ``spare_c040_flop`` on the ``beta_scale`` gate's leaf (89 um), two inverters
       after it; 20 nets
     - a touched net with met4 wiring stopped the routing stage; with met4 removals
       accepted, the router's antenna cure put a diode cell on engine 1's 150 um veto net,
       which the stage refused
   * - eco-2b
     - as eco-2a, antennas cured by metal bridges alone
     - routed clean, timing unchanged, but the floorplan check found a logic cell 305.5 um
       from the nearest spare register left (limit 300)
   * - eco-2c
     - ``spare_c057_flop`` (291 um west) on an ungated leaf with its cluster's mux on the
       gate's enable, two inverters; 22 nets
     - sign-off's slew check failed on 15 pins: engine 1's nor2 over 150 um 1.169 ns, the
       inverter over 676 um 0.938 ns, the address decode 0.852 ns (limit 0.75 ns)
   * - eco-2d
     - every net held to its driver's reach, seven buffers of a nand2 and an inverter, engine
       1 on a mux; 20 spares, 37 nets
     - every check of the ECO's sign-off passed but record; every own check passed

In eco-2c the mapping had sized its repeaters by the register's capacitance limit, which
the design's 0.75 ns slew limit undercuts. The reach figures of eco-2d come from the slews of
eco-2c.

Figures of eco-2d
-----------------

From ``signoff run signoff/dedx_trigger_eco.toml`` on the eco-2d layout (SIGNOFF FAIL on the
record check alone, since ``runs/signoff.csv`` had no row for the ECO yet), the own checks
(``make eco-checks``) and ``make eco-timing``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 layout
     - eco-2d
   * - cells added, removed, resized, moved
     - start
     - 0, 0, 0, 0
   * - nets rerouted
     - start
     - 37 (limit 37)
   * - layers of the touched nets
     - start
     - li1, mcon, met1, via, met2, via2, met3; 4 met4 wires and their via3 cuts removed
   * - setup, hold (ss, ff)
     - +0.326, +0.135 ns
     - +0.326, +0.135 ns
   * - patched paths, func: setup at ss, hold at ss / ff
     - register inputs +10.223 / +1.197 / +0.358 ns (engine 0 veto bit)
     - worst +5.312 ns (readback bit 15), hold +1.006 / +0.284 ns (the new register's mux)
   * - clk_hit insertion and skew at ss
     - 2.546 to 3.095 ns, 0.549 ns, 8,643 sinks
     - 2.546 to 3.096 ns, 0.549 ns, 8,644 sinks
   * - power on the workload at tt, an estimate
     - 86.12 mW
     - 86.04 mW
   * - standard-cell area
     - 514,031.7 um2
     - 514,031.7 um2
   * - spares left
     - 881, 5,078.6 um2
     - 861, 4,959.8 um2; reach 119.1 um and 241.6 um
   * - DRC, LVS, antennas
     - 0
     - 0

The rerouted nets are 20 new nets, 8 released nets that gained a pin and 9 tie nets. The
hold of the new register's input at ff is +0.284 ns against the goal of +0.0565 ns, so no
hold repair was needed; none of the patched paths is among the worst of the block.

Not checked: the stuck-at coverage of the new register's clock and data pins (specification,
"Release 1.6 change in metal"), which needs a two-edge pattern that no project run makes.
