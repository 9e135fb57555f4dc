Pipeline model with the registered compares
===========================================

The RTL registers the bypass's three wire compares with the read data (``s2_same_s3``,
``s2_same_s4`` and ``s2_same_s5``) and takes each of them with its slot's update flag in the
decision's cycle. The pipeline model still compared the wires in the decision and held a scrub
that keeps its entry as an idle stage, so the case of review row 102 could not arise in it. A
scrub that keeps its entry stands in S3 one cycle before an edge on the same wire, with its
wire and an empty word but no update, and a match taken without the flag would hand that word
to the edge.

The model now follows the RTL. S3 to S5 carry the wire and entry of every edge and scrub,
with the update flag set only for a write that the bypass must see. The three matches are
loaded with the wires at every rising edge, and the decision takes each with its slot's
flag. An invariant checks that every match equals the compare of the wires, as
``same_wire_exact`` does, and a new cover counts the edges directly behind a scrub that keeps
an open entry of their wire. The variant ``bare_match`` takes the matches without the flags.

Both runs were ``taskset -c 12-13 make model`` from the project root at commit c59bc14, before
on the committed model and after with the change, with rumur v2025.02.02-1, two threads, C
compiled with ``-O2 -mcx16`` and the limit of 300 s. Neither model was cut. The after run
printed::

    early_reuse    record for a tag that is still in use
    short_drain    write of an earlier track lands in a reused slot
    short_window   hit still on its way at dispatch
    two_bypass     decision uses undefined read data
    oldest_first   decision uses another entry than the reference
    raw_scrub      decision uses another entry than the reference
    stale_copy     decision uses another entry than the reference
    hidden_retire  decision uses another entry than the reference
    bare_match     decision uses another entry than the reference
    short_live     orphan differs from the reference
    long_live      orphan differs from the reference
    	17831924 states, 80715796 rules fired in 91s.
    	5622546 states, 28112730 rules fired in 101s.

In the before run ``stale_copy`` stopped on undefined read data and ``short_live`` and
``long_live`` on a pair, the errors that ``model/README.rst`` lists. The two-thread search
stops on another trace from run to run. The ``bare_match`` trace of the after run is a leading
edge on wire 0 in cycle 0, a trailing edge on wire 1, a leading edge on wire 0 in cycle 2, the
scrub of wire 0 in cycle 3, which keeps the live entry, and a trailing edge on wire 0 in cycle
4. That edge should pair with the entry in S4, but takes the scrub's empty word from S3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``edge_slot`` states, rules fired
     - 17,831,924, 80,715,796
     - 17,831,924, 80,715,796
   * - ``edge_slot`` time
     - 90 s
     - 91 s
   * - ``pairing_pipeline`` states, rules fired
     - 5,618,671, 28,093,355
     - 5,622,546, 28,112,730
   * - ``pairing_pipeline`` time
     - 83 s
     - 101 s
   * - ``pairing_pipeline`` result
     - no error
     - no error
   * - variants, all with an error trace
     - 10
     - 11
   * - ``make model``
     - 3 min 23 s
     - 3 min 49 s

The pipeline model gains 3,875 states from the wires and empty words that the copies of kept
scrubs now hold. Every cover was reached, and the new one 1,499,060 times. The times in
``model/README.rst`` before this run (69 and 54 s) came from another machine, and this one ran
the unchanged model in 90 and 83 s.

To compare the variants' traces without the scheduling of two threads, each pipeline variant
was also built with ``--threads 1`` from the sources that ``make model`` wrote, before and
after, and run alone on cores 12 and 13. With one thread the search stops on a shortest trace.

.. list-table::
   :header-rows: 1

   * - Variant
     - Error
     - Trace
     - States before
     - States after
   * - ``two_bypass``
     - undefined read data
     - 7 rules
     - 35,156
     - 35,156
   * - ``oldest_first``
     - another entry than the reference
     - 6 rules
     - 8,281
     - 8,281
   * - ``raw_scrub``
     - another entry than the reference
     - 5 rules
     - 1,406
     - 1,406
   * - ``stale_copy``
     - another entry than the reference
     - 6 rules
     - 7,156
     - 7,156
   * - ``hidden_retire``
     - another entry than the reference
     - 11 rules
     - 1,220,378
     - 1,220,503
   * - ``short_live``
     - pair differs
     - 8 rules
     - 107,281
     - 107,281
   * - ``long_live``
     - pair differs
     - 10 rules
     - 697,948
     - 697,948
   * - ``bare_match``
     - another entry than the reference
     - 6 rules
     -
     - 7,156

Each earlier variant stops on the same error at the same depth as before. The shortest
``bare_match`` trace is a trailing edge on wire 0 in cycle 0, the scrub of wire 0 in cycle 1,
which keeps the entry that it finds in S3, and a trailing edge on wire 0 in cycle 2, which
takes the scrub's empty word and counts no orphan.

The bench was not run for this record. The ``bare_match`` case is not simulated on a
mutated RTL, and its testbench case in ``model/README.rst`` (``test=scrub_in_flight`` at a
distance of one cycle) is taken from the testbench's source. The model starts with empty
stages, where the RTL holds wire 0 with no update after the sweep, so a match against the
sweep's last stages is not modelled.
