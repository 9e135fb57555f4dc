First whole sign-off run
========================

The first whole run of ``signoff/dedx_trigger.toml`` judged the routed database of the flow
as it stood after the first scripted ECO (run route3 of the back end, 42,600 placed cells,
51.4% final utilization), with the bench of that time. It took 16 minutes on four cores and
ended in SIGNOFF FAIL with 23 checks passed and seven failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines from the report
   * - structure
     - fail
     - ``fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_5``
   * - rtl
     - fail
     - ``fail registers: 1224 of 7721 registers' next states differ from the RTL``; ``714
       registers of the RTL have no partner: u_slot_allocator.slot_count[14], ...``
   * - drc
     - fail
     - ``fail rule/npc.2: 3 of 'npc.2 : min. npc spacing' at (321.16, 743.79), (339.56,
       741.33), (1056.70, 1138.58)``
   * - slack
     - fail
     - ``fail hold/func/ss_100C_1v60: -0.17358 ns, hit1_valid to
       u_hit_input_1.word_valid/D; 15 of 18258 endpoints miss``; ``fail
       recovery/capture/ss_100C_1v60: -0.092758 ns, rst_hit_n to
       u_edge_pairing_2.sweeping/SET_B``
   * - electrical
     - fail
     - ``fail slew/func/ss_100C_1v60: 5 pins over; worst
       u_occ_hit.u_test_mode_sync.stage_1/D 0.813 ns (at most 0.75)``
   * - mutants
     - fail
     - ``fail all: 80 % (at least 85), 24 of 30 caught``
   * - record
     - error
     - ``runs/signoff.csv has no row for dedx_trigger``

Every other check passed: lock, design, size (32,856 of 78,000 cells), equiv, placement,
antenna, bench, crossings, coverage, grid, gatesim, power (95.7 mW at tt, an estimate because
the SRAM views are typical only), macros, ir, lvs, parasitics, corners, routing, exceptions,
clocks, constrained, sdc and goals.

Causes and fixes:

* The lockup latch of chain 5 is a real latch of the scan design, now allowed with its reason.
* The RTL reader names a register of an array of vectors by its element (``credit[15]``) and
  synthesis by its bit (``credit[15][0]``), so 714 registers found no partner and everything
  they feed was left unproved. The equivalence check of the placed netlist against the RTL
  proves these modules, and they are now listed under ``[[retimed]]``.
* The antenna check saw no gate area on the SRAM inputs because the configuration named the
  kit's LEF. It now names the run-time copy that the layout reads.
* Six mutants survived. The bench gained a test-mode phase, round-robin contention on every
  bank, overflow and record drops on every tag, which catch 29 of 30 (the survivor cannot
  change any output) and all 20 of the control draw.
* npc.2 is the tie-cell spacing fault that the conb_1 placement padding avoids.
* The hold misses on hit inputs and the recovery miss come from the flow timing its ss corner
  on nominal RC while sign-off uses the kit's max rules, which makes the clock about 0.2 ns
  later at ss. The hit inputs' window at ss is only about 0.6 ns wide, so that shift alone
  breaks hold. The test_mode net was left unrepaired under case analysis.
