Protocol models
===============

Two Murphi models were checked with rumur before and while the bank RTL was written
(``make model``; 2 threads).

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - messages
     - ring of 2 lines x 2 slots, 1 fill buffer, 1-entry line queue, 1 ``rst_n``
     - 10,400,940
     - 154 s
     - no error
   * - bank pipeline
     - 1 set x 1 way, 2 fill buffers, 4-entry fetch queue
     - 3,386,761
     - 89 s
     - no error

Earlier runs of the message model stopped on stuck states, which showed two faults
in the plan as written. A READ skipped because a copy of the head line was already
queued was lost when that copy showed only old slots (P1). A READ that found the line
in a fill buffer left it unmarked, so the line was installed without ``head`` and
could be evicted, after which the producer's write caused no snoop (P2). The bank
model showed that a ring request can take the last fill buffer ahead of a pending
refetch (B1). The specification now owes the skipped READ, marks the buffer or the
pending way as head, and keeps the refetch pending until a read returns. The bench
run ``races`` drives all three sequences at the top-level ports.

With two fill buffers or a two-entry line queue the message model did not finish in
ten minutes, so it was cut to the sizes above. The documents name what each model
leaves out (Manta-DRE specification, section Protocol models).

A request waiting for a fill buffer
-----------------------------------

With the waiting register of the bank's fetch requests in the model, an invariant
that no request ever waits still held over all 1,438,529 states (33 s). With one ring
of two lines, two buffers and one way, each busy buffer holds one of the ring's lines,
so a request finds its line and never needs a buffer. Three rules of the model also
differed from the RTL, and were brought in line with it: a committed buffer that still
forwards its line no longer reserves its way, the forward flag is set only for a head
request, and a refetch may load behind a commit that frees its buffer. With those
alone the invariant held again (1,675,599 states).

A start state in which a line of another ring holds the second buffer, given back at
any later edge, makes requests wait. Three cover checks and an assertion on the
refetches that allocate after a wait of 63 cycles were added. ``make model`` then
gave:

.. list-table::
   :header-rows: 1

   * - Model or case
     - States
     - Time
     - Result
   * - messages
     - 10,400,940
     - 147 s
     - no error
   * - bank pipeline
     - 4,831,336
     - 138 s
     - no error; covers hit 815,866, 364,182 and 11,462 times
   * - ``model_bank_own_lines`` (no other ring)
     - 1,675,599
     - not recorded
     - fails: the three covers not hit
   * - ``model_bank_refetch_first`` (refetches never held back)
     - 29,426
     - not recorded
     - fails: a request that waited long lost two fill buffers to refetches

The assertion allows one refetch ahead of the waiting request, because the RTL lets
one through: a refetch already loaded behind a commit that frees its buffer, or one
whose turn was left from an earlier wait. The specification and the bank chapter
stated none and now state one. Waits with both buffers usable need a third ring line,
which ran past 186 million states in 15 minutes without finishing.
