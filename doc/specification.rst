=====================================
dE/dx trigger block: specification
=====================================

The block ``dedx_trigger`` flags slow, heavily ionizing tracks in one muon chamber for the
level-1 trigger and vetoes fast ones. It takes four hit streams from the TDC deserializers,
pairs the leading and trailing edge of every hit into a time over threshold (ToT), converts
each ToT to a charge, collects the charges of a track in an SRAM slot and, when the track
record arrives, forms a truncated mean of the charges. Every track record gives one 40-bit
trigger word with a veto bit for fast tracks and a flag for slow tracks of high dE/dx.
The block is laid out flat on sky130hd with eight ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros. Ports, word formats and registers are given in the interface specification
(``interface.rst``), the findings of the design review in ``design_review.rst``.

Units and data flow
===================

Data flow from west to east. Every unit runs on ``clk_hit`` except the read side of the
trigger FIFO, which runs on ``clk_lnk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Storage
     - Cycles
   * - input registers, configuration split
     - ``hit_input``
     - 4
     -
     - 1
   * - edge pairing
     - ``edge_pairing``
     - 4
     - ``u_pair_ram_0`` to ``u_pair_ram_3``
     - 3
   * - charge conversion
     - ``charge_conversion``
     - 4
     -
     - 3
   * - slot allocation
     - ``slot_allocator``
     - 1
     - 128 hit counts and flags in flops
     - 1
   * - write crossbar
     - ``write_crossbar``
     - 1
     - 16 queues of 2 entries
     - 2 or more
   * - hit banks
     - ``sram_256x32``
     - 4
     - ``u_hit_ram_0`` to ``u_hit_ram_3``
     - 1
   * - track queue, dispatch and slot read
     - ``track_queue``
     - 1
     - 32 records
     - window W, then 3
   * - sort engines with beta and veto
     - ``sort_engine``, ``beta_veto``
     - ``ENGINES``
     -
     - see below
   * - trigger arbiter
     - ``trigger_arbiter``
     - 1
     -
     - 1
   * - trigger FIFO
     - ``trigger_fifo``
     - 1
     - 16 x 40 flops
     - see below
   * - packet decoder and registers
     - ``packet_decoder``, ``config_registers``
     - 1
     -
     - 1
   * - clock controllers
     - ``clock_controller``
     - 2
     -
     -

``ENGINES`` is 2, chosen at the first synthesis within the range 1 to 3 so that the placed
design comes nearest to 39,000 cells (see `Sizes and margins`_).

Hit path
--------

Cycle 0 is the rising edge of ``clk_hit`` at which ``hit_input`` registers a hit word.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Work done in the cycle
   * - 0
     - input register
     - wire number drives the read address of the stream's pairing RAM
   * - 1
     - edge register S1
     - the RAM latches the address at the start of the cycle and drives the entry after the
       falling edge
   * - 2
     - read-data register S2
     - pairing decision against the entry or a newer bypassed update
   * - 3
     - decision register S3
     - updated entry on the RAM's write port, pair (tag, ToT) to conversion
   * - 4
     - conversion C1
     - segment selected, operands and curve values registered
   * - 5
     - conversion C2
     - 12 x 10 product registered, slot count of the C2 tag read by the allocator
   * - 6
     - conversion C3 (charge), allocator's C3 copy (tag, valid)
     - shift, offset and saturation: the hit (tag, charge). Slot index from the count read
       in cycle 5
   * - 7
     - allocation register A
     - slot index, bank, word and half of the hit
   * - 8
     - crossbar queue
     - the bank's round robin can choose the hit in this cycle
   * - 9 and later
     - bank write register
     - loaded at the edge that returns the queue's credit; the macro latches the write at the
       next edge and writes at that cycle's falling edge

Stream masking
--------------

The register ``stream_enable`` (address 0x05, bits ``[3:0]``, default 0xF) masks hit
streams, so that the chamber keeps running when one deserializer link fails and sends
noise. Bit ``k`` is ANDed into the valid input of stream ``k``'s input register, next to
the pairing sweep's ready, so a word on a masked stream is never taken. It reaches no
pairing decision, no counter and no later stage, and its cycle is free for the stream's scrub
exactly as a cycle without a word. Nothing else in the pipeline changes.

Configuration words must pass a masked stream 0, or a masked stream 0 could never be unmasked.
Stream 0 therefore registers bit 0 of ``stream_enable`` beside its word and valid, decodes
wire 255 from the registered word, and takes a configuration word whatever bit 0 held. No hit
pin reaches its input register through logic (see `Hit input delay window`_). Up to release
1.6 stream 0 decoded the wire ahead of its valid register, and that path set the narrowest
hit windows at the 88 MHz grade (``runs/grade-3.rst``).

``stream_enable`` is an ordinary register on ``clk_hit``. Like every register it is stored at
edge ``w + 1``, the edge after the one that registers its configuration word. A word presented
at edge ``e`` is taken or refused by the value that the register holds in the cycle before
edge ``e``, so a write registered at edge ``w`` applies to hit words presented at edge ``w + 2``
and later, on every stream. The register returns to 0xF on ``rst_hit_n``, with the other
configuration registers. Its four flops have an asynchronous set and are scan flops on
``clk_hit`` behind controller A like the other registers.

The decode does not tell a configuration word from noise, so masking stream 0 keeps its noise
out of the pairing but not out of the configuration. Noise with wire 255 writes and reads
registers, ``stream_enable`` included. A failed stream 0 link must therefore be stopped
ahead of the block, with ``hit0_valid`` held low, and masking is meant for streams 1 to 3.
The rule that configuration words pass a masked stream 0 is kept so that the mask can always
be lifted.

Masking acts at the input and leaves the pairing entries alone. An entry open when its
stream is masked stays in the RAM. The scrub empties it once it is dead and counts it in the
stream's ``orphan_count``, as it would for an edge lost upstream, and the scrub's free cycles
only become more frequent while a stream is masked. A stream unmasked while such an entry is
still live decides its next edge on that wire against the entry, as for any open entry, and
an entry left by noise can then pair with a real edge. While a stream is masked every cycle is
free, so the scrub visits each wire every 256 cycles. An entry written by the last word taken,
at edge ``w + 1``, is dead from edge ``w + 361`` and is emptied by edge ``w + 616``. A stream
masked for at least 616 cycles (an unmasking write registered at edge ``w + 615`` or later)
therefore restarts with every entry empty, provided that it kept the scrub rule before it was
masked. A hit of which only one edge was taken gives no charge, so a track whose hits are
partly masked reports in ``n`` and in the mean only the hits whose two edges were both taken.

Edge pairing
------------

Each pairing RAM keeps one 32-bit entry per wire: open, polarity, timestamp, tag and a 7-bit
age stamp. A leading and a trailing edge of one hit arrive on the same wire in either order,
reordered by up to eight bunch crossings (16 cycles). For each new edge the unit reads the
wire's entry and decides:

* The entry is live when it is open and young (see `Entry ageing`_).
* The edge pairs when the entry is live, has the opposite polarity and the same tag, and the
  ToT, the trailing minus the leading timestamp modulo 2^16, is at most ``tot_max``. The
  entry is then emptied and the pair (tag, ToT) goes to conversion.
* Otherwise the new edge is written as the open entry, with its own age stamp. If the old
  entry was open, live or not, one orphan is counted for the stream.

Because ``tot_max`` has 12 bits, every paired ToT is below 4,096, and a timestamp that wraps
from 65,535 to 0 between the edges gives the correct small ToT.

The RAM's read data arrive after the falling edge of cycle 1 and are registered at the start
of cycle 2, so the decision has one full cycle. The update is written through port 0 from
the decision register: the macro latches it at the start of cycle 4 and writes it at the
falling edge of cycle 4. An edge of the same wire that arrives one, two or three cycles later
reads an entry that does not yet hold the update. At a distance of three cycles the read and
the write of the address fall on the same falling edge, which the macro leaves undefined.
Three bypass registers (S3, S4 and S5) therefore hold the last three updates, and the
decision takes the newest one that holds an update and whose wire matches, in place of the
read data. The three wire compares are made in cycle 1, against the wires of the items that
will stand in S3, S4 and S5 in cycle 2, and registered with the read data. In cycle 2 each
match bit is taken with its slot's update flag, a register too, so a scrub that keeps its
entry, which is no update, is passed over, and the decision's cycle starts from registered
bits alone. An edge four or more cycles later reads the written entry. No stall is needed. The
pipeline model (see `Protocol models`_) checks that every decision sees exactly the entry of
a one-edge-at-a-time reference.

After ``rst_hit_n`` is released every pairing RAM is swept: all 256 entries are written empty,
one a cycle. The sweep is part of the reset. The hit ports and the track port accept nothing
until it ends, and the first accepted word is given in the interface specification.

Entry ageing
------------

An open entry whose partner edge is lost must not pair with an edge of a later track that
reuses the tag. The two edges of one hit are registered at most 288 cycles apart: the
longest ToT of 4,095 bins is 256 cycles, the reordering adds 16, and 16 are kept in hand. A
tag's next track starts at least 384 cycles after the record of the previous one, whose last
edge comes at most 16 cycles after that record, so an orphan meets the tag again only when
it is 368 cycles old or more. An entry is therefore live up to an age of 288 cycles and dead
from 360 cycles, as follows.

Each stream counts the rising edges that clock the hit side (``clk_hit`` in func mode, the
controller's pulses in capture and ``scan_clk`` in shift) from edge 258 after ``rst_hit_n``
rises (the edge of the interface specification's reset timing that can register the first
word), whether or not a word is taken there. An edge or free cycle registered ``t`` cycles after edge 258 gets
the age stamp

    a(t) = floor(t / 72) mod 128

and an edge's stamp is written with its entry. At a decision with stamp ``a`` the entry is
young when ``(a - stored stamp) mod 128`` is 4 or less. Two edges up to 288 cycles apart are
at most 4 steps apart, and two edges 360 or more cycles apart are at least 5. Between 289
and 359 cycles the outcome depends on where the 72-cycle steps fall. The step of 72 cycles
makes the stamp's period 9,216 cycles, for the reason given below.

A stamp difference wraps after 9,216 cycles, so an entry that no edge visits could look young
again. A scrub therefore visits the entries in the cycles that the stream leaves free. In
every cycle from edge 258 on in which the input register holds no edge (no valid word, or a
configuration word), the scrub pointer ``p`` of the stream enters the pipeline in place of an
edge and ``p`` then advances by one modulo 256. ``p`` is 0 after reset. The scrub is decided
in cycle 2 like an edge, against the bypassed entry, with the age stamp of the free cycle. An
entry that is open and not young is emptied through port 0 in cycle 3, in the write slot
that the free cycle left, and one orphan is counted. Any other entry is left as it is, and
the scrub writes nothing.

The scrub visits every entry within 256 free cycles. An entry is dead from 360 cycles and
looks young again from 9,145 cycles (9,216 - 71), so the age is exact while every window of
8,784 cycles holds at least 256 cycles that are free on the stream. The rule holds for each
window, not on average. On a stream that stays busier for longer an unvisited dead entry can
look young, and it then still pairs only if its timestamp also falls within ``tot_max`` of
the new edge modulo 2^16. With 16 timestamp bins a cycle, the stamp's period of 9,216 cycles
and the timestamps' 4,096 meet only at multiples of 36,864 cycles, so such a pair needs an
age between 36,793 and 37,119 cycles modulo 36,864. A step of 36 cycles would have given a
period of 4,608, and false pairs near 32,500 cycles as well.

Every edge that never pairs is therefore counted once as an orphan, when a later edge
replaces it or when the scrub empties it, and ``orphan_count`` gives the lost edges of the
stream. The age stamp and the scrub do not change the trigger words of tracks whose edges
keep the contract.

Charge conversion
-----------------

Each stream has its own eight-segment curve: breakpoints ``bp[1]`` to ``bp[7]`` (12 bits,
``bp[0]`` is 0), slopes (10 bits, in units of 1/64) and offsets (14 bits). The segment ``s``
is the highest ``j`` from 1 to 7 with ``bp[j] <= tot``, or 0 if there is none, so the
difference ``tot - bp[s]`` is never negative, even for breakpoints that do not ascend. The
charge is

    charge = min(16383, offset[s] + (((tot - bp[s]) x slope[s]) >> 6))

The curve values are registered with the operands in C1, so a hit uses the values of one
configuration. The 12 x 10 unsigned product has its own cycle. Only the charge is
registered in C3. The valid and tag leave the unit from C2, and the slot allocator holds
their C3 copy (see `Hit buffers`_).

Hit buffers
-----------

A track's hits are kept in a slot of 16 positions, one slot for each of the 128 tags. The
slot allocator gives each hit the next index ``i`` of its tag's slot. Hits of one tag in one
cycle take consecutive indices in stream order (stream 0 first). A 17th and later hit is
dropped and sets the slot's overflow flag.

The allocator registers the C2 valid and tag of each stream at the edge that loads the
charge into C3, so the wires from the four conversion units end at its own registers. It
reads the slot count of the C2 tag one cycle ahead and registers it. That read misses the
slot writes that the allocation and the clears of the same cycle make at the next edge.
The allocator therefore also registers, for each stream, which stream of that allocation
writes the same tag, whether a clear hits the tag, and the four counts that the
allocation writes. A hit's base count is then taken in this order:

* the count that the previous allocation wrote to the slot, which the last stream of that
  tag in that cycle writes
* 0 if a clear of the previous cycle hit the tag
* the count read ahead

A clear in the hit's own cycle, from dispatch or from the dropped-record delay line, takes
effect before the hit and gives 0 whatever the three sources hold. A reset
counts as a clear of every slot. An assertion checks the base count of every valid hit
against a direct read of its slot count. The pairwise tag matches between the streams are
also compared in C2 and registered.

These look-ahead registers are loaded only in a cycle whose value a hit uses next. Each
stream's count read ahead, its bypass matches and its tag matches with the lower streams sit
behind a clock gate enabled by that stream's C2 valid, and its written count behind a gate
enabled by its C3 valid. A stream without a hit keeps stale values, which no later hit reads:
a hit in C3 was valid in C2 one cycle before, so its registers were loaded at the edge that
brought it to C3, whatever the cycles before held. A tag match is used only when both of its
streams hold a hit, and it is loaded with the higher stream.

The index selects the bank ``b = (i[1:0] + h(tag)) mod 4``, with
``h(tag) = tag[1:0] xor tag[3:2] xor tag[5:4] xor {0, tag[6]}``, the word ``{tag, i[3]}`` and
the half ``i[2]`` of that word. One slot therefore spans two words in each bank, and each
half is written alone under a two-byte mask, so no word needs a read-modify-write. The
rotation by ``h(tag)`` spreads the first hits of many tracks over the four banks. Without it
every first hit goes to bank 0, and 32 interleaved tracks lose at least 8 hits while three
banks are idle.

The write crossbar has a two-entry queue for each stream and bank, and each bank takes one
write a cycle, served round robin from the stream after the one served last (after reset
stream 0 counts as served last, so stream 1 is served first). Before it uses an index the
allocator takes a credit of the selected queue. A queue's two credits return as its entries
are written, and a credit returned at an edge can be taken by an allocation registered at
the same edge, so a queue takes one hit a cycle while its bank serves it. A hit that finds no credit is dropped before its index is used,
counted as lost, and sets the slot's lost flag, so the hit count never covers a position that
was not written.

To keep this stream-order count short enough for one cycle, the allocator works out every
outcome of a hit (index, bank, credit check, drop) for each number of earlier takes of its
tag, both from the base count and from an empty slot. The clear of the cycle, the returned
credits and the takes of the earlier streams then only select among these outcomes, through
a chain of small multiplexers in stream order.

Track queue and dispatch
------------------------

A track record (tag, path length, station time) follows the last hit of its track. The
input contract allows an edge of the track to arrive up to 16 cycles after the record, so
the record waits in the track queue for a window of W cycles before its slot is read. W
covers the 16 cycles of lateness plus the hit path from the input register to the
allocation register:

    W = 16 + 7 = 23 cycles

The seven cycles are those of the hit path table (cycle 0 to the allocation register in
cycle 7). The last allowed edge is registered 16 cycles after the record, so its hit enters
the allocation register, and the tag's count is raised, at the edge that starts cycle 23
after the record, in which dispatch may read the count. A hit that is still in the crossbar
at that time is caught by a second condition: the record is dispatched only when no
allocation register, crossbar queue or bank write register holds a hit of its tag.

The queue keeps 32 records in arrival order. The head is dispatched once its window has
elapsed, no write of its tag is pending, and the engine whose turn it is (engines are used in
strict rotation) is free. Dispatch reads the tag's hit count and flags and clears them in the
same cycle, which releases the slot. The slot's eight words are read through port 1 of the
four banks, the first word of each bank in the dispatch cycle and the second in the next,
and the engine is started three cycles after dispatch with the record and the 16 charges. Positions at or above
the hit count ``n`` are invalid.

A record that finds the queue full is dropped, counted, and reported by an error word. Its
hits may still be on the way, so its tag enters a W-cycle delay line, at whose end the slot
is cleared.

Sort engines
------------

Each engine takes one track every 8 cycles. It forms the keys ``{valid, charge}``, so an
invalid position sorts below every real charge, including a saturated one. A partial sorting
network, folded over 8 cycles, merges two keys a cycle into a sorted list of the five largest.
The engine drops the ``k(n) = (5n + 8) >> 4`` largest charges (five of 16, three of 8, none
of 1) and forms the mean of the other ``m = n - k(n)`` charges:

    mean = min(16383, (S x r(n)) >> 16),  r(n) = ceil(65536 / m)

where ``S`` is the sum of the valid charges less the ``k(n)`` largest. The 17-entry table
``r(n)`` gives 0 for an empty slot, whose mean is 0.

Beta and veto
-------------

Beside each engine, ``beta_veto`` compares the path length with the configured velocity
scale times the station time:

    fast = path_length x 16 > beta_scale x station_time

A fast track is vetoed. A track that is not fast, has at least ``min_hits`` hits and a mean
above ``mean_threshold`` is flagged.

Bit 15 of register 0x02, ``veto_off``, switches the veto off for
calibration runs with cosmic-ray muons. It is loaded in the cycles in which ``beta_scale``
is, so every write to 0x02 stores both. While it is 1 each engine clears the veto bit as
its result register is loaded, and the flag still takes the comparison, so a fast track is
never flagged. A write registered at edge w is stored at w + 1 and applies to every result
registered at w + 2 or later. Without waiting, the result of a record registered at edge r
is registered at r + 38, so every record registered at w - 36 or later is reported without
the veto, and a record registered at w - 37 or earlier keeps the old setting when its
result is registered at r + 38. Any delay of the result (a dispatch behind the previous
record's slot read, a busy engine, a pending write, or a result held by a full FIFO, which an
engine takes a new track beside) may give it either setting. Release 1.6 added the register
in metal alone (see `Changes in metal`_), and from release 2.0 it is in the RTL and scanned.

Trigger words and configuration
-------------------------------

The arbiter writes at most one word a cycle into the trigger FIFO. It takes engine results in
the same rotation as dispatch, so track words leave in record order. Readback and error words
come from the packet decoder, and when both kinds wait, the arbiter alternates between them.
An engine's result is held while the FIFO is full.

Configuration words arrive on stream 0 under the reserved wire 255. A write is stored at the
edge after the one that registers the word. A read produces one readback word.

The decoder keeps readback and error words in two places, in the order of their requests,
and offers the oldest to the arbiter. The request of a readback word is the edge that
registers its read, and that of an error word is the edge that registers its dropped record.
An error word reaches the decoder one cycle after that edge. It is placed ahead of a read
decoded in its own cycle, and ahead of a held readback word whose read shares its record's
edge, so that such a readback word does not hold the error word back. After the word written
in the current cycle has left, the places take new words as follows:

* A read is taken when no readback word remains, or when one remains and the FIFO is not
  full or the link side is in reset, when every word is discarded. In the second case an
  error word that remains beside it is dropped and counted. Otherwise the read is dropped and
  counted.
* An error word is taken when no other error word remains and a place is still free after
  the read of the same cycle. Otherwise it is dropped and counted.

Reads must be at least two cycles apart. While the decoder holds a word, the arbiter writes
one in at least one of any two consecutive cycles in which the FIFO is not full, so a read two or more
cycles after the previous one is never dropped while the FIFO is not full in its own cycle
and the one before. This holds when an older error word and a track word are written ahead
of the previous read's readback word, which then waits beside the new one.

The FIFO has 16 words of 40 flops on the ``clk_hit`` side, 5-bit Gray pointers passed through
two-flop synchronizers, and a read side that puts out one word per ``clk_lnk`` cycle in a
register at the east edge.

Memories and word formats
=========================

.. list-table::
   :header-rows: 1

   * - Memory
     - Instances
     - Address
     - Word
   * - pairing RAM
     - ``u_pair_ram_0`` to ``u_pair_ram_3``
     - wire (8 bits)
     - ``[31:25]`` age stamp, ``[24]`` open, ``[23]`` polarity (1 leading), ``[22:7]``
       timestamp, ``[6:0]`` tag; all zero after the sweep
   * - hit bank
     - ``u_hit_ram_0`` to ``u_hit_ram_3``
     - ``{tag, i[3]}``
     - ``[29:16]`` charge of half 1, ``[13:0]`` charge of half 0, other bits zero

Each macro is a 256 x 32 memory with a write port (port 0) and a read port (port 1) on the
same clock, used behind the ``sram_256x32`` wrapper. Both ports latch their inputs at the
rising edge. The write happens at the falling edge of that cycle, and port 1's data become
valid after the falling edge and are registered by the user at the next rising edge. A read
and a write of one address at the same falling edge give undefined read data. Pairing avoids
it by its bypasses, and dispatch by its pending condition, which leaves at least one cycle
between the last write of a slot and its read.

Clocking and modes
==================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (hold, setup)
     - Reaches
   * - ``clk_hit``
     - 12.475 ns
     - 0.05, 0.375 ns
     - every hit-side flop and macro, through controller A (``u_occ_hit``)
   * - ``clk_lnk``
     - 15.593 ns
     - 0.05, 0.47 ns
     - FIFO read side and trigger outputs, through controller B (``u_occ_lnk``)
   * - ``scan_clk``
     - 40 ns
     - 0.05, 1.2 ns
     - every scan flop while shifting, through both controllers

``clk_hit`` and ``clk_lnk`` come from separate PLLs and are asynchronous. The only crossings
are the FIFO's Gray pointers, its data words, which are read only after the write pointer
that covers them has crossed, and the reset copies. Every Gray pointer bit is bounded to
5.5 ns, below the shorter period of either grade, so no more than one pointer step is ever
in flight, and
the minimum reset length rests on the same bound (`Minimum reset length`_).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Flops are clocked by
   * - func
     - 0
     - 0
     - the PLL clocks through the controllers
   * - shift
     - 1
     - 1
     - ``scan_clk``; the PLL clocks reach only the controllers' own flops
   * - capture
     - 1
     - 0
     - two pulses of each PLL clock from its controller

Each clock controller holds a latch-based clock gate on its PLL clock and a clock select that
passes ``scan_clk`` while ``test_mode`` and ``scan_en`` are both high. Both are built of three
NAND gates behind the ``clock_mux`` wrapper, as derived in `Clock structure and insertion
budget`_. The gate's enable comes
from a small state machine on the PLL clock, which sees ``test_mode`` and ``scan_en`` through
two-flop synchronizers:

.. list-table::
   :header-rows: 1

   * - State
     - Gate
     - Next state
   * - FUNC
     - open
     - CLOSED when ``test_mode`` is seen high
   * - CLOSED
     - closed
     - SHIFT when both are seen high; FUNC when both are seen low
   * - SHIFT
     - closed
     - PULSE1 when ``scan_en`` is seen low; EXIT when ``test_mode`` is seen low
   * - PULSE1, PULSE2
     - open
     - one cycle each, then DONE
   * - DONE
     - closed
     - SHIFT when ``scan_en`` is seen high; EXIT when ``test_mode`` is seen low
   * - EXIT
     - closed
     - FUNC when both are seen low; CLOSED when ``test_mode`` is seen high

The controller's flops are reset by the domain's reset pin in func mode only, with
``test_mode`` and ``scan_en`` both low, so a reset applied during a test never opens the gate,
and a reset held at the end of a test opens it only once ``scan_en`` has fallen. Before
release 2.0 the reset was gated by ``test_mode`` alone, and a reset held as ``test_mode`` fell
opened the gates while ``scan_en`` was still high, so that flops still in shift got PLL
pulses (10 of ``clk_hit`` and 8 of ``clk_lnk`` in the clock controller simulation's 126 ns
between the two falls). They are not scanned. Every other flop of the two
fast domains is clocked only through a controller output. Functional clock gates
(``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper, test enable on ``scan_en``)
sit in the tree, each with a short tree of its own, where the gate and that tree take the
place of the last levels of an ungated branch.

The test protocol keeps ``scan_clk`` low around every change of ``test_mode`` and
``scan_en``, so the select moves only while the gate is closed and ``scan_clk`` is quiet.
The spacings below count in cycles of the slower PLL clock, ``clk_lnk``, since four
``clk_hit`` cycles (49.9 ns) leave controller B's enable latched open and give a runt of 4 to
6 ns on ``clk_lnk`` at some phases. Shift is entered by raising ``test_mode`` while
``scan_en`` is low and then, at least 63 ns (four ``clk_lnk`` cycles of the main grade, and
4.4 of the 88 MHz grade) later, raising ``scan_en``. A capture is started by lowering
``scan_en``, which then stays low for at least 94 ns (six ``clk_lnk`` cycles of the main
grade, 6.6 of the 88 MHz grade), the time that both controllers need to give their two
pulses. The same spacings therefore serve both grades.
Shift is left by lowering ``test_mode`` first and ``scan_en`` at least 63 ns later. The
opposite order would present the capture condition (``test_mode`` high and ``scan_en``
falling) and fire two pulses. The controller opens the gate for func mode only once it has
seen both low. The clock controller simulation of the final netlist steps through func,
shift, capture, shift and func. A scan load leaves every register, the allocator's credits
and look-ahead copies among them, at the loaded values. Both resets are therefore asserted
before ``test_mode`` falls at the end of a test, and each is held for at least its minimum
length (`Minimum reset length`_) after the controllers have returned to func mode, so that no
func edge runs on a loaded state outside a reset. Controller B returns to func mode up to
three ``clk_lnk`` periods after ``scan_en`` falls (46.8 ns at the main grade), so the tester
holds both resets for at least 171.5 ns after that fall.

Speed grades
============

The block is laid out once and signed off at two speed grades. The main grade runs at the
clocks above. The 88 MHz grade runs both PLL clocks 10% faster, so that parts can be
screened with a known frequency margin and a chip with faster PLLs can use the block, while
``scan_clk`` stays at 40 ns. ``clk_hit`` stays twice the bunch clock at both grades, and a TDC
bin a 32nd of a bunch crossing, so every window and bound that the specification counts in
cycles holds at both. A chip that ran ``clk_hit`` faster with the bunch clock unchanged would
need the reorder window, the entry ageing and the time-over-threshold limit derived again. PLL jitter does not shrink with the period, so both grades have
the same clock uncertainties. ``constraints/grade.sdc`` holds each grade's periods and port
maxima in one place, and the constraints take the grade from ``SPEED_GRADE`` (``main`` when
it is not set, or ``88mhz``). The layout is built at the 88 MHz grade, which is the tighter
one in every setup check, since hold does not depend on the period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main grade
     - 88 MHz grade
   * - ``clk_hit`` period
     - 12.475 ns (80.16 MHz)
     - 11.341 ns (88.18 MHz)
   * - ``clk_lnk`` period
     - 15.593 ns (64.13 MHz)
     - 14.175 ns (70.55 MHz)
   * - hit streams, input delay maximum, minimum
     - 8.1, 1.0 ns
     - 7.372, 1.0 ns
   * - track records, input delay maximum
     - 5.0 ns
     - 4.546 ns
   * - trigger words, output delay maximum
     - 6.9 ns
     - 6.273 ns
   * - latency limit, track record to ``trg_valid``
     - 48 ``clk_hit`` + 5 ``clk_lnk`` cycles, 676.7 ns
     - 48 ``clk_hit`` + 5 ``clk_lnk`` cycles, 615.2 ns
   * - workload power at tt, SRAM allowance
     - 88.3 mW, 4 mW per SRAM
     - 97.1 mW, 4.4 mW per SRAM
   * - configuration
     - ``signoff/dedx_trigger.toml``
     - ``signoff/dedx_trigger_88mhz.toml``

At the faster grade every block of the chip closes at the faster clocks, the deserializers
and the serializer included, so the chip keeps its shares of the cycle at the ports (hit
streams 65%, track records 40%, trigger words 44%). Each maximum is the stricter of that share
and the main grade's delay scaled with the period (11.341 / 12.475): 0.65 x 11.341 = 7.372 ns
against 7.364 ns for the hit streams, 4.536 ns against 5.0 x 0.9091 = 4.546 ns for the track
records and 6.237 ns against 6.9 x 14.175 / 15.593 = 6.273 ns for the trigger words. The
minimum delays stay, since hold does not scale. The time left inside the block falls from
4.375 to 3.969 ns on the hit streams, from 7.475 to 6.795 ns on the track records and from
8.693 to 7.902 ns on the trigger words. The hit inputs' delay window (`Sizes and margins`_)
loses the 0.406 ns on its setup side alone, since its hold side counts from the pin edge
against the whole insertion delay.

The power target is the main grade's 88.3 mW scaled with the clock (88.3 x 88.18 / 80.16 =
97.1 mW), and each SRAM's supply allowance is scaled alike (4.4 mW). No cycle of the design
changes between the grades, so the latency limit of 48 ``clk_hit`` cycles holds at both, and
the bench measures 39.38 cycles at each (484.7 ns at the 88 MHz grade, 532.1 ns at the main
grade). Both grades have the same register map, including ``veto_off`` (register 0x02 bit
15).

The layout of release 1.6 re-run at the 88 MHz grade (``runs/grade-1.rst``) missed only on the
hit inputs (setup +0.034 ns, hold +0.051 ns at ss) and on insertion (3.319 ns), and kept at
least 0.418 ns on every internal path. Release 2.0 therefore adds no register and no cycle,
and changes the design at these causes:

* The tree builder had sized controller A's clock select cells to their load (``nand2_8`` to
  ``nand2_2``, ``nand3_4`` to ``nand3_2``), which put 0.1 ns on every sink and, through the
  hold need of the hit inputs, on every hit input's window. The place stage now keeps the
  cells on each PLL clock's path through the controllers at the sizes of the RTL.
* The hit inputs' delay cells, sized by hold repair on estimated wires, left some inputs at
  their setup limit with hold to spare. The ECO stage now centres each input in its window in
  up to four rounds of one cell swap each.
* The gated SRAM port clocks came out up to 0.23 ns before the mean sink, the cause of
  release 1.5's 0.549 ns of skew (`Clock structure and insertion budget`_). The clock tree
  stage now puts delay cells in front of any SRAM clock pin more than 0.08 ns early.
* The pairing decision's worst path ran from the read-data register through the bypass's
  three wire compares. The compares are now registered a cycle earlier (`Edge pairing`_), so
  back-to-back edges on one wire are still decided in one cycle.

Resets
======

``rst_hit_n`` and ``rst_lnk_n`` are active low. Each is asserted asynchronously in its own
domain and released through a two-flop ``reset_sync``. In shift and capture modes
``test_mode`` bypasses the synchronizers, so both resets are controllable from the pins.

A reset of one domain alone empties the FIFO on both sides. Each reset reaches the other
domain through two flops, for assertion and release alike, so no clear in the far domain
starts within a cycle of that domain. The FIFO then follows a handshake in which a pointer is
cleared only after the far side has stopped:

1. The reset stops its own side at once (no writes on the ``clk_hit`` side, no reads and an
   empty output register on the ``clk_lnk`` side).
2. Its copy in the far domain stops the far side two or three far cycles later.
3. Each side clears its own pointer, and holds its copy of the far pointer at zero, only when
   the far side reports, again through two flops, that it has stopped. The copy is held after
   its synchronizer chain, so the chain's first flop sees nothing but the far pointer.
4. Writes and reads resume only when both the stop and the clear of their side have ended.

While the ``clk_hit`` side's copy of the link reset is asserted, the arbiter takes every
engine result and readback or error word and discards it, counting the discarded track
results. Engines therefore never stall on a link reset, which keeps the tag reuse bound
(see `Sizes and margins`_). A hit reset clears all hit-side state, returns the configuration
registers to their defaults and starts the pairing sweep.

Minimum reset length
--------------------

A reset must last until the FIFO handshake has cleared the pointer that it resets and the
far side's chain has sampled the cleared value, because the far side reopens as soon as the
release reaches it and then reads its copy of that pointer from the chain. Each two-flop
copy takes two edges of its clock, or three when the first flop goes metastable, so its
output follows a change by up to three periods, and each stop signal and pointer is one
more flop. A Gray pointer bit reaches the far chain within the 5.5 ns bound of
``constraints/crossings.sdc``.

For the hit reset alone the write pointer is cleared at the latest after the ``clk_lnk``
copy of the reset (three periods), the link side's stop flop (one), the ``clk_hit`` copy of
that stop (three) and the pointer flop (one). The link side reads again one edge after its
stop flop falls, which can be three ``clk_lnk`` edges after the release when the release's
copy takes two edges. The chain output seen at that read may then be the sample of the
first edge after the release, so the cleared pointer must reach the chain before the
release:

    t_hit = 4 x 15.593 + 4 x 12.475 + 5.5 = 117.8 ns (main grade)
    t_hit = 4 x 14.175 + 4 x 11.341 + 5.5 = 107.6 ns (88 MHz grade)

The link reset alone is the mirror case. The read pointer is cleared after the ``clk_hit``
copy of the reset, the write side's stop flop, the ``clk_lnk`` copy of that stop and the
pointer flop, and the write side, which tests for a full FIFO against its copy of the read
pointer, writes again three ``clk_hit`` edges after the release:

    t_lnk = 4 x 12.475 + 4 x 15.593 + 5.5 = 117.8 ns (main grade)
    t_lnk = 4 x 11.341 + 4 x 14.175 + 5.5 = 107.6 ns (88 MHz grade)

Both resets are therefore specified with a minimum length of 124.7 ns at either grade, eight
``clk_lnk`` periods of the main grade, which covers the main grade's figure with 6.9 ns of
margin and the 88 MHz grade's with 17.1 ns. The bench's resets of 124.7 ns lie above both.
``make fifo-reset-sweep`` sweeps the resets at both grades' clocks. Release 1.4 specified 78.0 ns
from a derivation that took two edges for the copies on the assertion path and left out
the stop and pointer flops. A sweep of each reset over the ``clk_lnk`` phase, with every
synchronizer able to take its third edge and the Gray bits delayed to the bound, lets a
stale word out at 78.0 ns at the main grade and none at the derived lengths, and in its
worst case the hit reset first passes at about 87 ns at the 88 MHz grade. The bound on the
Gray paths is part of this derivation and must not be raised above 9.0 ns. In shift and
capture modes ``test_mode`` bypasses the synchronizers, so a reset acts at once, through the
pin, on every flop of its own domain that has a reset, and runs no handshake: in shift the
flops take their scan inputs, and in capture each domain gets only two pulses. It leaves the
FIFO's pointers, stop flags and copies at their reset values where they have a reset and at
their loaded values otherwise, and the FIFO is emptied by the resets held at the end of the
test. The hit reset is followed by the 256-cycle pairing sweep, which the block performs by
itself.

Floorplan
=========

The core is a rectangle of width to height 1 : 1.5, with the long edges on the west and east,
sized for 46% starting utilization (standard cells after synthesis and macros, over the core
area). The four pairing RAMs stand in a column about 120 um inside the west core edge, stream
0 at the south, with channels of about 190 um between them. Each stream's hit pins sit on the
west edge opposite its channel, which holds its input registers, hold delay and pairing logic.
The four bank RAMs form a second column about 100 um inside the east core edge, with the FIFO
read side, the trigger output registers and controller B in the east channel. The middle
region holds conversion and configuration near the pairing column, allocation and crossbar
near the banks' write ports, the engines near their read ports, and the track queue near the
south pins. Controller A sits near the middle of the ``clk_hit`` sinks and is fed from the
``clk_hit`` pin at mid-height of the west edge. Every macro is placed in orientation N or FN
on the manufacturing grid with a halo. Signals use met1 to met4, and met5 carries power only.
``VPWR`` and ``VGND`` have met1 followpin rails, met4 vertical and met5 horizontal straps, and
a macro grid that joins each SRAM's ``vccd1`` and ``vssd1`` straps. The second layout, for the
square slot of the inner chambers' chip, is given in section `Compact layout`_.

Compact layout
==============

The inner chambers' concentrator chip gives the block a square slot of 1,880 x 1,880 um,
15.5% less area than the main layout's die, with the same edge for each interface: hit
streams on the west, track records, scan and clock control on the south, trigger words on the
east. The compact layout is a second layout of the same synthesized netlist for that slot.
It is the level ``dedx_trigger_compact`` with the top module ``dedx_trigger``, signed off at
the main grade's clocks, port budgets and modes (``signoff/dedx_trigger_compact.toml``), and
released beside the main layout, which it leaves unchanged. The flow takes the layout variant
from ``LAYOUT_VARIANT`` (``main`` or ``compact``), as the constraints take the speed grade,
and builds the compact layout in ``build/flow_compact`` and its views in
``build/views_compact``. Its own settings are ``flow/settings/compact/``, which the flow reads
after each stage's settings of the main layout, and it is laid out at the main grade's
constraints.

.. figure:: compact.png
   :alt: compact layout, pairing RAMs turned FN in the west column, bank RAMs in the east
         column, logic in the middle region and pin channels between the RAMs

   The routed compact layout.

Outline
-------

The core is 4,042 sites by 683 rows, 1,859.32 x 1,857.76 um or 3.454 mm2, with the main
layout's margins, so the die is 1,879.56 x 1,879.52 um (3,532,671 um2) and fits the slot.
The synthesized cells (370,574 um2) and the eight macros (1,525,700 um2) fill 54.9% of the
core at the start. The statement of work's outline of 1 : 1.5 with long west and east edges
and its 46% starting utilization would need a core of 4.12 mm2, 1.66 x 2.48 mm, which the
slot cannot hold, and the largest core in the slot gives 54.9%. The compact layout therefore
departs from both targets, and the main layout keeps them. The compact configuration's goals
hold the core to 4,042 sites by 683 rows, its locked limits hold the die area to 3,530,000 to
3,534,400 um2, and the floorplan check holds each side of the die to the slot's 1,880 um.

Macros and pin channels
-----------------------

The pairing RAMs stand in a column 70 um inside the west core edge, stream 0 at the south,
and the bank RAMs in a column 30 um inside the east core edge. The middle region between the
columns is 800 um wide and holds every unit, the pairing logic included. The hit input
registers and their hold delay sit in the 60 um strip between the hit pins and the pairing
column. Each RAM has pins on all four faces. On the south face are port 0's write data, mask
and clock, one bit of ``addr0`` and four bits of ``addr1``, on the north face port 1's read
data, clock and one bit of ``addr1``, all on met4. The other bits of ``addr0`` with ``csb0``
and ``web0`` are on the west face, and three bits of ``addr1`` with ``csb1`` on the east
face, on met3. The floorplan report lists the connected pins of each RAM by face as placed:

.. list-table::
   :header-rows: 1

   * - RAMs
     - Orientation
     - South
     - North
     - West
     - East
   * - pairing
     - FN
     - 41
     - 33
     - 4
     - 9
   * - bank
     - N
     - 41
     - 29
     - 9
     - 4

Signals cannot cross a RAM, because met1 to met3 are obstructed over it and its met4 runs
vertically, so every south and north face and every pin that faces a core edge is reached
through a horizontal pin channel. A column of four RAMs has five channels (below each RAM and
above the column), which share 1,857.76 - 4 x 397.5 = 267.76 um. The pairing RAMs are turned
FN, so that their nine port 0 pins on the west face look into the middle region and only port
1's four pins look into the hit strip. The bank RAMs stay N, which puts their nine port 0
pins toward the crossbar in the middle region. Their four port 1 pins then face the east core
edge and reach a channel through the 20 um strip beside it.

The floorplan counts the nets that cross each channel from the netlist: the south face of the
RAM above, the north face of the RAM below with its pins that face the core edge, and the
ports that turn into the channel (a hit stream's registered word of 33 nets, ``clk_hit`` and
``rst_hit_n`` in the middle channel of the pairing column, and the 41 trigger outputs with
``clk_lnk`` and ``rst_lnk_n`` in the middle channel of the bank column), with three more for
the clock branches, scan enable and scan chain into the strip behind a channel that carries
ports. Single nets such as a stream's enable, the sweep's ready and the input register reset
are not counted. There are at most three of them in a channel, and with them no load exceeds
73%. The column's 267.76 um is shared out in proportion to the counts, and each RAM's top edge
is then set on the 6.9 um pitch at which its met4 pins get routing access.

No row is placed in a channel, so met1 and met3 keep their tracks there, except for a
repeater band of two rows beside each north face, outside the macro's halo. A RAM's read data
pins may drive only 27.56 fF, about 80 um of wire at ss (0.3 fF/um) with the input of a buffer,
and the middle of a 480 um face reaches no channel mouth within that. The first compact
layout, without the bands, left 211 read data pins over the limit at ss (``runs/compact-1.rst``).
With the bands the repair's buffers stand about 12 um from the pins, and global placement
keeps logic out of the bands with a soft placement blockage. Against the router's share of the
tracks (half of met1 and 80% of met3), where a band's rails take met1:

.. list-table::
   :header-rows: 1

   * - Column
     - Channel
     - Height (um)
     - Band (um)
     - Nets
     - met1 tracks
     - met3 tracks
     - Usable
     - Load
   * - pairing
     - 0 (below RAM 0)
     - 27.12
     - 0
     - 41
     - 79
     - 39
     - 71
     - 58%
   * - pairing
     - 1, 2, 3
     - 64.80
     - 5.44
     - 114 to 116
     - 174
     - 95
     - 163
     - 70% to 71%
   * - pairing
     - 4 (above RAM 3)
     - 46.24
     - 5.44
     - 73
     - 120
     - 68
     - 114
     - 64%
   * - bank
     - 0
     - 34.02
     - 0
     - 41
     - 100
     - 50
     - 90
     - 46%
   * - bank
     - 1, 3
     - 57.90
     - 5.44
     - 74
     - 154
     - 85
     - 145
     - 51%
   * - bank
     - 2 (middle)
     - 92.40
     - 5.44
     - 120
     - 255
     - 135
     - 236
     - 51%
   * - bank
     - 4
     - 25.54
     - 5.44
     - 33
     - 59
     - 37
     - 59
     - 56%

The floorplan report (``build/flow_compact/reports/floorplan.rpt``) prints these tables. The
SRAM clock gates, the SRAM clock pin delay cells and the spare clusters stand at the channel
mouths and in the repeater bands. Every macro has a 10 um halo. The floorplan check holds the
orientations (pairing RAMs FN, bank RAMs N), the column insets, the halos, the manufacturing
grid, and rows in a channel only within the band beside a north face.

Pins
----

The pins keep release 1.1's order and layers along each edge, which ``make pin-shapes``
checks against release 1.1's abstract with ``LAYOUT_VARIANT=compact``. Their positions are
new and given in ``doc/integration.rst``. As in the main layout, each stream's group of 33
pins is centred on the channel above its pairing RAM, so stream 1's group stands near the west
edge's mid-height. A group spans about 88 um and overhangs its channel, and its wires turn
into the channel in the strip. Stream 1's channel is centred 9.5 um below mid-height, so
``rst_hit_n`` and ``clk_hit`` go into that group at their place in release 1.1's order (after
``hit1_data[14]``), each with a free slot beside it. Stream 3's group is centred as near its
46 um channel as the core's top edge lets it. The trigger word group, ``clk_lnk`` and
``rst_lnk_n`` stand at mid-height of the east edge, opposite the bank column's middle channel,
and the track record and scan groups at the south edge below the middle region.

Clocks, timing and power
------------------------

The clock structure is the main layout's, built again for the new placement: controllers at
the middle of their sinks' bounding box, gate copies of at most 20 registers, delay cells at
SRAM clock pins more than 0.08 ns early, and the scan clock balanced again through both
controllers. The ``clk_hit`` limits are those of the main layout, skew at most 0.5 ns and
insertion at most 3.3 ns at ss.

At the main grade each hit input's window is set by its own register's clock, which arrives
at about 2.76 ns early and 3.08 ns late at ss, with the scan flop's setup of 0.43 ns and hold
of -0.16 ns. The path from the pin to the register must take 1.70 to 1.98 ns or more for hold
and at most 3.05 to 3.55 ns for setup at ss, so the narrowest window is 1.20 ns, and at ff it
needs only 0.11 to 0.24 ns for hold. Hold repair sizes the delay from placement estimates, and
the ECO stage then moves each input whose setup slack is under 0.30 ns or hold slack under
0.15 ns toward the middle of its window (``flow/settings/compact/route.tcl``), because sign-off
read the setup side 0.046 ns worse than the flow (``runs/compact-3.rst``).

The SRAM read data paths keep half a cycle over channels of up to 480 um. Their worst slack
at ss is 3.58 ns (``make path-classes``), an estimate on the SRAM's typical view. In shift and
capture modes ``rst_hit_n`` reaches every flop of its domain through the reset bypass within
the 10 ns bound of the constraints, and the longest of these paths, across the middle region
to the pairing logic, is the layout's tightest setup check.

The power grid is the main layout's, with the macro grid over each RAM's straps, and the
static IR drop at 4 mW per SRAM is held to 3% per rail. The spare clusters follow the rules
of section `Spare cells`_, chosen again on the compact placement. The route stage fills the
free rows with decap as in section `Decap`_. The compact layout has fewer free rows, about
1.04 mm2 of decap against the main layout's 1.81 mm2, which gives about 3.7 nF and, drawn from
the decap alone, about 50 mV (2.8% of 1.8 V) for the clock network's charge in a cycle, an
estimate against the main layout's 29 mV. No target of the statement of work bounds it.

Targets
-------

The compact layout is held to the main grade's targets, as the main layout's sections derive
them:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Derivation
   * - die
     - 3,530,000 to 3,534,400 um2, each side at most 1,880 um
     - the slot, with the core of 4,042 sites by 683 rows
   * - setup, hold at ss and ff in every mode
     - at least +0.05 ns, +0.0565 ns
     - the goals of release 1.3 (section `Power`_)
   * - workload power at tt
     - at most 88.3 mW
     - the standing target of release 1.2 (section `Power`_)
   * - standard-cell area, spares in, decap, taps and fill out
     - at most 529,610 um2
     - 3% over release 1.5's goal for the netlist synthesized at the 88 MHz grade's aim,
       which the compact layout shares (section `Area`_)
   * - skew and insertion at ss, tt and ff, ``clk_hit``, ``clk_lnk``, ``scan_clk`` in shift
     - 0.5 ns of skew in each domain, 3.3 ns of insertion
     - the main layout's limits (section `Clock structure and insertion budget`_)
   * - static IR drop per rail, 4 mW per SRAM
     - 3%
     - the statement of work
   * - scan chains
     - 8 within 10%
     - the statement of work
   * - spare cells
     - 1.4% of the area goal, every cell within 125 um of a cluster and 300 um of two spare
       registers
     - section `Spare cells`_

Area and power against the main layout
--------------------------------------

``make area-breakdown`` and ``make power-breakdown`` on the compact layout and on release
2.0's layout (runs compact-5 and signoff-18) set what the outline saved or cost. The compact layout has
11,375 um2 less standard-cell area. Most of it is setup repair, because the main layout is
built at the 88 MHz grade's constraints and the compact layout at the main grade's, so the
outline's own share is smaller than the total:

.. list-table::
   :header-rows: 1

   * - Step
     - Release 2.0 layout (um2)
     - Compact layout (um2)
     - Difference (um2)
   * - synthesized logic and scan flops
     - 424,014
     - 424,008
     - -6
   * - clock tree buffers and gate copies
     - 24,735
     - 24,042
     - -693
   * - setup repair
     - 53,292
     - 44,261
     - -9,031
   * - hold repair
     - 5,691
     - 5,579
     - -111
   * - slew and load repair
     - 5,011
     - 5,488
     - +477
   * - port buffers, scan enable tree, antennas, tie cells
     - 5,185
     - 3,971
     - -1,214
   * - spare cells
     - 7,087
     - 6,291
     - -796
   * - total
     - 525,015
     - 513,640
     - -11,375
   * - decap, apart from the total
     - 1,814,091
     - 1,042,845
     - -771,246

By unit the slot allocator took 5,060 um2 less and the track queue 1,612 um2 less, both
mostly setup repair, while the edge pairing units took 1,948 um2 more: their logic moved from
the channels beside their RAMs into the middle region, and their read data and write port
wires now cross the channels. The repair of read data loads in the repeater bands shows as
the 477 um2 more of slew and load repair. The square outline shortens the wires from
2.750 m to 2.653 m (-3.5%), with more met1 inside the middle region and less met3 and met4,
and the wire capacitance at tt from 476.2 to 451.6 pF (-5.2%). The scan enable tree and the
spares cost less because the cells lie closer together. The decap falls by 43% with the free
rows.

Power on the workload at tt falls from 87.20 to 86.74 mW (-0.46 mW): switching -0.27 mW with
the wire capacitance, the clock network -0.24 mW and the combinational cells -0.23 mW, with
the SRAMs' 46.42 mW unchanged (sign-off's shares of runs compact-5 and signoff-18). ``make power-breakdown``
puts the difference on the same causes, 86.97 against 86.27 mW by its own reckoning:

.. list-table::
   :header-rows: 1

   * - Share at tt
     - Release 2.0 layout (mW)
     - Compact layout (mW)
   * - SRAM allowance and view
     - 46.23
     - 46.23
   * - clock pins of the ungated ``clk_hit`` flops
     - 13.66
     - 13.66
   * - ``clk_hit`` tree
     - 12.51
     - 12.34
   * - setup repair
     - 4.68
     - 4.32
   * - logic and registers
     - 7.49
     - 7.43
   * - clock gates, controllers, other trees
     - 1.43
     - 1.37
   * - hold, slew and load repair, port buffers, leakage, antennas
     - 0.97
     - 0.93
   * - total
     - 86.97
     - 86.27

Power
=====

Power is computed at tt on the workload run's activity (``+test=workload``) with 4 mW added
for each SRAM, as the statement of work asks for the IR drop. The SRAM's view has a typical
corner only and charges 9.589 pJ on every edge of each port's clock, whether the port is
selected or not, so every SRAM figure below is an estimate. On the layout of the folded 1.1
function (run fold) sign-off gave 98.3 mW, and the project's breakdown of the same activity
97.4 mW (``runs/power-1.rst``). The clock network is the largest share after the SRAMs:

.. list-table::
   :header-rows: 1

   * - Share at tt, workload
     - mW
   * - SRAM view power, 16 port clocks
     - 24.6
   * - SRAM supply allowance, 8 x 4 mW
     - 32.0
   * - clock pins of the 3,804 ungated ``clk_hit`` flops
     - 13.7
   * - ``clk_hit`` tree (inverters and their wires)
     - 13.0
   * - data power of registers, logic and repair cells
     - 12.8
   * - clock gates, controllers, ``clk_lnk`` tree, leakage
     - 1.3

Release 1.2 gates the SRAM port clocks, the largest share that a register or port draws
without need. Each port clock of the bank RAMs and the write port clock of each pairing RAM
runs through its own clock gate, enabled by the port's select, so the port sees a clock edge
only in a cycle that reads or writes it:

.. list-table::
   :header-rows: 1

   * - Ports
     - Selected on the workload
     - Saving at tt (mW)
   * - bank write ports (port 0 of ``u_hit_ram_0`` to ``_3``)
     - 33% of the cycles
     - 4 x 1.537 x 0.67 = 4.1
   * - bank read ports (port 1 of ``u_hit_ram_0`` to ``_3``)
     - 17%
     - 4 x 1.537 x 0.83 = 5.1
   * - pairing write ports (port 0 of ``u_pair_ram_0`` to ``_3``)
     - 81%
     - 4 x 1.537 x 0.19 = 1.2

A port's clock costs 1.537 mW (9.589 pJ on each of two edges at 80.16 MHz), and the saving
is that cost times the share of unselected cycles, 10.4 mW in all. The pairing read ports
keep the plain clock: the scrub selects them in every cycle that brings no edge, so a gate
would save only during reset and the sweep. The select reaches the gate's latch a gate delay
earlier than it reached the macro's ``csb`` pin, which the flow times as any gate enable.
``flow/clock.tcl`` places every functional gate at the middle of its loads' clock pins, so
the SRAM gates stand at the macros' clock pins and take the place of a leaf inverter.

Two more changes were laid out and left out of the release (``runs/power-2.rst``). Gating
the write crossbar's queue entries and the slot counts and flags (2.8 and 3.1 mW by the same
reckoning) added 160 gates and left the slot paths 0.40 ns short of setup at ss. Giving setup
repair's upsized cells back to power on the global routes changed no cell, because the hit
inputs' slack was already under the margin that the step keeps. Hold is repaired to 0.08 ns
in every mode (``flow/settings/cts.tcl``) so that the routed layout keeps the hold slack of
release 1.1.

The target on the workload at tt is 88.3 mW, 10% below the 98.17 mW of release 1.1 (run
signoff-6), with the 4 mW per SRAM counted in both, so the changes must save 9.9 mW against
release 1.1 and 10.0 mW against the fresh layout of run fold. The saving must not come from timing
margin: the worst setup and hold slack stay at or above those of release 1.1 (+0.0148 and
+0.0565 ns), and the ``clk_hit`` insertion at ss at or below 3.479 ns, with a skew of 0.6 ns
or less in each domain. Power and the two slacks are goals of the sign-off configuration,
and the clock-tree check holds the insertion and the skew. Release 1.3 keeps the power and
hold goals, raises the setup goal to +0.05 ns and holds the insertion to 3.3 ns (`Clock
structure and insertion budget`_).

Release 1.5 holds power on the workload at tt to 87.0 mW again, spare registers included,
after release 1.4 rose to 87.15 mW. The project's breakdown of the release 1.4 layout
(``make power-breakdown``) put the rise on two causes against release 1.3: the clock pins of
the allocator's 66 look-ahead registers, which were clocked in every cycle (+0.23 mW), and a
``clk_hit`` tree of 1,151 cells (+0.39 mW). The look-ahead registers now sit behind clock
gates on the valid of the hit that reads them (`Hit buffers`_), and the tree is built again
over the smaller set of ungated sinks. On the release 1.5 layout:

.. list-table::
   :header-rows: 1

   * - Share at tt, workload (``make power-breakdown``)
     - Release 1.4 (mW)
     - Release 1.5, run flow4 (mW)
   * - clock pins of the ungated ``clk_hit`` flops
     - 13.95 (3,871 flops)
     - 13.72 (3,805 flops)
   * - ``clk_hit`` tree
     - 12.64
     - 12.28
   * - clock gates, controllers, other trees
     - 1.02
     - 1.04
   * - setup repair cells
     - 4.88
     - 4.36
   * - total
     - 86.49
     - 85.77

The spare cells draw leakage alone, since every input is tied and no spare register is
clocked, and the decap cells draw none in the model. Sign-off gives 86.12 mW for run flow4,
an estimate like every figure here.

Each new gate is a ``clock_gate`` inside the ``sram_256x32`` wrapper, with its test enable on
``scan_en`` as the existing functional gates have. In shift mode every gate passes
``scan_clk``, so the SRAMs see the same clocks as before. In capture mode a gate passes the
controller's two pulses only while its port is selected, and an unselected port ignores an
edge in any case. The selects are functions of flops on ``clk_hit`` alone, so they are settled
before the first pulse. The macro holds its read data in a cycle without an edge as it does
in a cycle without a select, so the trigger words do not change.

Area
====

The standard-cell area is the sign-off figure ``cell_area_um2``, every cell of the routed
block but taps, fill and decap. Release 1.3 has 535,196 um2 of it against 364,946 um2 after
synthesis (``runs/area-1.rst``):

.. list-table::
   :header-rows: 1

   * - Step of the flow
     - Release 1.3 (um2)
   * - synthesized logic
     - 364,946
   * - scan flop replacement
     - 54,257
   * - setup repair, cells inserted (global placement, place, route)
     - 59,777
   * - setup repair, cells resized
     - 16,729
   * - clock tree and clock gate copies
     - 20,921
   * - hold repair
     - 6,070
   * - slew and load repair
     - 7,461
   * - port buffers, scan enable tree, antennas, tie cells
     - 5,035

Release 1.4 holds the area to 500,000 um2, a goal of the sign-off configuration, with the
function, pins and outline of release 1.3, power on the workload at tt of at most 87.0 mW,
and the setup and hold goals of release 1.3. The scan flops, the clock tree and the hold
delay on the hit inputs follow from the design and stay. Setup repair is the share that the
RTL and synthesis decide. On the release 1.3 layout after the placer's buffering and before
setup repair, about 850 endpoints missed setup at ss by up to 1.86 ns, almost all of them
slot counts of the allocator reached from the conversion units' C3 registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Setup repair cells, 1.3
     - Long path
     - Change
     - Cost
   * - ``slot_allocator``
     - 4,630
     - C3 tag in the west, 128-way read, index chain, 128 slot writes
     - C3 copy of tag and valid in the allocator, slot count read a cycle ahead with a
       one-cycle bypass (`Hit buffers`_)
     - 66 new registers (the 32 flops of the C3 tag and valid move from the conversion
       units), no cycle
   * - ``track_queue``
     - 1,467
     - read pointer through the 32-record read to the head tag, +2.58 ns in synthesis
     - none, its repair follows the wires from the south edge to the banks and engines
     -
   * - ``sort_engine`` (each of two)
     - 528, 441
     - key compare against the list and five-way select of each place (-2.28 ns), the
       reciprocal multiply (-1.65 ns) and the beta multiply (-1.19 ns)
     - none, the synthesis aim below
     -
   * - ``write_crossbar``
     - 461
     - queue head select into the bank write register, +3.68 ns
     - none, its repair follows the wires to the four banks
     -
   * - ``packet_decoder``
     - 411
     - configuration word to the readback word, +2.86 ns
     - none, as for the crossbar
     -
   * - ``config_registers``
     - 329
     - event counter incremented on an event decoded in the same cycle, -1.07 ns
     - none, the synthesis aim below
     -

Edge pairing (773 cells in four copies) and charge conversion (604 in four) take fewer than
300 each and are left to the synthesis aim. Slack figures are synthesis's own at ss with
the wire loads of fan-out alone.

The trigger FIFO's copies of the far pointer are held at zero after their synchronizers
(`Resets`_). Before, the clear was gated into each chain's first flop, and synthesis applied
the pointer bound's required time to the clear path into that flop, so its estimate missed
the clock by 0.27 ns on a path that the layout never had to repair. The change costs no
register.

Synthesis aims at 92.6% of each clock period (`Synthesis aim`_), so that the slack that
placement takes is left in synthesis, where the logic is built, and not bought back by the
layout's sizing and buffering.

The nets that synthesis leaves to the layout's buffering (121 nets to 16 or more register
data or enable pins, up to 96) are the write buses of register arrays: the hit input
register of stream 0 into the configuration registers, the track queue's input register into
its 32 records, the arbiter's word into the FIFO's 16 entries, and the crossbar's incoming
hits into its queues. Each pin takes the bus only at a write and none of these paths missed
setup at placement, so a register copy would add area without removing the buffer tree, and
they are left to the layout.

The release 1.4 layout has 509,106 um2 of standard cells and draws 87.15 mW on the workload
at tt, so both goals of release 1.4 are missed (runs signoff-13 and area-2), and release 1.4
is not signed off. Setup repair fell from 76,506 to 50,869 um2, of which 36,267 um2 is buffering that
timing-driven global placement does on long nets for the 0.75 ns slew limit, with no setup
miss left at placement.

Release 1.5 holds the standard-cell area to release 1.4's 509,106 um2 plus the area of the
spare cells that the flow inserts (`Spare cells`_), 5,078.6 um2, so to 514,184.6 um2, a goal
of the sign-off configuration. Decap cells are not standard-cell area. The release 1.5
layout (run flow4) has 514,031.7 um2, of which 5,078.6 um2 are spares, and the rest, 508,953
um2, is 153 um2 below release 1.4.

Release 2.0 lays the block out at the 88 MHz grade, which takes more setup repair, and carries
a larger spare plan. Its goal is release 1.5's goal with 3% for the grade, 514,184.6 x 1.03 =
529,610 um2, counted as in release 1.5: spares in, decap, taps and fill out. The release
layout has 525,014.8 um2, 10,983 um2 (2.1%) more than release 1.5's 514,031.7 um2 (``make
area-breakdown`` on both layouts):

.. list-table::
   :header-rows: 1

   * - Step of the flow
     - Release 1.5 (um2)
     - Release 2.0 (um2)
     - Added
   * - synthesized logic
     - 368,921
     - 369,427
     - +505
   * - clock tree buffers and gate copies
     - 20,361
     - 24,735
     - +4,374
   * - setup repair
     - 49,237
     - 53,292
     - +4,055
   * - spare cells
     - 5,079
     - 7,087
     - +2,008
   * - scan enable tree, scan outputs, lockup latch
     - 3,038
     - 3,643
     - +606
   * - scan flops, hold, slew, ports, antennas, ties
     - 67,396
     - 66,830
     - -565
   * - total
     - 514,032
     - 525,015
     - +10,983

By unit the slot allocator grew by 5,922 um2 (mostly setup repair on its slot counts), the
clock network by 4,377 um2 (the gate copies of 20 registers and the SRAM pins' delay cells)
and the two engines by 1,440 um2, while the track queue fell by 3,323 um2.

Spare cells
===========

A late change to the block must be made in metal alone once the base layers are fixed, so
the layout carries spare cells for it. They are grouped in clusters. Every cluster holds
one tie cell and three gates, and most clusters also hold a register and two gates for
wider functions:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Area (um2)
     - Serves
   * - ``tie``
     - ``conb_1``
     - 3.75
     - the tie net of the cluster's inputs, and a constant for a change
   * - ``inv``
     - ``inv_2``
     - 3.75
     - an inverted enable or select, or a buffer with the gate behind it
   * - ``nand2``, ``nor2``
     - ``nand2_1``, ``nor2_1``
     - 3.75 each
     - a gated enable, or a term added to a compare or a select
   * - ``flop``
     - ``dfrtp_1``
     - 25.02
     - a configuration bit, or a register added on a path
   * - ``mux2``
     - ``mux2_1``
     - 11.26
     - a select between two sources, or a load enable for the register
   * - ``a21oi``
     - ``a21oi_1``
     - 5.00
     - an and-or term in a compare or a select

A gate cluster is 15.0 um2 and a register cluster 56.3 um2. The clusters are placed on a
lattice of diamonds that reach 100 um from centre to corner, counted as x plus y along
wires on met1 to met4, so that every point lies within 100 um of its diamond's centre. Each
diamond that holds placed standard cells, signal pins or free core area gets one cluster,
at the point nearest to all of them, or at the point nearest that one where it falls on a
macro. The clusters therefore cover the placed logic of every unit and also the core area
that is still empty at placement, where the clock tree and the later repairs put cells.

Every standard cell must lie within 300 um of at least two spare registers, so that it
still lies within 300 um of an unused one after a change has used any register. The
clusters that hold a register are chosen one at a time, each time the cluster that brings a
register within 275 um of the most placed cells, ports and SRAM pins that still have fewer than
two, until every one has two. The SRAM pins count because repairs after placement buffer
their nets in channels that are still empty at placement. The 25 um left of the limit serve the legalization of the clusters and
the cells that later stages add. A register lattice cannot do this at a like cost: a
lattice's register stands at the cluster nearest the middle of its diamond's cells, up to
the gate reach from it, and two lattices offset by their reach of 175 um took 144 registers
and still left a cell 320.9 um from its second (``runs/grade-2.rst``).

No standard cell of the final layout may lie farther than 125 um from the middle of a
cluster, which leaves 25 um for the legalization of the clusters and the later repair
cells. The spares' area must not exceed 1.4% of the standard-cell area goal (7,415 um2 of
529,610 um2). The gate clusters take about 210 diamonds of the 2.57 mm2 of core outside the
macros, 3,100 um2, and the registers about 95, 4,000 um2, because the logic lies in channels
between the macros and a register's diamond covers much macro area. The budget leaves room
for about eight more register clusters. The floorplan check holds these limits on the placed
block and on the final layout. On a layout in which a change has used spares it holds every cell within
300 um of one unused register only.

.. list-table::
   :header-rows: 1

   * - Final layout of release 2.0 (``make check-floorplan-final``)
     - Figure
   * - clusters, of which with a register
     - 208, 96
   * - spare cells
     - 1,120
   * - area
     - 7,086.8 um2, 1.34% of 529,610 um2
   * - farthest standard cell from a cluster's middle
     - 118.7 um
   * - farthest standard cell from a spare register
     - 223.8 um
   * - farthest standard cell from its second spare register
     - 247.8 um

.. figure:: spares.png
   :alt: spare clusters over the placed cells of the release 2.0 layout

   Spare clusters of the release 2.0 layout over the placed cells (grey dots) and the eight
   SRAMs: gate clusters in cyan (112) and clusters with a register in orange (96).

Every input of a spare, the register's clock, reset and data included, is tied to its
cluster's net ``spare_cNNN_low`` from the tie cell's low output, and every output is left
open. The register is therefore held in reset with its clock low. It draws no clock power,
is no sink of the clock tree and is on no scan chain. Each spare is named
``spare_cNNN_KIND``, with clusters numbered from the south-west, row by row of diamonds, and
the hand-off view ``views/dedx_trigger_spares.txt`` lists every spare with its cell, place,
orientation and tie net.

A change uses a spare by moving its inputs from the tie net to the logic and connecting its
output. A spare register used as a ``clk_hit`` register takes its clock from a nearby leaf
net of the ``clk_hit`` tree that clocks it in every cycle in which it must load, an ungated
leaf or the leaf of a gate whose enable covers every such cycle, and its reset from the
synchronized hit reset. The
change must then time the new register with its real clock arrival, since the leaf was
balanced without it, and check the domain's skew. A register added so is not scanned.

The flow inserts the clusters in the place stage, after setup repair and before the last
detailed placement (``flow/lib/spares.tcl``), so the scan chains, which are stitched after
global placement, never reach them, and the clusters cover the repair buffers as well. The
gates, the tie cells and the tie nets are marked ``dont_touch``, so no repair removes,
resizes or buffers them. The registers are left free, because the tree builder stops at a
fixed register. The ECO stages keep every spare.

Changes in metal
================

A change after the base layers are fixed is made in metal alone on the routed database of
the release, with the spare cells above. The RTL, model and bench changes stay patches in
``eco/``, which the build applies to a copy, the changed register cones are found by
comparing the two syntheses and mapped onto spares, and only the patch's nets are routed
(``eco/README.rst``, ``eco/eco.mk``). Such a change gets its own sign-off configuration with
a ``[frozen]`` table. Release 1.6 made ``veto_off`` so on the layout of release 1.5 (20
spares, 37 nets, ``runs/eco-2.rst``); release 2.0 has it in the RTL as an ordinary scanned
configuration register. The decoder's word queue of release 2.2 adds 19 flops, which must
be scanned like every functional flop, while the spare registers are not, so release 2.2 is
a new layout run. The scripts stay in ``eco/`` outside the build and run from a checkout of
release 2.1 (commit 5786a39).

Decap
=====

The route stage fills the free rows with decap cells (``decap_12`` down to ``decap_3``)
before detailed routing and closes the remaining gaps with fill cells, and the ECO stages
place decap and fill again in the same way after their cell changes. Decap cells beside a
tie cell are replaced by fill, because their npc layer breaks ``npc.2`` next to it. The
decap cells are counted apart from the standard-cell area.

The final layout of release 1.5 (run flow4) holds 154,225 decap cells of 1,825,089 um2, of
which 94,248 are ``decap_12``. Their gate area, poly over diffusion in the kit's cell
layouts, is 779,794 um2, which gives about 6.4 nF between ``VPWR`` and ``VGND`` with the
4.15 to 4.23 nm gate oxides of the kit's 1.8 V device models (8.2 to 8.3 fF/um2), an
estimate. The clock network and the clock pins of the registers draw about 27 mW at tt on
the workload (``make power-breakdown`` on run flow4: 13.72 mW at the clock pins of the
ungated flops, 12.28 mW in the tree and 1.04 mW in the gates and controllers), so about 190
pC in each ``clk_hit`` cycle, mostly at the edges. Drawn from the decap alone that charge
would lower the supply by about 29 mV, 1.6% of 1.8 V. Release 1.4's final layout held no
decap, because its ECO closed the rows with fill alone.

Antennas
========

The route stage repairs antennas on the global routes with 30% margin below the kit's
ratios, and the detailed router cures what remains with metal bridges, diodes or repeaters.
The router's own antenna check joins the pieces of a layer that meet through lower layers.
Sign-off's check, OpenROAD's, counts each piece of a layer with what reaches it through the
layers below alone, so a met4 SRAM pin whose wire reaches the driver only over a bridge on
another met4 piece passes the first and fails the second. The antenna stage after the ECO
stages therefore runs OpenROAD's check on the eco stage's DEF and routes every net that it
lists again on met1 to met3, with only the ways into the pins on met4, so that each met4 pin
piece reaches its driver through lower layers. The final stage checks the result again with
the router's check. In release 2.2 the main layout had one such net (``net10849``, the write
data of ``u_hit_ram_3`` bits 0 and 16) and the compact layout none.

Sizes and margins
=================

Outline
-------

The eight macros take 8 x 479.78 x 397.5 um = 1.526 mm2. With the standard-cell area ``A`` of
the first synthesis the core area is ``(A + 1.526 mm2) / 0.46`` and its width
``sqrt(area / 1.5)``. The plan's estimate of ``A`` = 0.45 mm2 gives 4.30 mm2, or 1.69 x
2.54 mm. The first synthesis with two engines gave ``A`` = 0.359 mm2 and the core of
1652.78 x 2477.92 um (die 1673.02 x 2499.68 um), which is frozen with the RTL. Later netlists
keep that outline, and their starting utilization is reported against 46%.

Synthesis aim
-------------

Placement takes slack from paths that synthesis timed with wire loads by fan-out alone. On
the release 1.3 layout, before setup repair, the 3,884 endpoints whose paths carry no net of
16 or more pins lost 0.244 ns at the median and 0.844 ns at the 90th percentile
(``runs/area-1.rst``). Synthesis therefore aims 0.844 ns short of the ``clk_hit``
period at the grade that the layout is built for, 1 - 0.844 / 11.341 = 92.6% of each clock
period at the 88 MHz grade (``SYNTH_AIM``), 1.05 ns short of ``clk_lnk``'s, with the
constraints' uncertainties unchanged. Release 1.5 and earlier aimed at 93.2% of the main
grade's periods.
Nets of 16 pins and more are left out of the figure, because the layout builds their trees
anew whatever synthesis does.

Cell count
----------

The statement of work estimates about 39,000 cells. With two engines the design has about
32,800 cells after synthesis, 43,000 after placement (scan flops, port and hold buffers,
taps not counted) and 46,500 in the final layout with the clock tree, the repairs and the
eight macros, again without taps, fill and decap cells. One engine would give about 38,000
placed cells but cannot carry 8-hit tracks at four words a cycle, and three give about
45,000 placed cells. The figures come from the layout recorded in ``runs/signoff-5.rst``.
Release 1.4 has 33,410 cells after synthesis and 45,353 standard cells in the final layout,
again without taps and fill (``runs/area-2.rst``).

Latency
-------

The limit is 48 ``clk_hit`` cycles from the edge that registers ``trk_valid`` to the
trigger word in the FIFO, plus 5 ``clk_lnk`` cycles to the port, 676.7 ns in all at the main
grade and 615.2 ns at the 88 MHz grade. The budget is W (23) for the window, 3 from dispatch
to the engine's start, at most 12 in the engine, 1 in the arbiter and 1 for the FIFO write,
40 cycles. A record is dispatched only once no write for its tag is queued, so a track whose
last edge comes 16 cycles after its record, as the input contract allows, waits until that
hit is in its bank (record + 26) and reaches the FIFO at record + 43: 43 cycles, the longest
without contention. The bench's latency runs send the edges ahead of the record and measure
up to 39.38 cycles, the maximum over their tracks and clock phases. ``make latency-corners``
sends the last edge 16 cycles after the record and measures 42 cycles from the record to the
FIFO write at both grades, one fewer than counted. The arbiter has no register, and the FIFO
takes a result at the edge after the engine registers it, so the budget's cycles for the
arbiter and the write are one cycle. The FIFO's read side adds two ``clk_lnk`` cycles of
pointer synchronization, one for the read and one for the output register, 4 of the allowed 5
cycles. The same check replaces the pointer synchronizers by a model that resolves every
change one edge late and counts the ``clk_lnk`` edges from the FIFO write to ``trg_valid``.
It measures 4 with no delay on the pointer, where the read side's assertion holds. A Gray bit
that arrives within the 5.5 ns bound but after the next ``clk_lnk`` edge takes one edge more,
so the read side then uses all 5 cycles, which the check measures with each bit landing
0.1 ns after the edge. The worst case, 43 x 11.341 + 5 x 14.175 = 558.5 ns at the 88 MHz
grade and 614.4 ns at the main grade, stays within both limits. Over a sweep of the
``clk_lnk`` phase the check measures at most 538.5 ns at the 88 MHz grade and 591.5 ns at the
main grade from the record to ``trg_valid``.

Throughput
----------

A hit takes two words, so four streams carry at most two hits a cycle, and a 16-hit track
takes at least 8 cycles at the input, whatever the number of engines. With ``ENGINES``
engines of 8 cycles each the record rate must not exceed ``ENGINES / 8`` a cycle, so 8-hit
tracks at four words a cycle (one every 4 cycles) load two engines exactly.

Track queue depth
-----------------

Each record stays in the queue for at least W cycles. At the highest sustained rate of one
record every 4 cycles (two engines) about W / 4 = 6 records are waiting. A burst of 16
records in 16 cycles, during which 4 leave, then needs 6 + 16 - 4 = 18 entries, and 22 if
the sustained rate continues around the burst. With three engines the figures rise to 25.
The queue therefore has 32 entries, so every record of such a burst gives a trigger word.
While the FIFO is full each engine holds up to three tracks (a result waiting for the
arbiter, a finished list and a list being merged), so 16 words in the FIFO, 3 x ``ENGINES``
tracks in the engines and 32 records in the queue are held before a record is dropped.

Tag reuse interval
------------------

A tag must not be used by a new track's first edge before its previous record has been
dispatched, or the new track's hits would take the next indices of the old slot. The longest
time from a record to its dispatch, without link reset stalls, is the window, the 31
records ahead of it at 8 / ``ENGINES`` cycles each, and the transient hold of the engines
while the FIFO is full:

    23 + 31 x 8 + 40 = 311 cycles for one engine, 187 for two

The input contract therefore requires at least 384 ``clk_hit`` cycles from a record to the
next edge with its tag, which covers one engine with margin. At the highest record rate of
two engines, 128 tags used in turn return every 512 cycles counted from a track's first edge,
or about 490 cycles after its record, so a source that uses the tags in turn keeps the rule.
Because results are discarded during a link reset, the bound holds through one.

FIFO depth
----------

The arbiter writes at most one word a cycle and the link drains 0.8 words per ``clk_hit``
cycle. Sustained, engine results (at most ``ENGINES / 8``) and readback words (at most 0.5,
from the two-cycle read spacing) stay below the link's rate for one and two engines. The
FIFO must also cover the round trip of the pointers, two to three cycles of each clock or
about seven words. Sixteen words leave room for that and for the bursts after a full FIFO.

Clock structure and insertion budget
------------------------------------

The insertion delay from the PLL pin through the controller to any flop or SRAM clock pin
may not exceed 3.5 ns. The ``clk_hit`` structure is designed to 3.2 ns at ss, so that the
0.15 ns by which layouts of one netlist differ stays well inside the limit, and the routed
layout must measure 3.3 ns or less.

The 8,577 ``clk_hit`` sinks lie where the floorplan puts the logic. About 60% fill the tall
channel between the two SRAM columns (x from 610 to 1,083 um), the rest the three channels
between the macro rows and the 130 um strip west of the pairing column. The 16 SRAM clock
pins stand at the macros' corners, port 0 at the lower west corner and port 1 at the upper
east one, so the pairing write clocks and the bank read clocks lie near the die's west and
east edges. The pin is at mid-height of the west edge (0, 1,250 um), the sinks' centroid
near (813, 1,198 um) and the middle of their box near (834, 1,174 um). The farthest sinks
lie about 1.9 mm (Manhattan) from the middle, so the tree must carry the clock over that
distance and fan it out to about 600 leaf drivers and 200 gates. At ss with the max RC
rules a clock wire on met3 or met4 has about 0.3 fF/um, and a ``clkinv_16`` (38 fF input)
takes 0.24 ns into 200 fF, so one stage carries the clock 500 to 700 um. Wire resistance
adds under 20 ps per millimetre, so every tap along one net sees nearly the same arrival.

The structure from the pin to the sinks:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Budget at ss (ns)
     - Derivation
   * - pin to controller
     - port buffer model, two inverters
     - 0.60
     - the port's ``buf_4`` into the first inverter (0.14), two inverters across 800 to
       900 um (0.45)
   * - controller
     - ``nand3_4`` and ``nand2``
     - 0.45
     - 0.17 to 0.21 and 0.20 to 0.23 ns at the loads of the layout
   * - tree
     - inverter levels, functional gates and the trees behind them
     - 2.15
     - about six ``clkinv_16`` stages of 0.25 to 0.27 ns (1.55 ns) across the 1.9 mm to the
       farthest sinks and out to the leaves, and a gate with a short tree behind it in place
       of the last levels of an ungated branch (0.6 ns)
   * - total
     -
     - 3.20
     -

At ff every stage is about 2.4 to 2.6 times faster, about 1.3 ns in all. The figures are
those of the libraries at their own supply voltage. The static drop that the specification
allows (3%) would add about 0.2 to 0.3 ns at ss, which the 0.3 ns under the limit covers.

The following choices were examined against this budget (``runs/clock-2.rst``):

* Controller at the pin, at the sinks' centroid or at the middle of their box. At the pin
  the pin stage shrinks to 0.15 ns, but the controller's output must then cross the same
  800 um, and the tree begins at the edge: on the layout of release 1.2 the tree stage
  reached 3.356 ns with the controller at the pin against 3.277 ns at the centroid. The
  centroid lies where the registers are densest, south of the middle on this floorplan,
  so the farthest sinks in the north are up to 2.1 mm away. At the middle of the sinks'
  box, on the pin's row, both the pin wire and the farthest branch are shorter, and the
  routed insertion fell from 3.393 to 3.151 ns. Controller A stands there.
* The controller's own cells. The gate (``sdlclkp_1``, 0.31 ns) and the ``mux2`` select
  (0.40 to 0.66 ns by load) took 0.68 to 0.74 ns. The gate's AND and the select's first
  stage merge into one ``nand3`` of the PLL clock, the latched enable and the inverted
  select. A ``nand2`` of ``scan_clk`` and the select and an output ``nand2`` complete the
  select. The inverted select on the ``nand3`` keeps the PLL clock out while ``scan_clk`` is
  selected, whatever the enable. The enable latch (``sky130_fd_sc_hd__dlxtn``) is
  transparent while the PLL clock is low, as in the library's gate. The PLL path then takes
  0.35 to 0.45 ns, 0.3 ns less. The timer checks the enable against the ``nand3``'s clock
  input as a gating check, and case analysis on the select blocks the PLL side in shift
  mode and the ``scan_clk`` side in the other modes, as the mux did. The constraints of func
  and capture modes also disable the arcs from the held inputs (the ``nand3``'s select and
  the output ``nand2``'s ``scan_clk`` side), because the timer would otherwise carry their
  0.45 to 0.50 ns slew into the clock edge. That made the late ``clk_hit`` tree 0.024 ns
  longer than in the timing model, which leaves held inputs out (``runs/signoff-10.rst``).
* Functional gates without a tree behind them. A gate behind a leaf inverter adds its 0.5 ns
  to the leaf, so gates were copied into small groups at their registers and the tree was
  built on the controllers' outputs alone, with no tree behind any gate. A gate without a
  tree reaches 150 ps of slew at tt at about 46 fF, which allowed about 8 registers within
  40 um, and the layouts needed over 1,000 gate copies. Their insertion (3.15 to 3.31 ns)
  was no better than with trees behind the gates, and the copies and the tree that drives
  them cost 3.5 mW on the workload, which took the power at tt to 90.3 mW against the
  88.3 mW goal. Each gate therefore keeps a tree of its own, which the builder sizes and
  balances, and a gate is copied only where it has over 20 registers (334 gates in
  all). Release 1.5 copied gates beyond 40 registers. Each such copy then drove its
  registers through two inverter levels of its own, so the gated registers were the latest
  sinks, and the routed insertion of one netlist varied from 2.97 to 3.41 ns between
  layouts (``runs/grade-2.rst``). With copies of 20 the latest sink fell by 0.04 to 0.38 ns
  at the tree stage, for about 0.26 mW.
* A trunk built by script, of ``clkinv_16`` halving the controller's loads along the longer
  side of their box down to 8 or 32 taps, with the builder's local trees below the taps.
  The builder refused a tree on one tap net in every trial, so it was not laid out. Its upper
  levels already form an H-tree of this kind, at 0.2 to 0.3 ns a stage with 300 to 700 um
  spans.

``clk_lnk`` reaches 68 registers in the east channel. Its pin stage (0.49 ns) and tree
(0.36 ns) leave it near 1.5 ns with the same controller, so it needs no other structure. In
shift mode ``scan_clk`` reaches both trees through the controllers' ``nand2`` inputs. Delay
cells in front of controller B's ``scan_clk`` input bring the link registers to the mean of
the hit tree within 0.15 ns. They are sized with the select set as in shift mode, on
``scan_clk``'s own arrival at the registers of both trees, since an estimate through the
func trees left the link registers 0.5 ns early and the shift skew over 0.6 ns. The lockup
latches hang on controller A's output, so they keep half a ``scan_clk`` period whatever the
hit tree's depth.

The tree stage keeps the controllers' cells on each PLL clock's path at the sizes of the
RTL. Sized to their load by the builder (``nand3_2`` and ``nand2_2``), controller A and the
wire into it took 0.28 ns more. A gate in front of one SRAM port is a branch of one sink,
which the builder balanced coarsely: release 1.5's 0.549 ns of skew came from the write port
of ``u_hit_ram_0``, clocked 0.35 ns before the mean sink, and the first layouts of release
2.0 showed six SRAM ports 0.15 to 0.23 ns early at the tree stage. After the tree, every
SRAM clock pin more than 0.08 ns before the mean sink at ss gets one or two delay cells in
front of it, each sized to leave the smallest gap.

The clock-tree check holds ``clk_hit`` and ``clk_lnk`` to 3.3 ns and 0.5 ns of skew at every
corner (the statement of work allows 0.6 ns), ``scan_clk`` in shift mode to the same skew, and
reports each stage against this budget at ss and ff.

Hit input delay window
----------------------

The hit ports' maximum input delay of 8.1 ns counts from the mean clock arrival at the input
registers, which leaves ``12.475 - 8.1 = 4.375`` ns for the path inside the block, less
0.375 ns of uncertainty and the flop's setup time, about 3.8 ns at ss. The minimum delay of
1.0 ns counts from the ``clk_hit`` port edge (the virtual clock ``clk_hit_source``), while
the input register's clock arrives a full insertion delay later. With 3.3 ns of insertion at
ss the path must be at least ``3.3 - 1.0 + 0.05`` ns plus the hold time, about 2.4 ns, and
the clock's 5% derate takes about 0.17 ns from each side. The input paths thus need between
about 2.6 and 3.6 ns at ss at the main grade, and between 2.6 and 3.2 ns at the 88 MHz grade,
with the insertion at its limit, and hold at ss, not at ff, is the binding side of the
window. Every 0.1 ns less insertion widens the window by as much on its hold side. The hold
delay buffers sit in each stream's channel beside its input registers, and the flow reports
every hit input's window at ss and ff. At the 88 MHz grade the setup side is 7.372 ns from the mean arrival in an
11.341 ns period, which leaves 3.969 ns, 0.406 ns less, while the hold side does not change
(`Speed grades`_).

Each hit pin reaches one input register and nothing else, so each input's longest and
shortest paths run through the same delay cells, and the ECO stage can centre each one in its
window alone.

Protocol models
===============

Two Murphi models in ``model/`` check the protocols before the RTL. The first covers the
edge and slot messages at the smallest size at which they collide (two wires, two tags,
edges reordered within the window, track records, slot release and tag reuse). The second
steps the pairing pipeline cycle by cycle with the SRAM's timing, the RAM entries and the
three bypass registers, the age stamps and the scrub. Both finish without error, and eleven
variants, each with one rule broken, give the counterexamples listed in ``model/README.rst``,
each of which is a case of the testbench. The models settled these points:

* The window must reach the cycle in which the last allowed edge's hit is in the allocation
  register, where the pending condition and the count first see it. A hit allocated in the
  cycle of its record's dispatch is counted into the tag's next track.
* Three bypass registers are needed, and the newest matching one must win. With two, an edge
  three cycles behind another on its wire decides on undefined read data, and with the
  oldest first, edges in cycles 0, 2 and 3 give a second, false pair.
* The end of a dropped record's delay line clears the slot without waiting for pending
  writes. A write of that record can still be in the crossbar then, but it lands above the
  cleared count, and the tag reuse interval keeps the tag's next track from writing until
  long after.
* The source sends at most one hit of a track on a wire, since two hits of one tag on one
  wire can pair across each other when their edges are reordered.

* A scrub that empties an entry must fill the bypass registers like an edge's update, or the
  edge directly behind it decides on the dead entry in the RAM and counts the lost edge a
  second time. A scrub that keeps its entry must leave its bypass copies marked as no
  update, because its read data can be the undefined word of a write in flight.
* A scrub must be decided against the bypassed entry, not the read data, and its orphan is
  counted only when it empties an open entry that is no longer young, never for the edge
  term of the decision.
* Each registered match bit must be taken with its slot's update flag in the decision's
  cycle. A scrub that keeps its entry still leaves its wire and an empty word in S3, and an
  edge of that wire one cycle behind it would otherwise decide on the empty word and miss
  the open entry.

The pipeline model has one timestamp value, so it checks the age stamp and the scrub but not
the ToT window, which the bench covers. Larger sizes did not finish within the time set for
the models.
