======================================
dE/dx trigger block: design review
======================================

The plan was reviewed against the statement of work by working concrete cases through it,
and the specification was reviewed again once it was written. Each fault below was shown
with a failing case. The table gives the fix that is now in the specification, or the reason
for none, and the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``) and are run by ``signoff run --only lock,design,bench``.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 16-hit track is 32 edge words and the four streams carry four words a cycle, so it
       needs 8 cycles whatever the number of engines. A limit of 4.0 cycles per track could
       never be met.
     - high
     - ``cycles_per_track`` (16-hit tracks) is limited to 8.0 and ``engine_cycles_per_track``
       (8-hit tracks) to 8 / ``ENGINES``. The record rate is bounded by ``ENGINES`` / 8.
     - bench runs ``test=workload`` (8.00) and ``test=engine_rate`` (4.00) and the sign-off
       goals pass (run signoff-3)
   * - 2
     - OpenSTA keeps one reference pin per port and clock, so a ``-min`` against the port edge
       and a ``-max`` at the mean arrival on ``clk_hit`` overwrote each other. Setup then saw
       7.7 ns inside the block instead of 4.4, or hold never saw the insertion delay.
     - high
     - The minimum is written with ``-add_delay`` on the virtual clock ``clk_hit_source``.
     - ``constraints/hit_streams.sdc``; ``signoff run --early`` passes in every mode (CI);
       hold on every hit input passes at ss and ff in sign-off (run signoff-3)
   * - 3
     - With 12 words written and 9 read, a hit reset alone cleared the write pointer and the
       read side put out 23 stale words. A link reset alone resent 9 words.
     - high
     - Each reset reaches the other domain through two flops and empties both sides of the
       FIFO by a handshake in which a pointer is cleared only after the far side has stopped.
     - bench runs ``test=resets`` and ``test=reset_sweep`` pass on the RTL and both
       netlists (run signoff-3)
   * - 4
     - The allocator raised the count before the crossbar dropped the hit, so the engine read
       the previous track's charge at that position as valid.
     - medium
     - The allocator takes a queue credit before it uses an index and drops a hit without
       one.
     - bench run ``test=contention`` passes, with ``lost_count`` read back
   * - 5
     - 128 reads back to back gained 0.2 words a cycle on the 16-word FIFO and lost 10 to 15
       readback words, while strict priority held engine results for 128 cycles.
     - medium
     - Reads must be two cycles apart, the decoder drops and counts a read that finds no
       place for its word (one place, and since release 2.2 a second while the FIFO is not
       full, rows 123 to 126), and the arbiter alternates.
     - bench run ``test=config`` passes
   * - 6
     - A Gray pointer bound of one ``clk_lnk`` period (15.593 ns) exceeds the write period,
       so two steps could be in flight and an entry be read before it is written.
     - medium
     - Every pointer bit is bounded below 12.475 ns.
     - ``constraints/crossings.sdc`` (6.0 ns); sign-off's sdc, constrained and slack checks
       pass in every mode (run signoff-3)
   * - 7
     - With n = 10 and one charge of 16,383, pads of the same value pushed the real charge out
       and gave a mean of 1,080 instead of 2,718.
     - medium
     - Invalid positions sort below every real charge.
     - bench run ``test=slots`` passes (every n with saturated charges)
   * - 8
     - Tracks of 11 hits or fewer dropped only pads, so a delta ray stayed in the mean.
     - medium
     - The engine drops k(n) = (5n + 8) >> 4 charges and divides by n - k(n).
     - bench run ``test=slots`` passes
   * - 9
     - Raising ``scan_en`` and then ``test_mode`` in func mode moved the clock mux at an
       arbitrary phase and gave a 0.3 ns pulse, below the SRAM's minimum pulse width.
     - medium
     - ``test_mode`` changes only while ``scan_en`` is low and ``scan_clk`` is low, and the
       gate's enable comes from flops on the PLL clock.
     - ``make occ-rtl`` and ``make occ-netlist`` on the final netlist pass: two pulses per
       capture, none while shifting or switching
   * - 10
     - 50 ``clk_hit`` plus 3 ``clk_lnk`` cycles (670.5 ns) passed the 676.7 ns limit while
       missing the 48-cycle part.
     - medium
     - A second figure, ``latency_hit_cycles``, with ``clk_lnk`` at a tenth of its period, and
       an assertion on the FIFO's read side.
     - bench runs ``test=latency`` (532.1 ns) and ``test=latency_hit`` (39.38 cycles) pass
   * - 11
     - At ss the planned stages added up to 3.9 ns of insertion against 3.5 ns, and the hit
       inputs' delay window closed.
     - medium
     - Stage budget of 0.5, 1.0 and 1.7 ns, functional clock gates at the leaves, and a
       reported window for every hit input.
     - ``make clock-tree`` passes (clk_hit 3.426 ns at most at ss, skew 0.254 ns); hit input
       windows in the flow's reports and hold in sign-off pass (run signoff-3)
   * - 12
     - The planned size was locked at 78,000 cells, twice the statement's 39,000.
     - medium
     - Not changed, because synthesis settings alone move the cell count by up to 1.8 times.
       ``ENGINES`` keeps the placed design near 39,000, and the count is reported against it.
     - ``runs/engines.rst``; sign-off size check passes (32,856 of 78,000)
   * - 13
     - An opposite edge outside the window, or with another tag, paired with a stale entry and
       lost a real hit.
     - minor
     - It replaces the entry and counts an orphan.
     - bench run ``test=edges`` passes
   * - 14
     - The hit path is 11 or 12 cycles, so a window of 26 was short.
     - minor
     - W is derived from the RTL's hit path depth.
     - W = 23 in the specification; bench runs ``test=latency_hit`` and ``test=edges`` (an
       edge 16 cycles after its record) pass
   * - 15
     - Port 1's address pins are not only on the north and east sides of the macro.
     - minor
     - Pin sides are taken from the LEF.
     - ``check_floorplan`` passes (CI); the layout picture shows the channels
   * - 16
     - In shift mode the link-side port registers sit on controller B's small tree, away from
       the mean of ``scan_clk``'s arrival.
     - minor
     - ``scan_clk``'s paths to the two controllers are balanced.
     - sign-off clocks check passes in shift mode (port skew 0.363 of 1.2 ns, run signoff-3)

Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - Sixteen records arrive with two engines idle. The last record's tag is dispatched about
       83 cycles later, but nothing stopped the source from starting a new track with that tag
       after 40 cycles, whose hits then took the old slot's next indices.
     - high
     - The input contract gives a tag reuse interval of 384 cycles, derived from the longest
       record-to-dispatch time, and results are discarded during a link reset so that the
       bound holds.
     - bench run ``test=queue`` passes (reuse at exactly 384 cycles)
   * - 18
     - A record dropped at a full queue released its slot at once, and its late hits then
       stayed in the slot and were counted into the next track with that tag.
     - high
     - The dropped record's tag passes a W-cycle delay line, at whose end the slot is cleared.
     - bench run ``test=queue`` passes (a drop on every tag, each reused)
   * - 19
     - A 16-entry queue also holds the records of the reorder window, so a burst of 16 on top
       of the sustained rate needed 19 to 23 entries and dropped tracks.
     - high
     - The queue has 32 entries.
     - bench run ``test=queue`` passes (a burst of 16 on the sustained rate, no drop)
   * - 20
     - Leaving shift by lowering ``scan_en`` first presented the capture condition and fired two
       pulses of each PLL clock.
     - medium
     - ``test_mode`` is lowered first, and the controller opens the gate for func mode only
       when both are seen low.
     - ``make occ-rtl`` and ``make occ-netlist`` pass, and bench run ``test=resets`` leaves
       shift by the protocol
   * - 21
     - Thirty-two tracks with interleaved first hits sent every hit to bank 0, which dropped at
       least 8 of 32 hits while three banks were idle.
     - medium
     - The bank is rotated by a hash of the tag.
     - bench run ``test=contention`` passes (32 interleaved first hits)
   * - 22
     - An asynchronous clear of the link-side output register by the hit reset changed
       ``trg_data`` within a cycle in which the serializer sampled it. A copy that asserted
       through flops let the write pointer clear and cross before the read side stopped, and a
       stale word was sent.
     - high
     - Both edges of each reset copy are synchronized, and a pointer is cleared only after the
       far side has stopped.
     - bench run ``test=reset_sweep`` passes (each reset in each cycle of a transfer)

Review of the specification
===========================

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - A reset pin asserted during a test returned the controller to its functional state and
       opened its gate, so capture saw a free-running clock.
     - medium
     - The controller's flops are reset only in func mode.
     - ``make occ-rtl`` passes (a reset pulse in shift changes nothing)
   * - 24
     - With the FIFO full, several engines held results at once, and a lowest-index-first
       arbiter sent them out of record order.
     - medium
     - Engines are loaded and emptied in strict rotation.
     - bench run ``test=fifo_full`` passes
   * - 25
     - A record dropped at a full queue gave no trigger word, so the rule that every record
       gives one word did not hold and the loss was visible only in a counter.
     - minor
     - The drop is reported by an error word with the record's tag.
     - bench run ``test=queue`` passes
   * - 26
     - Breakpoints that do not ascend made ``tot - bp[s]`` negative.
     - minor
     - The segment is the highest breakpoint at or below the ToT.
     - bench run ``test=config`` passes
   * - 27
     - An edge three cycles behind another on its wire is read at the falling edge at which the
       earlier update is written, and the macro leaves that read undefined. Two bypass
       registers are not enough.
     - high
     - Three bypass registers, newest first.
     - pipeline model (``make model``, no error; the two-bypass variant fails); bench run
       ``test=edges`` passes (edges in cycles 0, 2 and 3)
   * - 28
     - An orphan's open entry is never aged. A later track with the same tag whose opposite
       edge falls within ``tot_max`` of it, modulo the 4,096-cycle timestamp wrap, pairs with
       the stale edge. Lost edges are ordinary traffic, so the charge of a real track is
       wrong.
     - high
     - Entries carry a 7-bit age stamp of 72-cycle steps and are dead from 360 cycles, below
       the 368 cycles after which a tag can return. A scrub in every free cycle empties dead
       entries and counts them as orphans (see `Review of entry ageing`_).
     - bench run ``test=edges`` (stale pairing, age limits, scrub); it failed on the RTL
       before the change (222 of 807 words with the first draft of the rule)
   * - 29
     - With the clocks stopped in a test mode, a reset of one domain never reached the other
       domain's copy, and the FIFO's pointer clear lasted one edge.
     - minor
     - The specification counts a test-mode reset in ``scan_clk`` edges (at least eight).
     - bench run ``test=resets`` passes (reset held over four captures)

Review of entry ageing
======================

The change that ages pairing entries was reviewed before its RTL by working cases cycle by
cycle through the specification and the proposed pipeline, and the pipeline model was
extended with the age stamp and the scrub. No fault was found in the pipeline itself. The
findings were in the rule's numbers and in the text that verification is written from.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - On a stream with an edge in every cycle the scrub never runs, and an entry 4,608
       cycles old looks young again with a step of 36 cycles, so a trailing edge at t = 35
       pairs with a leading edge at t = 4,608 of the same tag. The scrub condition was stated
       as an average load, but it holds per window.
     - medium
     - The scrub condition is stated per window (256 free cycles in every 8,784) and the
       residual for busier streams is given in the interface.
     - bench run ``test=edges`` (busy streams with stale entries)
   * - 31
     - With a step of 36 cycles, 7 stamp periods (32,256 cycles) and 8 timestamp periods
       (32,768) are only 512 cycles apart, so an unscrubbed dead entry pairs at ages of
       32,513 to 32,579 cycles, not only near multiples of 36,864.
     - minor
     - The step is 72 cycles, young up to 4 steps: live to 288 cycles, dead from 360, and
       the only window left is 36,793 to 37,119 cycles modulo 36,864.
     - bench run ``test=edges`` (age limits)
   * - 32
     - The interface said the scrub empties an entry once it is 324 cycles old, but it can do
       so from 289, and counting from the first accepted word moves every stamp when the
       source starts late.
     - minor
     - The interface gives the first visit with a stamp 5 or more steps older, and the count
       runs from edge 258 whether or not a word is taken there.
     - bench run ``test=edges`` (phase sweep of the ages)
   * - 33
     - ``orphan_count`` readback timing was not stated for orphans of edges and of the
       scrub: a read decoded in cycle r sees edges registered at r - 4 or earlier, and a
       clearing write at w removes those registered at w - 3 or earlier.
     - medium
     - Both offsets are in the interface's table of requests that meet.
     - bench run ``test=edges`` (idle scrub with readbacks every two cycles)
   * - 34
     - The memory table still showed bits 31:25 of a pairing entry as zero, so a monitor
       written from it fails once an edge at t = 72 writes stamp 1.
     - minor
     - The table gives the age stamp, and zero after the sweep.
     - bench model of the pairing RAM word
   * - 35
     - A retire written without its bypass copies lets the edge directly behind it decide on
       the dead entry in the RAM and count the lost edge again; a scrub that keeps its entry
       but passes its read data on as an update hands on the undefined word of a write in
       flight.
     - medium
     - A retire fills the bypass registers, and a scrub that keeps its entry is no update.
     - ``make model``: variants ``hidden_retire`` and ``stale_copy`` give these traces


Review of the closure work
==========================

The closure of the aged design changed the sign-off configuration, the floorplan settings and
the clock budget. Each change was checked against the statement of work with the case that
had made it necessary.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - Synthesis joined rows of unpacked arrays that only constant indexes reach
       (``line_tag[5][10]`` kept for ``line_tag[11][3]``) and named registers after the module
       outputs that they drive. The sign-off's RTL check then found no partner for 714
       registers, and a ``[[retimed]]`` entry covering them left their next states to random
       cycles instead of a proof.
     - medium
     - Synthesis reads arrays as bits and renames joined and port-named registers after their
       source bits, and ``[[retimed]]`` is removed. Every register pairs, and 8,426 of 8,642
       next states are proved. The 216 points left (multiplier product registers) rest on the
       check's random runs, as the README states.
     - sign-off ``rtl`` check, runs signoff-5 and release-1.0
   * - 37
     - The floorplan sized the core from 46% of each netlist's cell area. The aged netlist has
       more cells, so it would have been laid out in a larger core than the outline frozen
       with the RTL, and only the sign-off goals on core width and height would have shown it.
     - medium
     - The floorplan settings give the frozen core of 1652.78 x 2477.92 um, and utilization is
       reported against 46% (46.20% for the aged netlist).
     - ``make check-floorplan`` (core and die held to the frozen outline) and
       ``check-floorplan-bad`` (an unfrozen setting fails)
   * - 38
     - Mutant 29 (bit 1 of the credit decrement of queue 10 stuck at 0) survived every bench
       run, and the sign-off check's bounded proof stopped at 8 frames without a result.
     - minor
     - None in the design. The mutant changes the decrement only from a count of 3, which the
       write crossbar's credit returns never produce. The allocator alone differs from the
       mutant, and closed by the crossbar the two are proved equal (runs/mutant-29.rst).
     - ``make mutant-proof``
   * - 39
     - The plan's insertion budget (0.5 ns to controller A, 1.0 ns through it, 1.7 ns of tree)
       did not fit the layout: the pin wire spans half the core and the tree eight inverter
       levels, so the routed tree took 2.18 ns at ss. With the layout tool's own copies of
       clock gates on top, the aged netlist reached 3.73 ns and missed setup on the hit
       inputs by 0.736 ns.
     - medium
     - Stage budgets revised to the measured split, 0.58, 0.74 and 2.18 ns (3.50 ns). The
       tool's gate copies are off and the flow copies a gate by location when its registers
       span more than 300 um (runs/clock-tree.rst).
     - ``make clock-tree`` (limits and stages at every corner), run signoff-5: ``clk_hit``
       3.132 to 3.476 ns at ss

Review of stream masking
========================

The register ``stream_enable`` of release 1.1 changes what the ports show, so the
specification and interface text were reviewed against the statement of work before the RTL
patch, working the cases of masking within a track, masking and unmasking around open
entries, configuration on a masked stream 0, a write right after the hit reset, a reset during
a write, and the new flops in scan and capture.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - Configuration words pass a masked stream 0, so its noise still does. Random noise has
       wire 255 in one word of 256, which gives about 1,200 random writes a second to every
       register, ``stream_enable`` included, and a link stuck at all ones reads address 0x7F
       in every cycle and fills half the trigger stream with readback words.
     - high
     - None in the design, since passing configuration words on a masked stream 0 is the
       requirement that keeps the mask removable. The specification and interface state that
       masking protects the pairing only, that masking is meant for streams 1 to 3, and that
       a failed stream 0 link must be stopped ahead of the block with ``hit0_valid`` low.
     - bench run ``test=config`` (a stuck-at-ones link and writes with wire 255 on a masked
       stream 0, readback drops counted)
   * - 41
     - Noise taken up to edge ``w + 1`` leaves open entries. Unmasked at ``w + 150``, a real
       leading edge of the same tag on such a wire pairs with a noise trailing edge and puts
       a false charge into the slot. Nothing told the user how long to keep a stream masked.
     - minor
     - The interface gives the clean restart: a stream masked for 616 cycles or more (unmask
       registered at ``w + 615`` or later) has every entry empty, if it kept the scrub rule
       before the mask. The row also says that an edge meeting a dead entry first counts the
       orphan at its own decision.
     - bench run ``test=edges`` (unmask while live and after death, noise entries with an
       unmask at ``w + 200``, where one pairs, and at ``w + 615``, where all are scrubbed)
   * - 42
     - The new paragraph on stream 0's decode quoted a window of 2.4 to 3.2 ns that does not
       follow from the section's own figures with the 5% derate and the re-closed insertion,
       and a hold pad sized to 2.4 ns would fail hold at ss.
     - minor
     - The paragraph holds the decode path to the window that the flow reports for
       ``hit0_valid`` (2.35 to 3.03 ns at ss in run signoff-5) and says that it is padded to
       the lower end.
     - the flow's hit input window report and sign-off hold at ss on the ECO's layout
   * - 43
     - While the hit side's copy of ``rst_lnk_n`` is asserted, a read of 0x05 gives no word
       and moves no counter, which the interface did not say.
     - minor
     - The ``rst_lnk_n`` row states that readback and error words are then discarded
       uncounted and that writes are taken as usual.
     - not covered by a case of its own
   * - 44
     - The documents did not say which cell the four new flops use or where they are
       stitched. Their default of 0xF needs a set, and stitched at the end of chain 5 they
       would follow the ``clk_lnk`` flops without a lockup latch.
     - minor
     - Set-type scan flops on ``clk_hit`` behind controller A, stitched into a chain of the
       hit domain ahead of its last flop.
     - ``make checks`` on the ECO's final netlist (scan shift, capture trace, chain balance)
   * - 45
     - "A write updates a register in the cycle after the word is registered" can be read as
       storage at edge ``w + 2``, which would make the first masked word ``w + 3``.
     - minor
     - Both documents say that a write is stored at the edge after the one that registers
       its word.
     - bench run ``test=config`` (words at ``w``, ``w + 1`` and ``w + 2`` on every stream)

Release 1.2 clock gates
=======================

The clock gates that release 1.2 adds in front of the SRAM ports, the write crossbar entries
and the track slots were reviewed as the specification plans them in its section "Power",
together with the RTL of the gates and the savings of that section's table. The cases worked
were scan shift and capture through the gates, an enable in the first cycle after each reset
and after a long idle, a slot hit and cleared in one cycle, a pairing read and write at one
falling edge, read data after unselected cycles, the enable's setup at the gate, and the
insertion and hit input window at ss and ff.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46
     - After the tree stage of run fold the latest ``clk_hit`` sink at ss was the port 1
       clock pin of ``u_hit_ram_3`` (3.487 ns), and the routed tree spans 3.254 to 3.659 ns
       with a skew of 0.405 ns before any gate is added. The latest sink has no matching
       delay to give up, so a gate in front of it adds its own delay (about 0.3 ns at ss for
       ``sdlclkp_1`` into one macro pin) and the macro pins reach about 3.8 ns, against
       3.479 ns for release 1.2. Left unbalanced, the skew passes 0.6 ns. Balanced, every
       other sink moves about 0.3 ns later, the hit input registers included, which raises
       the hold side of each hit input window at ss while the setup side stays. On run fold
       22 of the 132 hit inputs keep less than 0.33 ns between the two (``hit0_data[24]``
       0.163 ns). At ff the shift is about 0.12 ns against at least 0.44 ns of hold margin.
     - high
     - The gates stand at their macros' clock pins (``flow/clock.tcl``) in place of a leaf
       inverter, and the hit input delays are centred in their windows in the ECO stage.
       The four pairing read ports keep the plain clock (row 47). The routed tree of release
       1.2 spans 3.350 to 3.605 ns at ss with a skew of 0.255 ns, and every hit input window
       stays open (setup +0.127 ns, hold +0.074 ns at sign-off). The insertion is over both
       3.479 and 3.5 ns, as it was on run fold without any gate, and stands in
       ``signoff/pending``. The other changes of the first plan were laid out and left out
       (``runs/power-2.rst``), and the port gates alone give 11.9 mW.
     - ``make clock-tree`` and the flow's hit input window report on the release 1.2 layout,
       sign-off run signoff-8
   * - 47
     - The pairing RAM's read select is ``edge_valid | scrub_slot``, and the scrub takes
       every cycle without an edge, so after the sweep the read port is selected in every
       cycle. Its 86% on the workload run (``test=workload``, 1,914 cycles) comes from the
       reset and the 256-cycle sweep, and all 1,638 cycles after the sweep select it. The
       four read port gates close only during the sweep, and 0.86 mW of the table's 11.2 mW
       is the start-up share of a short run.
     - minor
     - The four gates on port 1 of ``u_pair_ram_0`` to ``u_pair_ram_3`` are left out. The
       table then gives 10.4 mW for the SRAM ports, against the 10.0 mW needed from the
       98.3 mW of run fold (9.9 mW is the need from the 98.17 mW of
       release 1.1).
     - ``make power-gates``, case ``sram_clocks``: every pairing read clock pin rises in every
       cycle, every other port's only in the cycles that select it

Release 1.3 clock structure
===========================

The clock structure of release 1.3 was reviewed as the specification plans it in its section
"Clock structure and insertion budget", with the controller's RTL, the constraints and the
tree stage of the flow. The cases worked were the controller's pulses through func, shift,
capture, shift and func at several PLL phases, the select moving under each mode change,
scan shift hold across the two trees and through the lockup latches at ff, the hit input
window at ss and ff, a gate's enable against its earlier clock, clock-pin slew behind a gate
without a tree, case analysis and gating checks on the new select, and the budget recomputed
from the cell libraries.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 48
     - The flow moved every ``dlxtn`` instance onto controller A's output as a lockup latch.
       The controllers' new enable latches are ``dlxtn_1`` too, so both were clocked from the
       hit tree. In simulation the hit controller then gives three pulses per capture (the
       first about 2.4 ns late and 4 ns wide at ss), and controller B's enable follows
       ``clk_hit``. Timing passes on the miswired netlist.
     - high
     - Lockup latches are found by their name (``scan_lockup_*``), so the controllers'
       latches keep the PLL clock.
     - ``make capture-trace`` (every controller cell traced to its PLL pin) and
       ``make occ-netlist`` (two pulses per capture) on the final netlist
   * - 49
     - A ``sdlclkp_4`` reaches 150 ps of output slew at tt at about 46 fF. Sixteen scan flops
       take 28.5 fF, and 16 registers spread over 100 um need 100 to 280 um of wire, so a
       gate without a tree behind it gives 0.17 to 0.30 ns at their clock pins. The first
       layout without trees behind the gates had 1,594 clock pins over 150 ps at tt (256 ps
       at most).
     - high
     - Gates without a tree needed copies of at most 40 fF (over 1,000 gates), which met the
       slew limit but cost 3.5 mW and missed the power goal. Each gate keeps a tree of its
       own, which the builder sizes for the slew limit, and is copied only beyond 40
       registers (207 gates, clock pins at 113 ps at most on the release layout).
     - sign-off ``clocks`` (clock-pin slew at tt), run record ``runs/clock-2.rst``
   * - 50
     - The leaf budget of 0.45 ns holds for a gate without wire. With 55 to 70 fF of pins and
       wire the gate takes 0.52 to 0.59 ns at ss, and the budget's chain then comes to 3.31 to
       3.38 ns with a gate at the leaf.
     - medium
     - The budget takes the tree at 2.15 ns: six ``clkinv_16`` stages (1.55 ns) and 0.6 ns for
       a gate with the short tree behind it in place of the last levels of an ungated
       branch.
     - ``make clock-tree``, which reports each stage against its budget at ss and ff
   * - 51
     - "At least four PLL cycles" between ``test_mode`` and ``scan_en`` did not say which PLL.
       Four ``clk_hit`` cycles (49.9 ns) leave controller B's enable latched open when the
       select rises, and give a runt of 4 to 6 ns on ``clk_lnk`` at phase offsets of 10 to
       12 ns. The controller of release 1.2 behaves alike.
     - medium
     - The spacing is stated in time, 63 ns or more (four ``clk_lnk`` cycles), when shift is
       entered and left.
     - ``make occ-rtl`` and ``make occ-netlist``, whose bench keeps 63 ns between pin changes
   * - 52
     - No minimum length of a capture was stated. With ``scan_en`` low for 62 ns ``clk_hit``
       gives one full pulse and one runt at 27 of 63 phases, and ``clk_lnk`` needs 88 ns or
       more for its two pulses. Release 1.2 behaves alike.
     - medium
     - ``scan_en`` stays low for at least 94 ns (six ``clk_lnk`` cycles) in a capture.
     - ``make occ-rtl`` and ``make occ-netlist`` (capture of 252 ns)
   * - 53
     - The reason given for merging the gate into the select, that the enable is low whenever
       the select is high, does not hold when the protocol is broken. With ``test_mode`` and
       ``scan_en`` raised together from func the enable stays high for about three PLL
       cycles after the select rises.
     - minor
     - The specification and the RTL say that the inverted select on the ``nand3`` keeps the
       PLL clock out while ``scan_clk`` is selected. That input stays.
     - equivalence of the block with the RTL in CI, ``make occ-rtl``
   * - 54
     - Synthesis kept only the ``u_cell`` instances as placed by the RTL, while the flow
       names the select's other cells by pin, and the budget assumes a ``nand3_4``.
     - minor
     - Every cell of the controllers' ``u_mux`` is kept as instantiated in synthesis.
     - the layout flow, which stops when a named controller pin is missing
   * - 55
     - The insertion figures are taken at the library's 1.60 V. The 3% static drop of the
       specification would add about 0.2 to 0.3 ns to the tree at ss, which uses up the
       margin to the 3.5 ns limit.
     - minor
     - Not changed. The specification states that the figures are at the library voltage.
       The block's own static drop at sign-off was 0.6 mV (0.03%) on release 1.2, so the
       share that the chip takes decides how much of the margin is used.
     - sign-off ``ir``
   * - 56
     - The power breakdown passed the clock only through buffers, inverters and ``mux2``
       cells, so the clock network stopped at the new controller.
     - minor
     - The controllers' select cells pass the clock on.
     - ``make power-breakdown``

Review of the area recovery
===========================

Release 1.4 moves the allocator's C3 tag and valid into the allocator, reads the slot count a
cycle ahead with a bypass, holds the FIFO's copies of the far pointer at zero after their
synchronizers, and lets synthesis aim at 93.2% of each period. The plan was reviewed from the
requirements and the specification alone. The cases worked without a fault were two to four
streams of one new tag, including the 16th and 17th hit; a hit one, two and three cycles
after its slot was written; a hit in the cycle of its slot's clear and in the cycle after;
all 128 slots taken; a record that finds the queue full; a record whose last hit is still in
C2 or C3 when its window ends; each reset alone and both in the allocator; a credit returned
in the cycle of an allocation; the new registers in the scan chains and in capture; and the
latency, throughput, pin and outline figures.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 57
     - With the copy held after the chain, a hit reset of exactly 78.0 ns and a Gray path of
       10 ns let the link side's chain take its last sample under the clear before the
       cleared write pointer had crossed. The read side then showed the stale pointer 01101
       once its clear ended and put out 32 stale words. The requirement is
       2 x 15.593 + 3 x 12.475 + d, which exceeds 78.0 ns for a path delay d above about
       9.2 ns, with the setup window of the first flop.
     - high
     - The Gray paths are bounded to 6.0 ns in ``constraints/crossings.sdc``, which gives
       74.6 ns for the hit reset and 71.5 ns for the link reset. The specification now derives
       both lengths with that bound and forbids raising it above 9.0 ns.
     - sign-off timing of the 6.0 ns bounds (``slack``, ``exceptions``) and the bench's reset
       runs. A sweep of the reset over the ``clk_lnk`` phase with the Gray
       paths at their bound is not written.
   * - 58
     - The derivation of the hit reset's length named a period of Gray-path bound that its
       formula left out, and the link reset's figure was not derived again for the copy held
       after the chain.
     - minor
     - Both lengths are derived with the bound (`Minimum reset length` in the specification).
     - as row 57
   * - 59
     - With streams 1 and 3 of one tag in an allocation, "which stream writes the same tag"
       could be read as the lower stream, whose running count is one below the count written,
       and a hit of the next cycle would then take an index that is already written.
     - minor
     - The specification names the count that the last stream of the tag writes. The RTL
       matches only that stream.
     - the allocator's assertions ``base_exact``, ``index_exact`` and ``count_exact`` in
       every bench run
   * - 60
     - A clear of the hit's own cycle from the dropped-record delay line does not wait for
       pending writes, so the order between it and the bypass decides the index of a late
       edge.
     - minor
     - A clear of the hit's own cycle, from dispatch or from the delay line, overrides all
       sources of the base count, as in release 1.3.
     - ``base_exact`` and the bench's queue-full runs; a directed late edge after a dropped
       record is not in the bench, whose input contract excludes it
   * - 61
     - The register cost of the allocator change counted only new flops.
     - minor
     - 66 new registers, and the 32 flops of the C3 tag and valid move from the conversion
       units.
     - synthesis register count
   * - 62
     - The aim was given both as 0.844 ns and as 93.2% of each period, which differ on
       ``clk_lnk``.
     - minor
     - The aim is a share of every period, 0.844 ns short of ``clk_hit`` and 1.06 ns of
       ``clk_lnk``.
     - synthesis estimate
   * - 63
     - The plan's saving was not estimated step by step, and the allocator change alone
       saves about 34,000 um2 of the 35,196 needed.
     - minor
     - Each step was laid out and its figures recorded (``runs/area-2.rst``); the sign-off
       goal stays the check.
     - sign-off ``cell_area_um2``
   * - 64
     - After a scan load the look-ahead counts and copies no longer agree with the slot
       counts, and ``base_exact`` would fire in an RTL capture simulation.
     - minor
     - Both resets are required after a test before func mode. No RTL simulation of a
       capture runs with the allocator's assertions.
     - the four-state reset check on the final netlist

Review of the look-ahead gates and spare cells
==============================================

Release 1.5 puts the allocator's look-ahead registers behind clock gates, qualifies the
allocator's assertions for scan load and capture, adds spare cell clusters to the layout and
keeps decap in the final layout. The change was reviewed from the specification, the
allocator's RTL and the spare insertion script. A random bench written for the review, with
a reference of every slot count, long idle runs, clears on both ports and
resets between two edges, ran 39,205 hits and 80 resets without a mismatch and failed at
once with either gate on the wrong valid. The cases worked without a fault were a hit after
one or more idle cycles of its stream, with its tag written or cleared by another stream in
those cycles or written in the cycle just before; a clear in the hit's own cycle, in the
cycle before and right after an idle cycle, and two clears in one cycle; a reset that starts
and ends between two edges while a stream is idle; hits of one tag on streams 0 and 3 when
stream 3 was idle before; the gates' test enable in shift; the tie cells' fan-out (5 and 14
loads); and the decap capacitance.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 65
     - A hit in the cycle after an idle cycle of its stream reads the look-ahead count, the
       bypass matches and the tag matches loaded in the cycle before. With the gate enabled
       by the C3 valid in place of the C2 valid, that load is one cycle late, and the hit
       takes the count of an earlier cycle.
     - high
     - The look-ahead registers load on the stream's C2 valid and the written count on its
       C3 valid (`Hit buffers` in the specification).
     - ``base_exact`` in every bench run; with the C3 valid on the look-ahead gate 11 bench
       runs failed, 8 of them on ``base_exact`` (``runs/spares-1.rst``);
       ``make allocator-bypass``, idle cases
   * - 66
     - Row 60's clear and release cycles with the gates: a clear of the cycle before the hit
       must reach the registered clear match although the stream was idle before, and a
       release right after an idle cycle must not leave the slot's old count in the
       look-ahead count.
     - minor
     - No change. The clear match is loaded in the hit's C2 cycle, in which the gate is
       open, and a clear of the hit's own cycle still overrides every source of the base
       count.
     - ``make allocator-bypass`` (clear in the hit's cycle, the cycle before and after an
       idle cycle, two clears), and ``make allocator-bypass-bad``, which fails with the clear
       bypass removed; ``base_exact``
   * - 67
     - After a scan load the credits need not match the crossbar's queues. Once
       ``test_mode`` and then ``scan_en`` fall, the first func edge writes a loaded queue
       entry, returns a credit to a full count, and ``credit_bounded`` fires, in a sequence
       that the old text allowed before the resets.
     - minor
     - Both resets are asserted before ``test_mode`` falls and held for their minimum length
       after func mode resumes (`Clocking and modes` in the specification, ``Reset timing``
       in ``doc/interface.rst``). ``credit_bounded`` is off in test mode.
     - ``make scan-capture`` (300 random loads of every functional flop in RTL, shift, capture
       and the end of a test with the allocator's assertions on) and ``make scan-capture-bad``,
       which fails with the test-mode qualification removed (2,096 ``credit_bounded``
       failures). The review's scan-load bench gave 143 failures in 144 probes of the old
       order
   * - 68
     - After a scan load ``base_exact`` compares loaded look-ahead copies with the slot
       counts at the first func edge and fires.
     - minor
     - ``base_exact`` is off in test mode and at the first edge after it. From any state
       one edge loads the copies and their bypass together with the slot state.
     - ``make scan-capture`` and ``make scan-capture-bad`` (4,129 ``base_exact`` failures
       with both halves of the qualification removed). Either half alone passes there,
       because the protocol asserts the resets before the first edge after test mode; only
       the review's scan-load bench, which ended a test without them, showed the first-edge
       half (593 failures without it)
   * - 69
     - Register clusters went only to diamonds of 200 or more cells. 3,284 cells lay more
       than 125 um from a spare register, up to 990 um, among them edge pairing, the hit
       inputs, the track queue and the FIFO.
     - medium
     - A second lattice of 200 um diamonds gives the cluster nearest the middle of each
       diamond's cells a register, a mux and an and-or-invert gate. The farthest cell is
       241.6 um from a spare register in run flow4.
     - the floorplan check's spare reach (300 um from a spare register)
   * - 70
     - Diamonds "whose corners lie 100 um apart" do not put every point within 100 um of a
       centre. The script's diamonds reach 100 um from centre to corner.
     - minor
     - Reworded in the specification and the script.
     - reading
   * - 71
     - The droop estimate took the sign-off's clock power, which leaves out the registers'
       clock pins, so the charge of a cycle was about half the real one.
     - minor
     - Restated with the clock pins: about 190 pC a cycle and 29 mV from the decap alone.
     - reading; the figures of ``make power-breakdown`` on run flow4
   * - 72
     - The RTL comment credited the look-ahead registers' reset for a correct base count
       after a short reset, but the C2 cycle of every hit reloads them, and the bench passes
       with that reset removed.
     - minor
     - The comment gives the reason that holds. The reset is kept, so the bypass matches
       stay known.
     - reading
   * - 73
     - The minimum reset length of 78.0 ns (row 57) took two edges for the copies on the
       assertion path and left out the stop and pointer flops. With the ``clk_lnk`` copy of a
       hit reset, the link stop flop and the ``clk_hit`` copy of that stop each at their
       latest, the write pointer is cleared up to 4 x 15.593 + 4 x 12.475 ns after the
       assertion, and the link side, whose release copy took two edges, reads its chain
       before the cleared pointer has reached it. A sweep with the synchronizers' third edge
       let a stale word out after 58 to 84 of 156 hit resets of 78.0 ns.
     - high
     - The minimum is derived again, 118.3 ns for either reset alone, and both resets are
       specified at eight ``clk_lnk`` periods, 124.7 ns (`Minimum reset length` in the
       specification; ``Reset timing`` in ``doc/interface.rst``). The own benches apply
       124.7 ns. The bench applies 124.7 ns since release 1.6 (row 83).
     - ``make fifo-reset-sweep`` (no fault at 118.3 and 124.7 ns in three synchronizer
       modes; the hit reset first passes at about 96 ns in the worst case) and
       ``make fifo-reset-sweep-bad`` (78.0 ns must fail)

Review of the veto_off change
=============================

The change of release 1.6 was reviewed from the specification, the interface, the RTL patch
and the spare mapping, working each case below cycle by cycle, with short simulations of the
patched RTL and a trace of every new connection in the routed netlist of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 74
     - A write of ``veto_off`` in the cycle of a track result. Without delay a record
       registered at r has its result registered at r + 38, and a write registered at w is
       stored at w + 1, so the w - 37 record's result is registered at the storing edge and
       keeps the old value, while the w - 36 record takes the new one. The first text promised
       the old value to every earlier record whose dispatch did not wait, but records in
       consecutive cycles (the second waits one cycle behind the first's slot read) and a
       result held by a full FIFO, beside which the engine takes the next track, give the
       new value at w - 37.
     - minor
     - The rule keeps the old value only for a result registered at r + 38 and allows either
       value after any delay (interface, "Where requests meet"; specification, "Beta and
       veto").
     - ``test=config`` (records at w - 38, w - 37, w - 36 and w - 35, 0 to 1 and 1 to 0;
       the w - 37 result at the storing edge); the model takes either value for a delayed
       result
   * - 75
     - A write of ``veto_off`` during a link reset. Writes are taken during a link reset, so
       0x8140 written then is stored, reads back after the release, and clears the veto of
       the next fast track.
     - none found
     - none needed
     - ``test=resets`` (``veto_across_resets``)
   * - 76
     - A write of ``veto_off`` during a hit reset, and a hit reset in the cycle of a write. A
       write in flight when ``rst_hit_n`` is asserted is lost, and a stored 1 returns to 0
       at the assertion, as for every register.
     - none found
     - none needed
     - ``test=reset_sweep`` (``veto_reset_on_write``: the reset in the write's cycle and one
       cycle after it); ``test=resets``
   * - 77
     - A readback of 0x02 with both fields: 0xF123 written reads 0x8123, a read and a write in
       consecutive cycles return the old and the new value in order, and the mux that adds
       bit 15 is selected at address 0x02 alone (all 128 addresses traced in the routed
       netlist).
     - none found
     - none needed
     - ``test=config`` (``veto_register`` and the whole-map readback); the ECO's equivalence
       proof
   * - 78
     - The new register in scan shift and capture. On the ``beta_scale`` gate's leaf, which
       ``scan_en`` opens in shift, it took bit 15 of stream 0's input register at every shift
       edge; on the ungated leaf that the layout gives it (row 86) its mux loads that bit
       only where the shifted state decodes a write of 0x02. The first text said that the
       faults of its output and reset needed a second capture edge, but shift leaves it
       holding a set value, so the first edge observes them. Only its clock and data faults
       and those of its mux need both edges.
     - minor
     - Specification, "Release 1.6 change in metal", corrected.
     - ``make eco-checks``: capture trace of the ECO netlist (the spare register behind
       ``u_occ_hit``), the reset check with the register probed; no pattern test of the four
       data and clock faults
   * - 79
     - ``veto_off`` drives three loads up to 720 um from its register, about 0.17 pF against
       the 0.112 pF that a ``dfrtp_1`` may drive at ss. An inverter pair in its place still
       gave 0.94 ns of slew against the design's 0.75 ns, a nor2 driving engine 1's veto
       register 150 um away 1.17 ns, and the address decode of 0x02, drawn 150 um further to
       the readback mux, 0.85 ns on all its loads (15 pins in all, sign-off run of the second
       ECO layout).
     - medium
     - ``eco/spare_map.py`` holds every net of the patch to a reach of its driver at ss and
       feeds a load beyond it through buffers of two spares each (specification, "Release
       1.6 change in metal"); gate forms whose output spare cannot reach their register are
       not taken.
     - the ECO's sign-off (slew and capacitance)
   * - 80
     - The router's own antenna cure put a diode cell on the 150 um net into engine 1's veto
       register, a new cell on a layout whose base layers are fixed.
     - high
     - The ECO's detailed route cures antennas with metal alone, and the routing stage fails
       when a touched net changes its pins.
     - the ECO's sign-off (``cells_added`` at most 0, antennas)
   * - 81
     - Each engine's ``sum_veto`` net, whose function no other net carries without met4, had
       met4 wiring in release 1.5, and the ECO reroutes a touched net in whole, so the patch
       cannot stay on met1 to met3.
     - minor
     - Not mended: four met4 wires and their via3 cuts are removed, and via3 and met4 are
       listed among the changed masks. Keeping them needs a stage that cuts or adds one
       branch of a routed net.
     - the ECO's frozen check, which holds via4 and met5
   * - 82
     - The patch stage could not hold the clock nets' wider spacing once they were special
       nets, and new wires came within it in 32 places on a trial patch.
     - medium
     - Each held net of a non-default rule carries a copy of its met1 to met3 metal widened
       by the rule's extra spacing, and the stage fails on a touched wire nearer than that.
     - ``eco/held_route.py`` checks; the ECO's sign-off (DRC)
   * - 83
     - The bench applied resets of 78.0 ns, below the specified 124.7 ns, so neither its
       reset runs nor its figures showed the third synchronizer edge of row 73.
     - medium
     - The bench applies 124.7 ns to each reset alone and both together in mid-traffic, with
       an access in the first cycle taken after each reset. The interface gives the window
       after a link reset at the pins: counting the first ``clk_hit`` edge after
       ``rst_lnk_n`` rises as edge 1, a read registered at edge 7 or later is answered, and
       earlier ones may be discarded as during the reset.
     - ``test=resets``, ``test=reset_sweep`` (40 seeds each passed)
   * - 84
     - With every flop at a random value from time 0 the bench's first cycles fail at
       ``trg_valid`` during the link reset, because the simulator sees no falling edge on the
       synchronized reset and the output register keeps its random value until the first
       ``clk_lnk`` edge.
     - minor
     - Not mended: the bench starts from the simulator's zero state, and the reset is level
       sensitive in the cells.
     - ``make reset-xcheck`` on the final netlist (every control output known after reset)
   * - 85
     - With a random load in test mode the assertions of other units fire in shift and
       capture: ``enqueue_room`` of the write crossbar, ``no_edge_in_sweep`` of edge pairing,
       the start assertion of the sort engine and ``ripe_in_queue`` of the track queue. None
       fires once the resets are asserted.
     - minor
     - Mended in release 2.0: each is qualified by ``test_mode`` at its cause, as the
       allocator's are, and so is the trigger FIFO's ``launched_in_time``, which fired at one
       seed of 61. ``make scan-capture`` runs with every assertion on.
     - ``make scan-capture`` and its bad input, which strips the qualifications and needs
       each named assertion to fail
   * - 86
     - The only spare register within 100 um of the ``beta_scale`` gate's leaf,
       ``spare_c040_flop``, 89 um away, would leave a logic cell 305.5 um from the nearest
       spare register once used, beyond the specification's 300 um, so a change there uses
       up the spare plan's reach. The next registers lie 259 to 310 um from the leaf.
     - minor
     - ``eco/spare_map.py`` keeps the reach: it takes ``spare_c057_flop`` (291 um west), the
       nearest register whose use keeps every cell within 300 um (241.6 um), on the ungated
       leaf beside it, with its cluster's mux loading it on the gate's enable. A spare plan
       that absorbs one use anywhere needs a second register wherever one register alone
       holds a cell within 300 um, or a lattice of about 150 um. Mended in release 2.0:
       register clusters are chosen so that every cell has two registers within 275 um
       (specification, "Spare cells").
     - the floorplan check's second-register rule on the final layout (``make
       check-floorplan-final``) and its bad input

Review of the 88 MHz speed grade
================================

The plan of the speed grade, and then the specification as changed for it, were read
against the statement of work by reviewers who had no part in them. Rows 87 to 89 come from
the plan, rows 90 to 103 from the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 87
     - The hit ports kept at 8.1 ns maximum and 1.0 ns minimum at the 88 MHz grade leave
       no window at ss: the 1.134 ns shorter period comes off the setup side alone, and
       release 1.3's narrowest hit window of 1.008 ns becomes -0.126 ns.
     - high
     - The grade's port maxima keep the chip's shares of the cycle, each the stricter of
       the share and the main grade's delay scaled with the period (7.372, 4.546, 6.273
       ns), and the hit minimum stays 1.0 ns (specification, "Speed grades").
     - hit input windows in ``runs/grade-1.rst`` and every layout's flow reports; sign-
       off slack in both configurations
   * - 88
     - Raising the main grade's power goal to 89.6 mW with the grade would exceed the
       specification's standing target of 88.3 mW.
     - medium
     - The main grade's goal is 88.3 mW and the 88 MHz grade's 97.1 mW, the same target
       scaled with the clock; the area may grow 3% over release 1.5's goal, with what
       the grade added given by unit and step.
     - goals of both sign-off configurations; ``make area-breakdown`` and ``make power-
       breakdown``
   * - 89
     - A locked pending row ``*`` lets any item be listed while the grade's work is
       open, not only bench items.
     - minor
     - The row stays, since a miss of the grade after three attempts must be listable; a
       release lists none under it.
     - ``signoff run --release`` on both configurations
   * - 90
     - A track whose last edge comes 16 cycles after its record, as the input contract
       allows, waits for its pending write: dispatch at record + 26, FIFO write at
       record + 43. The latency budget counted 40 cycles.
     - minor
     - The specification counts 43 cycles, 558.5 ns at the 88 MHz grade and 614.4 ns at
       the main grade with the read side's 5 ``clk_lnk`` cycles, within both limits.
     - ``make latency-corners`` at both grades (``runs/latency-corners.rst``), 42 cycles to
       the FIFO write and at most 538.5 ns at the 88 MHz grade and 591.5 ns at the main
       grade to ``trg_valid``, and ``make latency-corners-bad`` with dispatch two cycles
       later (44 cycles)
   * - 91
     - The bench's 39.38 ``latency_hit_cycles`` is not a whole number, so it was read as
       a mean, below the 40-cycle budget, and as leaving too little time for the read
       side in ``latency_ns``.
     - minor
     - No change to the design: the figure is the maximum over the run's tracks of the
       time to ``trg_valid`` with ``clk_lnk`` at a tenth of its period, in ``clk_hit``
       cycles, so it holds a part cycle of the read side. The specification says so.
     - ``test=latency_hit`` and ``test=latency`` at both grades
   * - 92
     - A Gray bit that arrives within the 5.5 ns bound but just after a ``clk_lnk`` edge
       makes the read side take 5 ``clk_lnk`` edges, the whole allowance, where the
       specification counted 4.
     - minor
     - The specification gives the 5 edges and the worst latency with them; the read
       side's assertion of 4 holds in zero-delay simulation, which is where it runs.
     - ``make latency-corners`` at both grades with each Gray bit landing just after a
       ``clk_lnk`` edge (5 edges, 4 with zero delay), and ``make latency-corners-bad`` with
       a third flop after the write pointer's synchronizers (6 edges)
   * - 93
     - The grade's power goal of 97.1 mW scales 88.3 mW, while release 1.5 held 87.0 mW.
     - medium
     - No change: 87.0 mW was release 1.4's and 1.5's recovery goal, and the grade is
       priced against the specification's standing target (row 88).
     - goals of both configurations; power breakdown against release 1.5
   * - 94
     - The area goal of 529,610 um2 was not derived in the specification.
     - medium
     - The specification's "Area" section derives it, 3% over release 1.5's goal, with
       the breakdown by unit and step against release 1.5.
     - goal of the main configuration; ``make area-breakdown``
   * - 95
     - The plan still said gates are copied beyond 40 registers (207 gates), while the
       flow copies beyond 20.
     - minor
     - The specification gives copies of 20, 334 gates, their cost of about 0.26 mW and
       the insertion they save (``runs/grade-2.rst``).
     - ``runs/grade-2.rst`` trials; the clock-tree check
   * - 96
     - The controller cells are kept at their RTL sizes from the place stage on, but
       nothing showed that a later stage leaves them so; resized, insertion returns to
       about 3.3 ns.
     - minor
     - They are dont_touch in the database from the place stage on, and the clock-tree
       check fails when a controller cell on the PLL path differs from the RTL's size.
     - ``make clock-tree`` and ``make clock-tree-bad``
   * - 97
     - The hit input window stated as 2.4 to 3.2 ns does not follow from its own terms.
     - minor
     - The specification gives about 2.6 to 3.6 ns at the main grade and 2.6 to 3.2 ns
       at the 88 MHz grade, with the insertion at its limit.
     - the flow's window reports (``final_windows.rpt``)
   * - 98
     - The synthesis aim of 93.2% was derived from the main grade's period; at 11.341 ns
       it leaves 0.771 ns, less than the 0.844 ns that placement takes.
     - minor
     - Synthesis aims 0.844 ns short of the build grade's period, 92.6%.
     - synthesis of the release netlist; ``runs/grade-3.rst``
   * - 99
     - A reset in shift or capture mode was said to run the FIFO handshake on
       ``scan_clk`` and to need 326 ns, but in shift every flop takes its scan input and
       in capture each domain gets two PLL pulses.
     - minor
     - The specification states that a reset in test mode acts at once through the pin
       on the flops with a reset and runs no handshake, and that the end-of-test reset
       empties the FIFO.
     - ``make scan-capture`` (the end-of-test reset from random loads)
   * - 100
     - The end-of-test reset was counted from the controllers' return to func mode,
       which the tester cannot see.
     - minor
     - Both resets are held at least 171.5 ns after ``scan_en`` falls, three ``clk_lnk``
       periods more than 124.7 ns.
     - ``make scan-capture``, ``make occ-rtl`` and ``make occ-netlist``, which hold
       171.5 ns
   * - 101
     - At a faster ``clk_hit`` with the bunch clock unchanged, eight bunch crossings
       take 17.6 cycles and a long hit ages out, so every window counted in cycles
       fails.
     - minor
     - The specification states that ``clk_hit`` stays twice the bunch clock at both
       grades; a chip with the bunch clock unchanged needs the windows derived again.
     - not run: it is outside the grade
   * - 102
     - A scrub that keeps its entry stands in S3 one cycle before an edge on the same
       wire; a registered match bit alone would take the scrub's stale copy.
     - medium
     - The match bits are wire compares only, and each is taken with its slot's update
       flag in the decision's cycle, as the RTL does (``s3_update && s2_same_s3``); the
       specification says so.
     - The match registers and the wires that they compare are loaded together at every
       edge, and ``same_wire_exact`` checks in every bench run that each match equals its
       compare. The pipeline model takes the registered matches with their update flags and
       finds no error, and its variant ``bare_match``, which takes a match without its flag,
       fails on this case (run model-2)
   * - 103
     - A reset held as ``test_mode`` falls at the end of a test put both controllers in
       FUNC while ``scan_en`` was still high, so flops still in shift got PLL pulses (10
       of ``clk_hit`` and 8 of ``clk_lnk`` in 126 ns).
     - medium
     - The controller's reset is gated by ``test_mode`` and ``scan_en`` both low, and
       the clock controller simulation ends its test with both resets held.
     - ``make occ-rtl`` and ``make occ-netlist`` at both grades; ``make occ-rtl-bad``
       with the old gate

Review of the compact layout
============================

The plan of the compact layout and its locked limits were read against the statement of work
and release 2.0 before the layout was built, and rows 104 to 109 come from that reading. The
specification's section "Compact layout", written from the first layouts, was then read by
two reviewers who had no part in it and had only the statement of work and the
specification, one for the floorplan and one for clocks, timing and power. Rows 110 to 122
come from them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 104
     - The square outline and 54.9% starting utilization depart from the statement's 1:1.5
       outline with long west and east edges and its 46%, while the plan said every other
       target was the main grade's.
     - high
     - The specification states both departures and their reason, the square slot. The
       main layout keeps 1:1.5 and 46%, and the compact layout's locked limits hold its die
       to the slot.
     - ``make check-floorplan-final`` with ``LAYOUT_VARIANT=compact`` (aspect 1.0, starting
       utilization 54.90%, slot) and its bad layout; die goal of ``dedx_trigger_compact``
   * - 105
     - Between two pairing RAMs pass the lower RAM's north face, the upper RAM's south face,
       the stream's registered word, clocks, resets and scan enable, 112 to 125 nets
       against 76 counted, up to 117% of a 53.5 um channel's tracks where rails stand.
     - high
     - The channels are sized from the connected nets that cross each, kept free of rows
       but for the repeater bands, and the pairing RAMs are turned FN so that only four port
       1 pins face the hit strip.
     - the floorplan report's channel table (loads 46% to 71%); global routing without
       overflow in runs compact-1 to compact-5
   * - 106
     - Centring each hit group on its RAM's lower channel would put ``clk_hit`` at y 489 um,
       about 0.14 to 0.22 ns more insertion.
     - medium
     - Each group is centred on the channel above its RAM, so stream 1's group and
       ``clk_hit`` stand near mid-height, and release 1.1's order is kept.
     - ``make pin-shapes`` with ``LAYOUT_VARIANT=compact`` (order against release 1.1);
       ``make clock-tree`` (2.855 to 3.089 ns at ss)
   * - 107
     - The fallback of two columns of two banks needs 1,029.6 um with halos and inset, more
       than the east half, and does not relieve the pairing column.
     - medium
     - No fixed fallback. Another arrangement is derived from the channel counts if a
       channel or the middle region congests. The first arrangement routed without overflow
       and was kept.
     - ``runs/compact-1.rst`` to ``runs/compact-3.rst``
   * - 108
     - Controllers at the centroid of their sinks gave 3.393 ns of insertion against 3.151
       ns at the middle of the sinks' bounding box in release 1.3's clock work.
     - minor
     - Controllers at the middle of their sinks' bounding box, as in release 2.0.
     - ``make clock-tree`` on the compact layout
   * - 109
     - A core of 1,859.8 um snaps to 4,043 sites and a die 0.02 um wider than the slot.
     - minor
     - The core is 4,042 sites by 683 rows (1,859.32 x 1,857.76 um), the die 1,879.56 x
       1,879.52 um.
     - core goals of ``dedx_trigger_compact``; the floorplan check's frozen core, frozen
       die and slot rules
   * - 110
     - The compact layout drops the statement's 46% and 1:1.5, though no target may be
       relaxed.
     - high
     - No change to the layout. The slot of the second chip cannot hold 46% at 1:1.5
       (4.12 mm2, 1.66 x 2.48 mm), the main layout keeps both targets, and the compact
       layout is the plan's derivative with limits of its own (row 104). The README lists
       the compact layout's outline and utilization as its own targets.
     - as row 104
   * - 111
     - The die limit of 3,530,000 to 3,534,400 um2 passes a die of 1,890 x 1,868 um, 10 um
       wider than the slot, or one of 4,044 sites.
     - medium
     - The configuration's goals hold the core to 4,042 sites by 683 rows, and the
       floorplan check holds each side of the die to 1,880 um. The specification says so.
     - goals ``core_width_um`` and ``core_height_um``; ``make check-floorplan-bad`` with
       ``LAYOUT_VARIANT=compact`` (a die 20 um wider fails "slot")
   * - 112
     - The hit window of 3.06 to 3.34 ns and 1.59 to 1.88 ns did not follow from the
       insertion of 2.746 to 2.989 ns: with the late clock at the input registers the hold
       side is about 2.0 to 2.2 ns.
     - high
     - The figures had been read from an earlier layout's report. The specification now
       gives the compact layout's own window at ss, 1.70 to 1.98 ns on the hold side and
       3.05 to 3.55 ns on the setup side, as timed with the scan flop's 0.43 ns setup and
       -0.16 ns hold times, and the ff figures.
     - the flow's ``final_windows.rpt``; sign-off setup and hold on the hit inputs
   * - 113
     - The floorplan check's rule of no rows in a channel fails the plan's own repeater
       bands, and nothing holds the column insets.
     - medium
     - Rows in a channel may stand only in the band beside the north face below it, at most
       two, and the column insets of 70 and 30 um are checked. Utilization, pin edges,
       chains, signal layers and spares were already held.
     - ``make check-floorplan-final`` and ``make check-floorplan-bad`` (a row in the middle
       of a channel fails "channel rows")
   * - 114
     - The face table gave every RAM 42 south and 34 north pins, so the bank channel counts
       did not follow from it, and single nets into the strip (stream enable, sweep ready,
       input register reset) were not counted.
     - minor
     - The floorplan report prints the connected pins of each RAM by face from the netlist
       (pairing 41, 33, 4, 9; bank 41, 29, 9, 4 on the south, north, west and east faces
       as placed), which give the counts. The uncounted single nets, at most three a
       channel, keep every load under 73%.
     - the floorplan report
   * - 115
     - The bank RAMs were said to stay N because neither face can face the core edge, yet
       their east face does.
     - minor
     - The reason is given as it is: in N the nine port 0 pins face the crossbar, and the
       four port 1 pins on the east face reach a channel through the 20 um east strip.
     - specification, "Compact layout"
   * - 116
     - 27.56 fF was put at about 200 um of wire; at the specification's 0.3 fF/um it is
       about 90 um, so the reason for the bands was understated.
     - minor
     - The specification gives about 80 um with the buffer's input and the band's distance
       of about 12 um from the pins.
     - sign-off electrical check of the compact layout (no pin over its limit)
   * - 117
     - The area goal of 529,610 um2 carries 3% for the 88 MHz grade, while the compact
       layout is built at the main grade.
     - minor
     - The goal is kept. The compact layout lays out the netlist synthesized at the 88 MHz
       grade's aim, which the allowance covers, and it measures 516,097 um2.
     - goal ``cell_area_um2``; ``make area-breakdown`` of both layouts
   * - 118
     - The half-cycle SRAM read data paths now cross channels of up to 480 um, and no
       figure or margin was given for them.
     - medium
     - The specification gives their worst slack at ss, 3.58 ns, an estimate on the SRAM's
       typical view.
     - ``make path-classes`` with ``LAYOUT_VARIANT=compact``
   * - 119
     - IR drop was not among the compact layout's targets, though its straps are fewer and
       longer.
     - medium
     - The targets give it, 0.032% at 4 mW per SRAM, an estimate.
     - sign-off IR check of ``dedx_trigger_compact``
   * - 120
     - The targets held ``clk_hit`` at ss alone, not ``clk_lnk``, ``scan_clk`` in shift, or
       ff.
     - medium
     - The targets give every domain at ss and ff. The clock-tree check holds them all,
       and the scan clock's delay cells are balanced again on each layout.
     - ``make clock-tree`` and ``make clock-tree-bad`` on the compact layout
   * - 121
     - The compact layout has fewer free rows for decap, so the clock's charge would lower
       the supply more than the main layout's estimate of 29 mV.
     - medium
     - The specification gives the compact layout's decap and its estimate. No target of
       the statement of work bounds it.
     - specification, "Compact layout"
   * - 122
     - The setup and hold goals were cited to "Speed grades", while release 1.3 set them.
     - minor
     - The citation names release 1.3's goals in section "Power".
     - specification, "Compact layout"

Review of the decoder's word order
==================================

Release 2.2 queues readback and error words in the decoder in the order of their requests.
The change was read, cycle by cycle, against the rules it must keep (order of requests, the
read spacing rule, track order and the alternation, the counters, and the locked bench's
behaviour with a full FIFO) by a reviewer who had no part in it and had the RTL, the
specification and the interface. No simulation was run for the review. Rows 123 to 126 come
from it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 123
     - The case of a read at R+37 into a burst of records at R to R+39 keeps the error words
       of tags 36, 37 and 39 only when the arbiter's last write before the burst was a track
       word or none. After an earlier readback word the first engine result goes ahead of
       the error word of tag 36 at R+38, so tag 37's error word finds two words held, and
       the words leave as error 36, readback, error 38 with ``error_drop_count`` 2.
     - medium
     - No change. The order of requests holds in both phases, and the error words that are
       kept depend on the alternation with track words, as without the read. Two places
       cannot hold tag 37's error word in that phase, and a third would keep tag 38's
       instead of tag 39's.
     - ``make side-order`` (cases from reset, so with no earlier word)
   * - 124
     - The interface's row for error words counted the decoder's words before the cycle's
       write, so with the words of tag 36 and the readback held at R+38 it gave a drop for
       tag 37's error word, which the RTL keeps because tag 36's word is written in that
       cycle.
     - minor
     - The row counts the words held after the word written in the error word's cycle.
     - ``make side-order``, case ``read_at_37``
   * - 125
     - The counter table gave readback and error drops as a lack of place. With the FIFO full
       and one readback word held, a read is dropped although a place is free, and an error
       word is dropped beside a held error word.
     - minor
     - The table gives the conditions as in "Where requests meet".
     - interface, register table
   * - 126
     - During a link reset the write side's full flag can be stale while every word is
       discarded. With two readback words held and the FIFO just full, the first cycle of the
       reset discarded one, saw the FIFO full and dropped and counted a new read, where the
       interface says words made during a link reset are discarded uncounted.
     - minor
     - The second readback place is also open while the link side is in reset.
     - reading of the RTL; the locked bench's link reset runs
