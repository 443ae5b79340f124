Workload throughput
===================

The bench's ``workload`` run keeps eight rings on page-aligned bases busy, four new
descriptors per line, with the host returning data 48 cycles after each read, and
measures descriptors per cycle over a 2,048-cycle steady-state window. The target is
1.0, which allows no idle output cycle.

.. list-table::
   :header-rows: 1

   * - RTL state
     - ``desc_per_cycle``
     - ``single_ring``
   * - first complete RTL
     - 0.707
     - 1.0
   * - ring fetch engine reworked
     - 0.787
     - 0.18
   * - owed READ and queued-copy check
     - 0.927
     - 1.0
   * - registered ready inputs, split line return
     - 0.923
     - 1.0
   * - line queue of 8 entries, READ marks only when owed (reverted)
     - 0.985
     - 1.0

At 0.787 the run saw 770 lines leave the line queue in the window, of which only 403
were head lines. The line queue was full for 554 cycles, 224 lines were dropped, and
the output was idle for 436 cycles. Every line that is not yet the head cost one
extraction cycle and a queue entry, and the bank held every fetch kind until a fill
buffer was free, so fetch credits ran out. The bank now looks requests up without a
free fill buffer, the ring partition sends no READ for a head line whose copy is
queued, and a line that can only be dropped is marked as it enters the queue and
skipped without an extraction cycle.

At 0.923 a count over the same window gave 157 idle output cycles: 85 with a line
that was not the head at the front of the queue, 59 with the queue empty and 15
extraction stalls, and 139 lines were dropped on a full queue. Each ring's head line
comes back from its own READ, several rings' READs return together, and each head line
holds its queue entry for four cycles, so four entries overflowed. Every dropped
refetch of a line far ahead of its head also asked for another READ of the head,
which returned a duplicate copy after the head had moved.

.. list-table::
   :header-rows: 1

   * - Count in the window
     - 4 entries
     - 8 entries
     - 8 entries, READ marks only when owed
   * - idle output cycles
     - 157
     - 73
     - 31
   * - line that is not the head at the front
     - 85
     - 61
     - 31
   * - line queue empty
     - 59
     - 6
     - 0
   * - lines dropped on a full queue
     - 139
     - 6
     - 1

The last 31 idle cycles are refetched lines far ahead of their ring's head that reach
the front of the queue in the cycle in which they would be marked for dropping.

The eight-entry queue was reverted. It took the ring partition from 27,712 to 34,756
cells at synthesis, more than 1.5 times its estimate of 19,000, needed a 71 um core
for 50% utilization, and gave 8,761 scan flip-flops, which five chains cannot carry
within about 1,300 each. The RTL is back at four entries and 0.923 (0.893 in the
sign-off run's build). Two fixes that cost no storage remain untried: dropping a line
that is not the head in the same cycle as the next extraction, and forwarding a
refetch only for a head line or a line that a READ asked for (which may cost the
single-ring case its next line).

The miss stands in ``tb/pending``. The ``single_ring``, ``line_burst`` and ``races``
runs reach 1.0 or pass.
