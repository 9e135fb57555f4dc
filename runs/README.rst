Runs
====

Each run is named in the table, and runs that decided something have a record beside this
file. Timing is at ss_100C_1v60 with 5% OCV and the specified uncertainty, hold at
ff_n40C_1v95, with ideal clocks before the clock tree. Area is standard-cell area from
synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - clk_hit WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-e1
     - synthesis, ``ENGINES`` = 1
     - -2.21
     - -806
     -
     -
     -
     - 326,758
     - ``engines.rst``
   * - synth-e2
     - synthesis, ``ENGINES`` = 2
     - -2.18
     - -1,185
     -
     -
     -
     - 359,137
     - ``engines.rst``
   * - synth-e3
     - synthesis, ``ENGINES`` = 3
     - -2.25
     - -1,090
     -
     -
     -
     - 390,944
     - ``engines.rst``
   * - place-e1, place-e3
     - detailed placement, cell count only
     -
     -
     -
     -
     -
     - 326,758 / 390,944
     - ``engines.rst``
   * - place-e2
     - detailed placement
     - +0.520
     - 0
     - -0.004
     - 0
     - not run
     - 359,137
     - ``place-e2.rst``
   * - mult-*
     - synthesis of the 12 x 10 multiplier alone
     -
     -
     -
     -
     -
     -
     - ``multiplier.rst``
