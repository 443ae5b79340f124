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
