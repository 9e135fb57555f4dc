Sign-off of the re-closed layout
================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of commit 3b0855a with an
empty build folder, on eight threads pinned to cores 0 to 7, in 20 minutes. The commit carries
the pairing RTL that ages open entries, synthesis that names registers as the sign-off's RTL
reader does, the frozen outline in the floorplan settings, and the clock tree without the
tree builder's gate copies. The run synthesized the RTL, rebuilt the layout through the ECO
and the GDS, wrote the hand-off views, ran the project's own checks and their bad inputs, and
then the whole sign-off, which renewed ``runs/signoff.csv``:

::

    checks: 7 passed, 0 failed
    PASS clock-tree: skew and insertion within limits in both domains at every corner
    checks-bad: 7 passed, 0 failed
    PASS clock-tree-bad: fails as intended
    model-arcs: 868 arcs compared, 0 failed
    PASS model-arcs-bad: fails as intended
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 291 s
    PASS  drc          3 of 3 items passed, 865 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS dedx_trigger: 30 passed; not applicable: frozen, levels, faults, record

The record check is not applicable in a run that writes the record. The synthesized and final
netlists equal those of the working layout built before it (same sha256), on which the views
were committed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (236c507)
     - signoff-5 (3b0855a)
   * - setup, func and capture, ss / tt / ff (ns)
     - +0.022 / +1.687 / +2.046
     - +0.027 / +1.748 / +2.098
   * - setup, shift, ss (ns)
     - +0.211
     - +0.111
   * - hold, func and capture, ss / tt / ff (ns)
     - +0.117 / +0.227 / +0.114
     - +0.061 / +0.249 / +0.126
   * - hold, shift, ss / tt / ff (ns)
     - +0.471 / +0.224 / +0.101
     - +0.506 / +0.246 / +0.125
   * - clk_hit insertion at ss, min to max (ns)
     - 3.172 to 3.426
     - 3.132 to 3.476
   * - clk_hit skew at ss (ns)
     - 0.254
     - 0.344
   * - synthesized cells, registers
     - 32,866
     - 33,285, 8,641
   * - placed cells (sign-off's count), cell area (um2)
     - 44,173, 516,131
     - 46,465, 529,945
   * - starting and final utilization
     - 46.02%, 50.8%
     - 46.20%, 51.2%
   * - power at tt (mW, an estimate)
     - 96.8
     - 98.1
   * - static IR drop, worst rail
     - 0.035%
     - 0.035% (0.635 mV, an estimate)
   * - chains
     - 1,052 to 1,053
     - 1,078 to 1,079

Register proof
--------------

Before, the rtl check paired 8,220 of 8,435 registers and needed a ``[[retimed]]`` entry over
six modules, because synthesis named bits of arrays of vectors otherwise than the RTL reader;
without the entry 714 registers found no partner (2,906 lines in ``points.txt``). Synthesis now
reads arrays as bits and renames the registers it joins or names after a port. With no
``[[retimed]]`` entry every register finds its partner, and the check proved 8,426 of 8,642
registers' next states, all clocks, resets and macro inputs, and all 41 outputs:

::

    registers  8426 of 8642 registers' next states proved equal to the RTL
    note: not a full proof: 216 of 26421 compare points rest on 20000 random cycles
          (g_engine[0].u_sort_engine.product_high[10], ... and 213 more)

All 216 lines of ``rtl/points.txt`` are ``undecided registers``, the product and partial-sum
registers of the multipliers in the sort engines, beta and veto, and charge conversion.
They are neither moved nor renamed, so no ``[[retimed]]`` entry would be true for them, and
they stay on random cycles. The equivalence checker proves the placed netlist equal to the
RTL in CI (``make equiv``).

Clock tree and window
---------------------

The clock stages at ss are 0.567 ns from the pin to controller A, 0.735 ns through it and
2.175 ns of tree, 3.476 ns in all, 24 ps under the limit. The specification's stage budget is
revised to this split (0.58 / 0.74 / 2.18 ns); ``runs/clock-tree.rst`` gives the trials that
led to it. The hit inputs take 0.81 to 1.04 ns at ff, of which 0.24 to 0.37 ns is needed for
hold there; the binding side is hold at ss (+0.061 ns) and setup at ss (+0.027 ns).

Not run
-------

The equivalence checker's proof of the final netlist was not rerun; the sign-off's equiv and
rtl checks judge it. Power and IR drop are computed at tt only, on the SRAMs' typical view
with 4 mW per SRAM added, and are estimates.
