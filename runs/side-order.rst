Order of readback and error words
=================================

Release 2.1's packet decoder offered a pending readback word ahead of a pending error word,
whatever their requests. A readback word became pending one edge after its read and an error
word two edges after its record, because the drop passes the first stage of the track queue's
delay line. A read made while an error word waited therefore overtook it, and the overtaken
error word then caused the next drop's error word to be dropped too.

Failing case
------------

Main grade, two engines, the block idle after both resets: one track record a cycle at edges
R to R+39 (tags 0 to 39, path length 0, station time 1, no hits) and a read of 0x00 at R+37.
The queue of 32 fills and the records of tags 36 to 39 are dropped. ``make side-order`` was
written for the case from the interface's rule, by reading the ports alone, and was run on
the RTL of release 2.1 (commit 24d8c6b) with ``SIDE_ORDER_RTL`` pointing at that checkout::

    FAIL read_at_37: error word of tag 36 (record at R+36) after the readback word of 0x00 (read at R+37)
    FAIL read_at_37: error word of tag 37 missing
    FAIL read_at_37: error_drop_count 2, expected 1
    FAIL read_at_38: error word of tag 37 (record at R+37) after the readback word of 0x00 (read at R+38)
    FAIL read_at_38: error word of tag 39 missing
    FAIL reads_every_other: phase 0: error word of tag 36 (record at R+36) after the readback word of 0x3a (read at R+38)

All five cases of the first version failed on release 2.1, every one of them on order.

Fix
---

The decoder keeps its words in two places in request order and offers the oldest
(specification, "Trigger words and configuration"). An error word is placed ahead of a read
decoded in its own cycle and ahead of a held readback word queued in the cycle before, whose
read shares its record's edge. At most one place holds an error word. A second readback word
is taken while the FIFO is not full or the link side is in reset, and it pushes out an error
word held beside the first, so that a read two cycles after the previous one is never
dropped while the FIFO is not full in its cycle and the one before. The arbiter is unchanged.

A first version placed error words only ahead of a read of their own cycle. On it case
``read_at_37`` still lost tag 39's error word: the readback word of R+37 was queued at R+38
ahead of tag 37's error word, which then held the only error place when tag 39's arrived.
The error word of a record at the read's own edge now goes ahead of the fresh readback word.

.. list-table::
   :header-rows: 1

   * - Case ``read_at_37``
     - Release 2.1
     - Release 2.2
   * - words leaving (readback and error)
     - readback, error 36
     - error 36, error 37, readback, error 39
   * - ``error_drop_count``
     - 2
     - 1
   * - ``readback_drop_count``
     - 0
     - 0

Review and later changes
------------------------

A reading of the change cycle by cycle gave review rows 123 to 126
(``doc/design_review.rst``). During a link reset the write side's full flag can be stale
while every word is discarded, so a read could be dropped and counted there; the second
readback place now also opens while the link side is in reset (commit e16a58b). Row 123 is
left as it is: after an earlier readback word, with the first engine result written at R+38,
the case keeps error words 36 and 38 and counts two drops, because the error words that fit
depend on the alternation with track words, as they do without the read.

The sign-off's mutant draw on commit e16a58b left three survivors: 8 and 27, the allocator's
known survivors (``runs/mutant-9.rst``), and 13, ``left_words[0]`` stuck at 1 in the
decoder's ``error_ahead``. Survivor 13 puts an arriving error word ahead of a fresh readback
word that leaves in the same cycle, and a stale place then stands for the new read. Case
``pair_sweep`` moves two reads one cycle apart over the burst and fails on the mutant::

    FAIL pair_sweep: reads at R+36 and R+37: readback word of 0x41 came twice

An earlier draw, on commit 6907d43, had left survivors 12 and 103, each of which switches the
second readback place off; ``reads_every_other`` fails on both. The draw runs the locked
bench alone, so it still counts such mutants as survivors.

Bad inputs
----------

``make side-order-bad`` builds two edited decoders and passes only when the check fails on
each for its reason::

    FAIL read_at_37: error word of tag 39 missing
    PASS side-order-bad: fails as intended
    FAIL reads_every_other: phase 0: no readback word of 0x3b (read at R+40, 2 cycles after the previous read)
    PASS side-order-bad: fails as intended

The first queues every error word behind a fresh readback word, the second has no second
readback place. Both targets are in CI and in ``make signoff``. The locked bench passes
unchanged on the new RTL (17 of 17 items), and so do ``make scan-capture``, whose bench now
loads the decoder's new registers, ``make latency-corners`` and ``make fifo-reset-sweep``.

Not checked
-----------

``make side-order`` starts every run from reset, so the arbiter's alternation phase of row
123 is not exercised. The link reset case of row 126 rests on a reading of the RTL and on
the locked bench's link reset runs, not on a test of its own.
