Mutant 29 of the slot allocator
===============================

The slot allocator holds a two-bit credit for each of the 16 write crossbar queues (stream
and bank). It is 2 after reset. An allocation to the queue takes one credit, and the crossbar
returns one each time it writes an entry of the queue to its bank (dE/dx trigger block:
specification, section "Hit buffers"). The sign-off mutant check leaves one survivor in the
draw over all modules:

::

    note: survivor 29 (all): rtl/slot_allocator.sv:145: bit 1 of 'credit[q] - 2'd1' stuck
    at 0, in the logic of u_slot_allocator.credit

The mutated netlist of the sign-off run places the stuck bit in the decrement of queue 10
alone (stream 2, bank 2), and the equivalence checker later names ``credit[10][1]`` as the
register that differs. The sign-off check's own proof of this mutant is bounded and stopped at 8
frames, so the mutant was counted as a survivor and not as proved. The mutated copy differs
from ``rtl/slot_allocator.sv`` as follows:

::

       for (genvar q = 0; q < QUEUES; q++) begin : g_credit
         logic take;
    +    logic [1:0] decrement;

         assign take = taken[q / BANKS] && bank[q / BANKS] == 2'(q % BANKS);
    +    assign decrement = credit[q] - 2'd1;
    ...
    -        credit[q] <= take ? credit[q] - 2'd1 : credit[q] + 2'd1;
    +        credit[q] <= take ? {q == 10 ? 1'b0 : decrement[1], decrement[0]} : credit[q] + 2'd1;

Why it can be invisible
-----------------------

A credit is decremented only when the queue takes a hit and gets no return in the same
cycle. Such a hit needs a credit, so the count is then 1 or 2, and its decrement (0 or 1) has
bit 1 low anyway. The mutant differs only from a count of 3, where it gives 0 in place of 2.
A count of 3 needs a return into a queue that holds both credits, which the allocator's
assertion ``credit_bounded`` forbids. In the block, ``credit_return`` is driven by the write
crossbar alone and goes nowhere else, both units run on ``hit_clk`` and ``hit_rst_n``, and a
queue's credits, its registered allocation and its entries always add up to 2.

Method
------

Each version was synthesized alone with the block's register rules, and each netlist was
checked against the other version's RTL with the equivalence checker, in both directions.
Every check starts from two cycles of ``rst_n`` low, compares all outputs in every later
cycle, and matches registers freely.

* The allocator alone, with every input free (127 outputs, 1,048 registers).
* The allocator closed by the write crossbar in a wrapper (``credit_loop``), so that
  ``credit_return`` comes from the crossbar and the remaining inputs are free (324 outputs,
  1,952 registers). This loop is a closed part of ``dedx_trigger``, and its free inputs stand
  for anything the rest of the block can drive.
* As a control, bit 0 of the same decrement stuck at 0 in the loop.
* The whole block, with the mutated allocator, against the block's RTL.

``make mutant-proof`` repeats the first two checks (``tools/README.rst``, section "Mutant
proof"). It passes only when the allocator alone differs and the loop is equal, in both
directions.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Exit
     - Wall time (s)
   * - allocator, mutated netlist against the RTL
     - not equal, ``alloc_valid[2]`` in frame 10
     - 1
     - 23.7
   * - allocator, netlist against the mutated RTL
     - not equal, ``alloc_valid[2]`` in frame 10
     - 1
     - 29.8
   * - loop, mutated netlist against the RTL
     - equal
     - 0
     - 78.8
   * - loop, netlist against the mutated RTL
     - equal
     - 0
     - 68.7
   * - control, loop with bit 0 stuck
     - not equal, ``alloc_valid[2]``
     - 1
     - 8.2
   * - whole block, mutated netlist against the RTL
     - no answer within 1,800 s, three job settings
     - 2
     - 1,179 to 1,302
   * - whole block, netlist against the RTL, unmutated
     - equal
     - 0
     - 41

The whole ``make mutant-proof`` took 3 minutes 33 seconds with four threads, beside other
jobs on the machine. An earlier run of the same four checks took 40 seconds in all.

A simulation of both allocators side by side repeats the difference found alone. One return
into the full queue 10 lifts both counts to 3. The next hits of stream 2 to bank 2 then take
the count of the original to 2 and 1, and that of the mutant to 0, so the mutant drops the
second hit. The assertion ``credit_bounded`` fails in both at the return:

::

    30 cr10=1 hit2=0 credit10 original=2 mutant=2 | alloc_valid[2] 0 0 lost_event[2] 0 0
    40 cr10=0 hit2=1 credit10 original=3 mutant=3 | alloc_valid[2] 0 0 lost_event[2] 0 0
    50 cr10=0 hit2=1 credit10 original=2 mutant=0 | alloc_valid[2] 1 1 lost_event[2] 0 0
    60 cr10=0 hit2=1 credit10 original=1 mutant=0 | alloc_valid[2] 1 0 lost_event[2] 0 1

A model checker also proved every ``credit_bounded`` and ``enqueue_room`` assertion of the
original loop from reset, unbounded, in 29 s. The same checker, given the two loops side by
side, had not decided after 900 s.

Conclusion
----------

The mutant cannot change any output of ``dedx_trigger``. It changes the allocator's outputs
only after a credit return into a full queue, an input that breaks the allocator's own
assertion and that the write crossbar never drives. No case of the testbench can catch it,
because the testbench drives only the block's pins. The design is unchanged, and the
mutant stays a survivor in the sign-off count (29 of 30 caught, against a bar of 26).

The whole block was not decided by the equivalence checker with the mutant, while the same
job proves the unmutated block in 41 s. The search seems to miss, at the size of the block,
the relation across the allocator and the crossbar that the loop proof needed. The claim for the block rests
on the loop proof and on the crossbar being the only driver of ``credit_return``, which was
read from ``rtl/dedx_trigger.sv`` and not checked by a tool. The proof holds from a reset of
both units together, as ``hit_rst_n`` gives them.
