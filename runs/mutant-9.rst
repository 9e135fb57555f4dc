Survivor 9 of the release 1.5 mutant draw
=========================================

The mutant check of runs signoff-15 and signoff-16 passed with one survivor in the draw over
all modules::

    note: survivor 9 (all): rtl/dedx_pkg.sv:33: bit 0 of 'tag[1:0] ^ tag[3:2]' stuck at 1 in
    'tag[1:0] ^ tag[3:2] ^ tag[5:4]', in the logic of u_slot_allocator.case_bank

The stuck bit changes the bank of the first position of a slot in the allocator's outcome for
an empty slot, the case of a hit whose tag is cleared in the same cycle. The locked bench's
input contract never sends such a hit, so its runs cannot see the wrong bank. The track
queue reads the slot with the correct rotation, so a hit written so would be read at another
position.

The allocator's own test (``make allocator-bypass``) sends that hit in its clear-bypass
cases and checks every allocation's bank against the specification's rotation. Two mutated
copies were run against it, outside the sign-off's draw: the hash with bit 0 stuck at 1
everywhere, and, closer to the survivor, only in the empty-slot outcome (``c == 1``). Both
failed on the first such hit::

    FAIL clear bypass, clear on port 0 in the allocation cycle of a stream 1 hit: cycle 435
      stream 1 tag 29: alloc_bank expected 3 got 2

The survivor therefore has a test that kills it, in CI, but the sign-off's mutant check runs
the locked bench alone and still counts it as a survivor. The design was not changed.
