======================================
dE/dx trigger block: interface
======================================

This is what ``dedx_trigger`` shows at its ports and registers. Timing budgets are given in
the constraints (``constraints/``), the internal design in ``specification.rst``.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_hit``
     - in
     - 1
     -
     - west
     - 80.16 MHz from the chip PLL (12.475 ns), 88.18 MHz (11.341 ns) at the 88 MHz grade
   * - ``rst_hit_n``
     - in
     - 1
     - asynchronous
     - west
     - hit-side reset, active low
   * - ``hit0_valid`` to ``hit3_valid``
     - in
     - 1
     - ``clk_hit``
     - west
     - hit word valid, one stream each
   * - ``hit0_data`` to ``hit3_data``
     - in
     - 32
     - ``clk_hit``
     - west
     - hit word or, on stream 0 with wire 255, configuration word
   * - ``trk_valid``
     - in
     - 1
     - ``clk_hit``
     - south
     - track record valid
   * - ``trk_data``
     - in
     - 39
     - ``clk_hit``
     - south
     - track record
   * - ``clk_lnk``
     - in
     - 1
     -
     - east
     - 64.13 MHz from the link serializer PLL (15.593 ns), 70.55 MHz (14.175 ns) at the 88 MHz
       grade, asynchronous to ``clk_hit``; runs in every mode
   * - ``rst_lnk_n``
     - in
     - 1
     - asynchronous
     - east
     - link-side reset, active low
   * - ``trg_valid``
     - out
     - 1
     - ``clk_lnk``
     - east
     - trigger word valid, registered
   * - ``trg_data``
     - out
     - 40
     - ``clk_lnk``
     - east
     - trigger word, registered, all zero while ``trg_valid`` is low
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - 25 MHz test clock, shift mode only
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in shift and capture modes
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - 1 in shift mode
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - south
     - scan chain outputs, 0 outside shift mode in the RTL

The block has no back-pressure on any port. A hit, record or configuration word presented
with its valid high is taken at the rising edge of ``clk_hit``, and a trigger word is
launched at the rising edge of ``clk_lnk`` whenever the FIFO holds one.

The block runs at either of two speed grades, the main grade at the clocks above and the
88 MHz grade at both PLL clocks 10% faster. Every cycle count, register and rule of this
document holds at both grades, and only the port budgets change with the period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Main grade
     - 88 MHz grade
   * - ``hit0_*`` to ``hit3_*``
     - input delay from the mean ``clk_hit`` arrival, maximum; from the pin edge, minimum
     - 8.1 ns; 1.0 ns
     - 7.372 ns; 1.0 ns
   * - ``trk_valid``, ``trk_data``
     - input delay, maximum; minimum
     - 5.0 ns; 0 ns
     - 4.546 ns; 0 ns
   * - ``trg_valid``, ``trg_data``
     - output delay, maximum; minimum
     - 6.9 ns; 0 ns
     - 6.273 ns; 0 ns
   * - scan ports
     - input and output delay in shift mode, maximum
     - 16 ns
     - 16 ns

Word formats
============

Hit word (``hitK_data``)
------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[31:24]``
     - wire
     - wire number, 0 to 255 (255 on stream 0 marks a configuration word)
   * - ``[23]``
     - edge
     - 1 leading, 0 trailing
   * - ``[22:7]``
     - timestamp
     - TDC bins, 32 bins per bunch crossing (two ``clk_hit`` cycles), wraps at 2^16
   * - ``[6:0]``
     - tag
     - track tag

Configuration word (``hit0_data`` with wire 255)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[31:24]``
     - 255
     - reserved wire
   * - ``[23]``
     - read
     - 1 read, 0 write
   * - ``[22:16]``
     - address
     - register address
   * - ``[15:0]``
     - data
     - write data, ignored by a read

Wire 255 on streams 1 to 3 is an ordinary wire.

Track record (``trk_data``)
---------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[38:32]``
     - tag
     - track tag
   * - ``[31:16]``
     - path length
     - mm
   * - ``[15:0]``
     - station time
     - TDC bins

Trigger word (``trg_data``)
---------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Track word (type 01)
     - Readback word (type 10)
     - Error word (type 11)
   * - ``[39:38]``
     - 01
     - 10
     - 11
   * - ``[37:31]``
     - tag
     - register address
     - tag of the dropped record
   * - ``[30]``
     - veto (fast track), cleared by ``veto_off`` (see where requests meet)
     - 0
     - 0
   * - ``[29]``
     - flag (slow track of high dE/dx)
     - 0
     - 0
   * - ``[28]``
     - overflow (a 17th or later hit was dropped)
     - 0
     - 0
   * - ``[27:23]``
     - hit count ``n``, 0 to 16
     - 0
     - 0
   * - ``[22]``
     - lost (a hit was dropped for lack of crossbar room)
     - 0
     - 0
   * - ``[21:16]``
     - 0
     - 0
     - 0
   * - ``[15:14]``
     - 0
     - register data
     - cause
   * - ``[13:0]``
     - truncated mean
     - register data
     - cause

The only error cause is 1, a track record dropped because the track queue was full. Type
00 is never sent.

Registers
=========

Registers are 16 bits wide and addressed by 7 bits. They are written and read through
configuration words on stream 0, and they return to their defaults on ``rst_hit_n``. Unused
bits and unused addresses read 0. Writes to read-only or unused addresses are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Default
     - Access
     - Description
   * - 0x00
     - ``id``
     - ``[15:0]``
     - 0xDED0 + ``ENGINES``
     - read
     - block identity and engine count
   * - 0x01
     - ``tot_max``
     - ``[11:0]``
     - 4095
     - read, write
     - longest ToT that pairs, in TDC bins
   * - 0x02
     - ``beta_scale``
     - ``[11:0]``
     - 256
     - read, write
     - a track is fast when path length x 16 > ``beta_scale`` x station time
   * - 0x02
     - ``veto_off``
     - ``[15]``
     - 0
     - read, write
     - 1 clears the veto bit of every track word (release 1.6); bits ``[14:12]`` read 0
   * - 0x03
     - ``min_hits``
     - ``[4:0]``
     - 4
     - read, write
     - fewest hits of a flagged track
   * - 0x04
     - ``mean_threshold``
     - ``[13:0]``
     - 4096
     - read, write
     - a flagged track's mean is above this
   * - 0x05
     - ``stream_enable``
     - ``[3:0]``
     - 0xF
     - read, write
     - bit ``k`` enables hit stream ``k``, and a cleared bit masks the stream
   * - 0x08 to 0x0B
     - ``orphan_count`` of streams 0 to 3
     - ``[15:0]``
     - 0
     - counter
     - open edges that never paired: replaced by a later edge, or emptied by age
   * - 0x0C
     - ``overflow_count``
     - ``[15:0]``
     - 0
     - counter
     - hits dropped as 17th or later of a slot
   * - 0x0D
     - ``lost_count``
     - ``[15:0]``
     - 0
     - counter
     - hits dropped for lack of crossbar room
   * - 0x0E
     - ``record_drop_count``
     - ``[15:0]``
     - 0
     - counter
     - records dropped because the track queue was full
   * - 0x0F
     - ``readback_drop_count``
     - ``[15:0]``
     - 0
     - counter
     - reads dropped because a readback word was held and the FIFO was full or a second one
       was held
   * - 0x10
     - ``discard_count``
     - ``[15:0]``
     - 0
     - counter
     - track results discarded during a link reset
   * - 0x11
     - ``error_drop_count``
     - ``[15:0]``
     - 0
     - counter
     - error words dropped on arrival, or pushed out by a read
   * - 0x20 + 8s + j
     - breakpoint ``bp[j]`` of stream ``s``, j = 1 to 7
     - ``[11:0]``
     - 512 j
     - read, write
     - address 0x20 + 8s reads 0 and ignores writes
   * - 0x40 + 8s + g
     - slope of segment ``g`` of stream ``s``
     - ``[9:0]``
     - 64
     - read, write
     - units of 1/64
   * - 0x60 + 8s + g
     - offset of segment ``g`` of stream ``s``
     - ``[13:0]``
     - 512 g
     - read, write
     - charge at the segment's breakpoint

The default curve is the identity, so a hit's charge equals its ToT. Counters saturate at
65,535, and any write to a counter clears it.

A write to 0x02 stores ``beta_scale`` and ``veto_off`` together from one data word, and a
read returns both. ``veto_off`` serves calibration runs with cosmic-ray muons, which are all
fast: while it is 1 their track words reach the trigger without the veto. The block still
decides which tracks are fast, so a fast track is never flagged, and every other field and
word type is unchanged.

Transfers
=========

Track processing
----------------

A track's hits are its paired edges: one leading and one trailing edge with the same tag on
one wire of one stream. The charge of a hit is computed as in the specification's charge
conversion. A track has at most one hit on each wire, and the two edges of a hit are
registered at most 288 ``clk_hit`` cycles apart. A track record must arrive after the
first edge of its last hit, and no edge of
the track may arrive more than 16 ``clk_hit`` cycles after the record. The record's trigger
word gives ``n``, the number of hits that were written to the slot (at most 16), and the
truncated mean of their charges. A tag must not be used by a new track's first edge within
384 ``clk_hit`` cycles of the previous record with that tag. Records must not arrive at more
than one a cycle, nor on average at more than ``ENGINES`` / 8 a cycle (over a run, so bursts
of one a cycle are allowed).

Track words leave in the order of their records. Readback and error words leave in the order
of their requests, and in either order when requested in the same cycle. A readback word is
requested at the edge that registers its read, and an error word at the edge that registers
its dropped record. A readback or error word and a track word that are both waiting for the
FIFO are written alternately, so their relative order is otherwise free.

Masked streams
--------------

A hit word on a stream whose ``stream_enable`` bit is 0 is ignored at the input register. It
opens, closes or replaces no pairing entry, moves no counter and never reaches a slot, and
its cycle is free for the stream's scrub as a cycle without a word. A configuration word
(stream 0, wire 255) is taken whatever bit 0 holds, so a masked stream 0 can always be
unmasked, and a masked stream 0 still carries readback requests. Noise on a masked stream 0
is decoded in the same way whenever its wire field is 255, and then writes and reads
registers. A failed stream 0 link must be stopped ahead of the block, with ``hit0_valid``
held low.

Entries left open on a stream when it is masked are emptied by the scrub once they are dead
(see the ageing rule below) and counted in that stream's ``orphan_count``, as for any lost
edge. A track whose hits are partly masked reports only the hits of which both edges were
taken: ``n`` counts them and the mean is formed over their charges. An edge taken alone
pairs with nothing and is counted as an orphan once a later edge replaces it or the scrub
empties it. A track all of whose hits were masked still gives its track word, with ``n`` of
0, a mean of 0, no flag, and its veto from the record unless ``veto_off`` clears it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two edges of one wire in consecutive cycles (or two or three cycles apart)
     - each is decided against the entry left by the one before it, as if the edges came
       one at a time
   * - two edges that pair but whose ToT exceeds ``tot_max``, or with another tag
     - the second replaces the first and one orphan is counted; no hit
   * - an edge whose wire holds an open entry 360 or more cycles older (an orphan of an
       earlier track)
     - the entry is dead: the edge opens a new entry, one orphan is counted and nothing
       pairs; entries up to 288 cycles old are live, and between 289 and 359 cycles the
       specification's age stamp decides. This holds while every window of 8,784 cycles
       leaves the stream at least 256 cycles without an edge; on a stream busier than that
       a dead entry between 36,793 and 37,119 cycles old, modulo 36,864, can still pair
   * - an open entry that no edge replaces
     - emptied by the stream's scrub at the pointer's first visit in which its age stamp is
       5 or more steps older, at an age of 289 cycles or more, and counted as one orphan
       (see the specification's entry ageing for the stamp and the scrub order)
   * - hits of one tag on several streams in one cycle
     - consecutive indices in stream order, stream 0 first
   * - a 17th and later hit of a slot
     - dropped, counted in ``overflow_count``, overflow bit set in the track word; it takes no
       crossbar credit and is never counted as lost
   * - a hit whose crossbar queue (stream and bank) has no room
     - dropped before its index is used, counted in ``lost_count``, lost bit set; ``n`` does
       not count it
   * - a record whose slot is still being written
     - dispatch waits until no write of its tag is pending, so every hit that reached the
       allocator before dispatch is in the mean
   * - a record that finds the track queue (32 records) full
     - dropped and counted in ``record_drop_count``; an error word with its tag follows, and
       its slot is cleared W cycles later. A record dispatched in the new record's cycle still
       holds its entry, which is free from the next cycle
   * - a configuration write and a hit in conversion
     - a curve value written by a configuration word registered at edge w applies to every
       hit whose completing edge is registered at edge w - 2 or later; a hit completed at
       w - 3 or earlier uses the old value. A new ``tot_max`` applies to edges registered at
       w - 1 or later
   * - a ``stream_enable`` write and hit words
     - a write in a configuration word registered at edge ``w`` applies to hit words
       presented at edge ``w + 2`` and later, on every stream; words presented at edges
       ``w`` and ``w + 1`` are taken or ignored by the old value
   * - a configuration word on a masked stream 0
     - taken and decoded as on an enabled stream, reads and writes alike
   * - a stream masked and unmasked while one of its entries is open
     - the entry is kept, and the next edge on its wire after the unmask is decided against it
       as against any open entry: it pairs while the entry is live (up to 288 cycles old) and
       otherwise replaces it and counts the orphan at its own decision. A dead entry that no
       edge meets first is emptied by the scrub and counted then. A stream masked by a write
       registered at edge ``w`` and unmasked by one registered at ``w + 615`` or later
       restarts with every entry empty, if it kept the scrub rule before the mask
   * - a ``veto_off`` write and track words
     - a write in a configuration word registered at edge ``w`` applies to every track word
       whose record is registered at edge ``w - 36`` or later. The track word of a record
       registered at ``w - 37`` or earlier keeps the old value when its engine's result is
       registered at edge r + 38 for a record registered at r, which holds when nothing
       delays it. It may take either value when the result comes later, for example after a
       dispatch behind the previous record's slot read, a busy engine or a pending write, or
       behind a result that the FIFO holds
   * - a ``beta_scale``, ``min_hits`` or ``mean_threshold`` write and track words
     - a track word may use the old or the new value of each when the write is registered
       between its record and its result
   * - a ``stream_enable`` or ``veto_off`` read and write
     - a read returns the value of every write registered before it
   * - a configuration read while the decoder holds a readback word
     - taken if that word is written to the FIFO in the read's cycle, or if the FIFO is not
       full (or the link side is in reset) and no other readback word is held. An error word
       held beside the readback word is then dropped and counted in ``error_drop_count``.
       Otherwise the read is dropped and counted in ``readback_drop_count``. A read at least two cycles after the previous read
       is never dropped while the FIFO is not full in its cycle and the cycle before, also when
       an older error word and a track word are written ahead of the previous readback word
   * - an error word when, after the word written in its cycle, the decoder still holds
       another error word or two words, or holds one word and takes a read in that cycle (an
       error word reaches the decoder in the cycle after its record's edge)
     - dropped and counted in ``error_drop_count``. The decoder holds at most two readback and
       error words, at most one of them an error word
   * - a readback of a counter and the events that it counts
     - the readback gives the value after every event registered before the cycle in which
       the read is decoded. For ``orphan_count`` the event is the decision of the edge or
       free cycle, so a read decoded in cycle ``r`` counts the orphans of edges and free
       cycles taken by the input register at edge ``r - 4`` or earlier, and a clearing write
       decoded in cycle ``w`` removes those taken at edge ``w - 3`` or earlier. For the other
       counters a read decoded in cycle ``r`` counts the 17th and later hits and the lost hits
       whose completing edge is taken at edge ``r - 8`` or earlier, the records dropped at
       edge ``r - 2`` or earlier and the error words dropped for them on arrival, the error
       words pushed out by a read decoded in cycle ``r - 1`` or earlier, the reads dropped at
       edge ``r - 1`` or earlier and the results discarded in cycle ``r - 1`` or earlier. A
       clearing write decoded in cycle ``w`` removes the events that a read decoded in cycle
       ``w + 1`` would count
   * - readback words and track words waiting together
     - written alternately
   * - a full FIFO
     - engine results are held, and further records wait in the track queue; each engine
       holds up to three tracks (a result, a finished list and a list being merged), so 16
       words in the FIFO, 3 x ``ENGINES`` tracks in the engines and 32 records in the queue are
       held before a record is dropped
   * - ``rst_hit_n`` asserted in any cycle of a FIFO transfer
     - words already in the FIFO may still be launched at the first two ``clk_lnk`` edges
       after the assertion, or the first three when a synchronizer takes its third edge.
       Every other word is lost, and no stale or repeated word follows
   * - ``rst_lnk_n`` asserted in any cycle of a FIFO transfer
     - ``trg_valid`` falls at once; every word in the FIFO is lost, and results finished while
       the hit side's copy of the reset is asserted are discarded and counted in
       ``discard_count``. Readback and error words made meanwhile are discarded uncounted,
       and configuration writes are taken as usual
   * - both resets together
     - as the hit reset; the configuration returns to its defaults
   * - the first cycles after ``rst_hit_n`` is released
     - hit, configuration and track words are ignored until the pairing sweep ends (see
       below); every stream is enabled, and a ``stream_enable`` write in the first word
       taken (edge 258) applies from edge 260
   * - ``rst_hit_n`` asserted while a write is in flight
     - a write is stored at the edge after its configuration word is registered; a reset
       asserted before that edge loses it, ``stream_enable`` is 0xF and ``veto_off`` is 0 from
       the assertion on
   * - the first cycles after ``rst_lnk_n`` is released
     - ``trg_valid`` stays low until a word is written after the hit side's copy of the
       reset is released. Counting the first ``clk_hit`` edge after ``rst_lnk_n`` rises as
       edge 1, a read registered at edge 7 or later is answered, a record dropped at edge 6 or
       later gives its error word, and a track result registered at edge 8 or later is
       written. Earlier ones may still be discarded as during the reset. Without a
       synchronizer's third edge the write side takes words again from edge 4, 5 or 6

Reset timing
------------

Both resets must be held for at least 124.7 ns at either grade. At the end of a test both
are asserted before ``test_mode`` falls and held for at least 171.5 ns after ``scan_en`` has
fallen, which leaves 124.7 ns after both clock controllers have returned to func mode. After ``rst_hit_n`` rises, counting the first
rising edge of ``clk_hit`` at which the pin is high as edge 1, the reset synchronizer releases
the hit side after edge 2, the pairing sweep writes one entry at each of edges 3 to 258, and
the first hit, configuration or track word that is taken is the one presented at edge 258.
Words presented at earlier edges are ignored. A pin that rises within the setup time of
edge 1 may be seen one edge later, and every figure then moves by one.
