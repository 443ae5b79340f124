Throughput of rings that run ahead
==================================

The engine delivers one descriptor per cycle as long as each line reaches the ring
partition as a refetch after its write, while its ring's head is on it or on the line
before. When the host has written a ring further ahead than that, the engine falls to
about 0.19 descriptors per cycle per ring. The requirement of one descriptor per cycle
names a host that returns data 48 cycles after each read and four new descriptors per
line. It sets no bound on the number of rings, their bases or how far a producer runs
ahead, and the interface lets a producer write up to a lap ahead (Manta-DRE interface,
section Rings). Such workloads are therefore covered. The present RTL misses the rate
with one to four busy rings and with eight rings of 32 lines, while the bench's
``workload`` run, with eight rings of 16 lines, still reaches 1.0.

Scenario
--------

The ``rings_ahead`` run configures three rings of 32 lines on consecutive 4 KB pages,
ring ``r`` at PA 0x5A3C_0000_0000 + 4096 ``r``, with ``WINDOW`` = 2 from the reset
value of ``CTRL``. A priming lap writes every line once, each producer at most three
lines ahead, and the run waits until every descriptor is delivered. Each producer then
writes a full line of four new descriptors into its next line every 9 cycles, three
cycles after the ring before it, which offers 4/3 descriptors per cycle in total. A
producer waits only where it would overwrite a descriptor not yet delivered, so it can
get one lap ahead. Every host write to a line that the engine has read causes a snoop.
The host returns each read 48 cycles after its request, holds ``lnk_snp_rsp_ready`` and
``lnk_rd_req_ready`` at 1 and returns each credit in the next cycle. After 400 cycles
the rate is counted over 2,048 cycles. The run fails below 1.0.

Measured rates
--------------

The three-ring, page-aligned figure at 4/3 is the ``rings_ahead`` run. The others come
from a copy of the bench that takes the ring count, a base offset and the producer
period as arguments, with the same priming lap, host and window. It is not kept. "One line apart" adds ``r`` lines to the base of ring ``r``, so that
line 0 of ring ``r`` is in bank ``r``.

.. list-table:: ``desc_per_cycle``, rings of 32 lines, ``WINDOW`` = 2
   :header-rows: 1

   * - Rings
     - Offered 4/3, page-aligned
     - Offered 4/3, one line apart
     - Offered 1.0, page-aligned
     - Offered 1.0, one line apart
   * - 1
     - 0.1899
     - 0.1899
     - 1.0000
     - 1.0000
   * - 2
     - 0.3677
     - 0.3809
     - 1.0000
     - 0.6675
   * - 3
     - 0.5635
     - 0.5674
     - 0.5547
     - 0.7095
   * - 4
     - 0.6958
     - 0.7266
     - 0.6997
     - 1.0000
   * - 8
     - 0.5957
     - not run
     - 0.9956
     - not run

With exactly one descriptor per cycle offered, the outcome depends on whether a ring
ever falls behind. Where none does, every refetched line arrives as its ring's head
line and is taken at once, which is the path that ``single_ring`` measures. A ring
that falls a few lines behind has its next lines already held when the head reaches
them, runs at the slow rate below, and never catches up. With more offered than one
per cycle every ring falls behind, and the figures stay near 0.19 per ring up to three
rings and fall below it at four.

Cause
-----

Once a producer is ahead, the head line is held Shared before the head reaches it,
because its write was snooped and its refetch installed it. The window FETCH of a held
line does nothing (Manta-DRE specification, section Fetch requests), and the refetched
copy reaches the line queue without the line before it, so it is doomed and dropped
(section Line queue). The line is then asked for only by the READ sent at the head
move, which the bank answers with a ring read of its data array. Each ring has one
line in flight, and each line costs the whole round trip. A trace of one ring fed a
line every 3 cycles, from the copy of the bench, with ``ftq_*`` at the ring partition,
the bank's ``lin_*`` and ``dsc_*`` (line addresses cut to 12 bits):

.. code-block:: text

   D 1625 ring 0 index 231
   F 1625 ftq kind 0 ring 0 line 0000000001a
   L 1629 bank2 line 00000000016 held 1
   L 1638 bank2 line 0000000001a held 1
   D 1643 ring 0 index 232
   D 1646 ring 0 index 235
   F 1646 ftq kind 0 ring 0 line 0000000001b

The READ of line 0x1a leaves with the last descriptor of line 0x19, the bank offers
the line 13 cycles later, and its first descriptor leaves 5 cycles after that. Line
0x16 at cycle 1629 is the refetch of a line written for the next lap, which is dropped.
A line every 21 cycles gives 4/21, 0.19 descriptors per cycle for each ring. Three
rings interleave without waiting for one another, each ring's lines 21 cycles apart.

The bank's resources are not the limit with three rings. In the three-ring run at
4/3 the fill buffers of a bank were busy 2.5 of 4 on average and all four in 333 of
the 2,048 cycles (bank 0), against 3.88 with one ring at exactly 1.0. Every link read
in the window was a refetch (331), because head lines come from the cache. Bases one
line apart miss by the same amount, so rings in step on one bank are not the cause.
The READ leaves in the cycle of the last descriptor of the line before, so fetch
credits do not hold it, and ``WINDOW`` of 0, 2 and 3 gave 0.5625, 0.5635 and 0.5488.

With more rings a second limit appears, since every line written a lap ahead is
refetched from the host as well as read from the cache later. At four rings all four fill buffers of a
bank were busy in 978 of the 2,048 cycles, and at eight rings of 32 lines they were
busy 3.93 of 4 on average, with about 18 refetches waiting per bank. These cases were
not traced further.

Attempts
--------

Four changes were simulated on the present bench, built with Verilator and its C++
compiled at -O0. None reaches the rate, every one that was run on ``workload`` lowers
it, and none is kept. The RTL is unchanged.

.. list-table:: ``desc_per_cycle`` and outcomes, ``WINDOW`` = 2
   :header-rows: 1

   * - Change
     - ``rings_ahead``
     - ``workload``
     - ``ecc``
     - other ten runs
   * - present RTL
     - 0.5635
     - 1.0000
     - pass
     - pass
   * - A: a FETCH that finds its line held reads the data array and forwards the line without ``head``, while no ring read is registered
     - 0.5444
     - 0.9907
     - pass
     - pass
   * - B: A, and a head move that sends its READ fetches every window line again behind it, in ring order
     - 0.6997
     - 0.8330
     - fail
     - pass
   * - B2: B, with a held FETCH waiting for the registered ring read
     - 0.6782
     - not run
     - not run
     - not run
   * - C: B, with the held FETCH limited to lines that a refetch installed and no READ has read since
     - 0.6997
     - 0.8428
     - pass
     - pass

With change C, one to four page-aligned rings offered 4/3 gave 0.4985, 0.6738,
0.6997 and 0.7202, against 0.1899, 0.3677, 0.5635 and 0.6982 for the present RTL on
the same copy of the bench.

Change A alone is slower because the window line fetched at the head move to line
``j`` is ``j`` + 2. Its copy reaches the line queue about a cycle after the READ copy of
line ``j``, while ``j`` + 1 is not queued, so it is doomed as before and only adds a ring
read. Change B fetches ``j`` + 1 and ``j`` + 2 again after such a READ, so that a ring can
rebuild a run of queued lines, each behind the line before it.

The run of queued lines keeps breaking. The line queue keeps a line that is not the
head only while the line before it is queued, and it cannot put a later arrival ahead
of an entry. The lines of one ring are in four banks, and in a trace of 2,000 cycles
with change B2 the time from a FETCH at the ring partition to its copy there was
mostly between 12 and 32 cycles, and longer for some. The FETCHes of one ring leave one
head move apart, about 12 cycles, and those fetched again after a READ leave one cycle
apart, so copies often arrive out of order and are dropped. In that trace 167 of 343
head moves still sent a READ. Each bank has one ring read registered at a time, for
about seven cycles, so every added read from the cache lengthens the wait of the
others, spreads the arrival times further and causes more READs. The fall of
``workload`` was not separated between these added ring reads and the fill buffers
taken by window FETCHes of lines that are not held.

Change B failed ``ecc`` at its last check, which expects ``ECC_STATUS`` at 0 after the
producer phase. The count was not traced. Change C differs from B only in that it reads
no line that a READ or a window fill installed, and it passes, which points to a window
FETCH that read the line still holding the injected single-bit error before a producer
write replaced it (every read of the data array counts a corrected error, Manta-DRE
specification, section Ring read path). Any change that reads held window lines ahead
of the head can alter what that check sees.

Open
----

The miss is kept as ``make bench-misses``, which runs ``rings_ahead`` and passes only
while the run fails on its rate:

.. code-block:: text

   rings_ahead    miss   FIGURE rings_ahead_desc_per_cycle 0.5635

The run is not among the sign-off's bench runs, which already number twelve, the most
that the command takes, and whose ``desc_per_cycle`` figure comes from ``workload``.
A fix needs window copies that reach the line queue in ring order, or a line queue that
holds a copy arriving ahead of the line before it, and ring reads of held lines that do
not queue behind one another in a bank. The run was not simulated on netlists, from
random flip-flop contents or at other seeds.
