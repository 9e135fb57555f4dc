Clock controllers on the routed netlist
=======================================

The zero-delay simulation of the clock controllers ran on the routed netlist
``build/flow/final.v`` of the re-closed layout, with the repository at commit
3b0855a167313e3f450e194a4f8b14ea4e74672a. The netlist's sha256 was
``77ea37691708fe80c6b700c64304fa029da6f1995513955b7a9be283b0a973a9``, the same as that of
``build/views/dedx_trigger.v``. The testbench ``tests/clock_controller_tb.sv`` drives the
block's clock, reset and test pins through func, shift, capture, shift and func again, and
counts the pulses at the output of each controller's clock mux
(``u_occ_hit.u_mux.u_cell/X`` on net ``_00530_`` and ``u_occ_lnk.u_mux.u_cell/X`` on net
``_00513_``). The cell models run without delays or timing checks. The run passed.

::

    git log -1 --format=%H
    sha256sum build/flow/final.v
    make occ-netlist CHECK_NETLIST=build/flow/final.v

The testbench's lines from ``build/checks/occ_netlist/occ_netlist.log``:

::

    func, clk_hit: 80 PLL pulses, 0 scan pulses
    func, clk_lnk: 64 PLL pulses, 0 scan pulses
    test_mode raised, clk_hit: 0 PLL pulses, 0 scan pulses
    test_mode raised, clk_lnk: 0 PLL pulses, 0 scan pulses
    scan_en raised, clk_hit: 0 PLL pulses, 0 scan pulses
    scan_en raised, clk_lnk: 0 PLL pulses, 0 scan pulses
    shift, clk_hit: 0 PLL pulses, 16 scan pulses
    shift, clk_lnk: 0 PLL pulses, 16 scan pulses
    shift, reset pulse, clk_hit: 0 PLL pulses, 4 scan pulses
    shift, reset pulse, clk_lnk: 0 PLL pulses, 4 scan pulses
    capture, clk_hit: 2 PLL pulses, 0 scan pulses
      PLL pulses at 2438.863, 2451.338 ns
    capture, clk_lnk: 2 PLL pulses, 0 scan pulses
      PLL pulses at 2458.998, 2474.591 ns
    scan_en raised after capture, clk_hit: 0 PLL pulses, 0 scan pulses
    scan_en raised after capture, clk_lnk: 0 PLL pulses, 0 scan pulses
    shift out, clk_hit: 0 PLL pulses, 16 scan pulses
    shift out, clk_lnk: 0 PLL pulses, 16 scan pulses
    test_mode lowered, clk_hit: 0 PLL pulses, 0 scan pulses
    test_mode lowered, clk_lnk: 0 PLL pulses, 0 scan pulses
    func again, clk_hit: 80 PLL pulses, 0 scan pulses
    func again, clk_lnk: 64 PLL pulses, 0 scan pulses
    PASS clock controllers: two PLL pulses per capture, none in shift or while switching
    PASS occ-netlist in 0 s

Each controller passed exactly two pulses of its PLL clock in the capture, one functional
period apart, and every ``scan_clk`` pulse while shifting. No PLL pulse reached either output
from entry to shift until the capture, while ``scan_en`` was raised again, or after
``test_mode`` was lowered to leave shift. A reset pulse of 78 ns while shifting and another
after the capture pulses changed nothing. Back in func mode each output ran at its period
again (80 of 80 to 81 and 64 of 64 to 65 pulses in 1,000 ns, each one period after the last).

.. list-table::
   :header-rows: 1

   * - Capture
     - ``u_occ_hit``
     - ``u_occ_lnk``
   * - spacing of the two pulses
     - 12.475 ns
     - 15.593 ns
   * - first and second pulse after ``scan_en`` fell (2,397.0 ns)
     - 41.9 and 54.3 ns
     - 62.0 and 77.6 ns

The bad input (``make occ-netlist-bad`` with the same settings) ties the test enable of
``u_occ_lnk``'s clock gate high, and the check failed on it as intended:

::

    FAIL capture: clk_lnk gave 25 PLL pulses, expected 2
    PASS occ-netlist-bad: fails as intended

Not checked: the testbench holds ``scan_en`` low for 393 ns in the capture, so a capture
shorter than the controller's own sequence is not exercised, and it leaves shift only in the
specified order (``test_mode`` first), so the wrong order is shown to be needed by the
specification's review and not by this run.

The clock tree of the same layout is recorded in ``runs/signoff-5.rst``.
