Sign-off run signoff-21
=======================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit 773bf49, the first
layout of the ordered decoder queue with its views committed, on eight threads. It was stopped
after the main configuration's sign-off, because that had failed on one antenna, and the
fix went into the flow before the next run (signoff-22). A start at commit 6907d43 had been
stopped earlier, after the main layout's flow, when the review of the decoder change moved the
RTL (``runs/side-order.rst``).

::

    checks: 7 passed, 0 failed                  (each layout)
    checks-bad: 7 passed, 0 failed              (each layout)
    PASS side-order in 2 s
    model-arcs: 868 arcs compared, 0 failed     (each layout)
    35 passed, 0 failed                         (floorplan check of the compact layout)
    FAIL  antenna      0 of 1 items passed, 144 s

Every other item of ``signoff/dedx_trigger.toml`` that ran passed (slack, corners, clocks,
electrical, power, IR drop, routing, LVS, equivalence, gate-level simulation, mutants and the
rest); DRC was running when the run was stopped.

Antenna
-------

The sign-off's check, OpenROAD's ``check_antennas`` on the final DEF, found one net::

    Net: net10849
      Pin:   u_hit_ram_3.u_sram/din0[16] (sky130_sram_1kbyte_1rw1r_32x256_8)
        Layer: met4
          Partial area ratio:  426.93
          Required ratio:  400.00 (Side area) (VIOLATED)

The router's own check passed the same DEF, and the flow's final antenna report was empty::

    Pin:   u_hit_ram_3.u_sram/din0[16] (sky130_sram_1kbyte_1rw1r_32x256_8)
      Layer: met4
        Partial area ratio:  233.33
        Required ratio: 3134.60 (Side area)

The net runs from its buffer on met1 to met3, climbs at x 1190.02 um to a met4 bridge that
also carries the pin of bit 0, drops back to met3 at y 1932.90 um, and climbs again to the
0.68 um met4 piece on the pin of bit 16. The router joins both met4 pieces through the met3
between them and counts the buffer's diffusion and both gates. OpenROAD counts each met4
piece with what reaches it through lower layers alone, so the piece on bit 16 has its own
gate and no diffusion, and the side-area rule without diffusion (400) applies.

Fix
---

The flow gained an antenna stage after the ECO stages (specification, "Antennas"). OpenROAD's
check runs on the eco stage's DEF, and every net that it lists is routed again on met1 to
met3, with only the ways into its pins on met4. On the main layout net10849 now reaches both
pins from met3 through vias of its own. The flow's final timing did not move, and the views
did not change.

.. list-table::
   :header-rows: 1

   * - Main layout
     - signoff-21 (773bf49)
     - after the antenna stage (fa5e06b)
   * - OpenROAD antenna violations
     - 1 net, 1 pin
     - 0
   * - router's antenna violations
     - 0
     - 0
   * - setup at ss, 88 MHz grade (flow)
     - +0.080 ns
     - +0.080 ns
   * - hold at ff (flow)
     - +0.134 ns
     - +0.134 ns

``signoff run --only antenna,routing`` on the working build of fa5e06b passed both items
before the next full run.
