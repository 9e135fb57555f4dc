Compact layout compact-3 to compact-5
=====================================

compact-3 gave the compact layout ECO targets of its own for the hit inputs,
``input_setup_target`` 0.30 ns and ``input_hold_target`` 0.15 ns
(``flow/settings/compact/route.tcl``). The flow reads a variant's settings after each stage's
settings of the main layout (``load_stage_settings``), so the main layout is unchanged. The
ECO moved the 8 inputs under the new setup target in one round, and sign-off then read every
hit input at +0.252 ns or more. The tightest check of the layout became the reset bypass in
shift and capture modes::

   recovery/shift/ss_100C_1v60 0.08767 ns (at least 0), rst_hit_n to u_edge_pairing_1.age_step[5]$_DFFE_PP1P_/SET_B

That path is bounded at 10 ns from the pin and crosses the middle region to the pairing
logic. Every goal was met, and only the record failed, since ``runs/signoff.csv`` had no row
for the new level yet.

The pin order check on compact-3's abstract then failed::

   FAIL pin order west: position 49 holds ('hit1_data[15]', 'met3'), reference ('rst_hit_n', 'met3')

``clk_hit`` and ``rst_hit_n`` stood at the die's mid-height, as in the main layout, while
stream 1's group was centred on its channel, 9.5 um lower. The group's slots spread from its
centre and pass over the two clock slots, so one more data bit fell below them than in release
1.1. compact-4 put the clock slots at the channel's centre instead and failed the other way
(``rst_hit_n`` at position 48, where release 1.1 has ``hit1_data[14]``), because the slots
then fill two more places above the centre than below it. compact-5 places the two pins inside
stream 1's group at their place in release 1.1's order, after ``hit1_data[14]``, each with a
free slot beside it, and the order check passes (236 edge pins). The main layout keeps its
placement by mid-height (``clock_pins_at`` in the floorplan settings).

compact-3's sign-off ran while a floorplan check target rebuilt the compact layout in the same
folder for compact-4, so its later items (routing, DRC, LVS) read a changed layout and its
verdict stands for the timing, power and electrical items alone. compact-4 was stopped before
its sign-off finished. compact-5 was signed off on its own build.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - compact-2
     - compact-3
     - compact-5
   * - verdict
     - FAIL (goals, record)
     - FAIL (record)
     - FAIL (record)
   * - setup, worst of all modes
     - +0.032 ns (hit input)
     - +0.088 ns (reset bypass)
     - +0.072 ns (reset bypass)
   * - setup on the hit inputs
     - +0.032 ns
     - +0.252 ns
     - +0.217 ns
   * - hold
     - +0.134 ns
     - +0.134 ns
     - +0.133 ns
   * - power on the workload at tt
     - 87.00 mW
     - 87.01 mW
     - 86.74 mW
   * - standard-cell area
     - 516,097 um2
     - 516,097 um2
     - 513,640 um2
   * - ``clk_hit`` insertion at ss, skew
     - 2.746 to 2.989, 0.243 ns
     - 2.746 to 2.989, 0.243 ns
     - 2.855 to 3.089, 0.234 ns
   * - pin order against release 1.1
     - not run
     - fails
     - passes

compact-5 is the layout that the release signs off.
