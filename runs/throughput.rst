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

The ``single_ring``, ``line_burst`` and ``races`` runs reached 1.0 or passed.

Line queue drops and the refetch loop
-------------------------------------

The first untried fix was taken further in the ring partition's line queue and fetch
engine (commit 6f4b2d4). A line marked for dropping gives its slot to an arriving
line, stale copies behind a moving head leave with the front, the newest line gives
its slot back at the tail in the cycle it is marked, and a head move goes to the
request sequencer at once with the READ first. Each step was measured with the
default start and the mean over seeds 1 to 8:

.. list-table::
   :header-rows: 1

   * - Ring change, cumulative
     - ``desc_per_cycle``
     - mean over seeds
   * - four-entry queue as before
     - 0.9233
     - 0.914
   * - line marked for dropping unless the line before it is queued
     - 0.9556
     - 0.947
   * - READ first, each request waits only for its own bank's credit
     - 0.9658
     - 0.969
   * - a marked line in a full queue gives its slot to the arriving line
     - 0.9819
     - 0.983
   * - stale copies behind a moving head dropped with the front
     - 0.9873
     - 0.988
   * - the newest line gives its slot back at the tail when marked
     - 0.9966
     - 0.996
   * - a head move goes straight to the request sequencer
     - 1.0000
     - 0.9985

The ring partition grew from 27,712 to 28,585 cells at synthesis. ``make bench`` then
gave 1.0000, but the sign-off command's build, which starts every flop at a random
value, gave 0.9980:

.. code-block:: text

   fail run/test=workload: BENCH FAIL sustained 0.9980 descriptors per cycle (test workload, cycle 6900)

The four idle cycles were traced one by one. Two came from a fetch-credit stall at a
head move, because a bank spent its ring-read slots on two needless REREADs sent by a
race in the mark server (a head move in the cycle in which the server chose that
ring). Two came from late lines reaching the front of a short queue. Underneath both,
a fill buffer's cycle was 64 cycles (52 from read request to fill, 12 from fill to the
next request), which carries exactly one bank's share of one descriptor per cycle and
leaves no slack. Commit 985243c lets a refetch take the slot behind the commit that
frees its buffer (fill to next request 10 cycles, a 62-cycle buffer cycle) and cancels
the mark server's choice when its ring has nothing pending a cycle later.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off build
     - Before
     - After
   * - ``desc_per_cycle``, default start
     - 0.9980
     - 1.0000
   * - seeds 1 to 8
     - 0.9980 to 1.0000, 4 of 8 below 1.0
     - 1.0000 at all 8
   * - READ to line out at the bank, median and worst (cycles)
     - 11, 26
     - 11, 14
   * - ``snoop_latency_max``, ``data_latency_max``
     - 7, 10
     - 7, 10

The margin is thin: 16 fill buffers over a 62-cycle loop carry about 1.03
descriptors per cycle, and a late line can still cost an extraction cycle when the
queue runs short. ``FILL_BUFFERS`` = 5 was not needed and was not tried.
