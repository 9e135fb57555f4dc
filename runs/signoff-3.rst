Third whole sign-off run
========================

The third whole run judged the layout rebuilt at commit 236c507, in which the ECO swaps every
``and2_0`` for ``and2_1`` (``runs/signoff-2.rst``), with the bench that passes on the RTL and
both netlists. It took 16 minutes on eight cores and wrote its figures to
``runs/signoff.csv`` (``--record``).

::

    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        66 of 66 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS dedx_trigger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup and recovery, func, ss / tt / ff
     - +0.022 / +1.687 / +2.046 ns (hit1_data[14] at ss)
   * - setup and recovery, shift, ss / tt / ff
     - +0.211 / +4.637 / +6.475 ns
   * - hold, func, ss / tt / ff
     - +0.117 / +0.227 / +0.114 ns
   * - hold, shift, ss / tt / ff
     - +0.471 / +0.224 / +0.101 ns
   * - port register skew at ss, clk_hit / clk_lnk / scan_clk
     - 0.067 / 0.009 / 0.363 ns
   * - clock pin slew at tt
     - 108 ps (limit 150)
   * - placed cells, cell area, utilization
     - 44,173, 516,131 um2, 50.8%
   * - power at tt on the workload, SRAMs included
     - 96.8 mW, of which 56.7 mW in the SRAMs (an estimate)
   * - static IR drop
     - 0.035% (0.63 mV)
   * - router violations, DRC markers
     - 0, 0
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
   * - line and branch coverage
     - 99.8% / 99.6%

The project's own checks on the same final netlist and database passed: both clock
controller simulations, the capture trace (8,977 clock pins), the four-state reset check
(2,616 control registers), scan shift through all eight chains, chain balance (1,052 to 1,053
flops), starting utilization (46.02%) and the clock tree check (clk_hit 3.172 to 3.426 ns and
0.254 ns of skew at ss). Each of them failed as intended on its bad input.

The run was made in a separate checkout with the layout and netlist of the main build copied
in, while the main build went on. Its lock check compared the limits with the locked copy.
