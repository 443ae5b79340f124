Sustained rate with producers ahead
===================================

With producers one or two lines ahead of the engine, the RTL of ``0254bb9`` missed one
descriptor per cycle by up to 24%, and the rate of rings running a lap ahead had fallen
below the figures recorded before the defect mends. This record covers the changes to
the bank and ring partitions that followed, made in simulation only. No level has been
built at the new RTL.

Workloads
---------

Every producer writes whole lines of four new descriptors, every write to a line that
the engine has read is snooped, the host returns each read 48 cycles after it,
``lnk_snp_rsp_ready`` and ``lnk_rd_req_ready`` are held at 1 and each credit returns 2
cycles after its descriptor. The rate is counted over 20,000 cycles after 4,000.

.. list-table::
   :header-rows: 1

   * - Run
     - Rings
     - ``CTRL``
     - Producer lead
   * - ``rate_small``
     - 16 of 8 lines
     - 0x0000_0402
     - one line
   * - ``rate_large``
     - 16 of 32 to 64 lines
     - 0x0000_0402
     - two lines
   * - ``rate_many``
     - 24 of 16 to 32 lines
     - 0x0000_0401
     - one line

``rings_ahead`` (three rings of 32 lines on consecutive pages, a line every 9 cycles,
up to a lap ahead, counted over 2,048 cycles after 400) is described in the record
Throughput of rings that run ahead. ``rings_ahead3`` and ``rings_ahead4`` are the same
scenario on a random page-aligned base with random ring numbers, with three rings at a
line every 9 cycles and four at a line every 12, counted over 2,048 cycles and then
over the next 8,192.

Causes
------

Counters added to a trial copy of the bench (not kept) gave, at ``0254bb9``:

- In ``rate_small`` every bank had all four fill buffers busy in 77% of cycles and a
  refetch waiting for one in 60%. A read holds its buffer about 61 cycles, 54 of them
  waiting for data, so four buffers carry at most 1.05 descriptors per cycle.
- With six buffers a bank the buffers stopped being the limit (busy 3.7 of 6), but the
  rate fell to 0.9625, 0.9435 and 0.9490. Of the idle output cycles, 606 of 751, 1,000
  of 1,131 and 763 of 1,019 were extraction stalls on a full event queue: the ring
  partition's two-entry queue of head moves filled while its requests waited for bank
  credits (no credit in 20 to 28% of cycles), and the banks' four-entry fetch queues
  stood behind a READ that waited for the ring read in progress (12 to 15% of cycles).
- With those queues deeper, the rest of the idle cycles were an empty line queue.
  About a quarter of the lines reaching the ring partition find its four-entry queue
  full and are dropped, and a dropped head line comes back only through a READ, which
  a bank serves one every seven to nine edges behind other ring reads.
- ``rings_ahead`` lost time where an unrequested fill copy took a bank's line output
  register ahead of a waiting ring read, and where a READ waited its turn at the tag
  port behind refetches, while its ring was stalled on that line.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - Fill buffers a bank
     - 4, each with a 512-bit data register
     - 6, sharing three 512-bit line stores. A fill that finds every store taken is
       dropped and its read is sent again with the same tag.
   * - Bank fetch queue and ring credits a bank
     - 4
     - 6
   * - Ring event queue
     - 2 entries
     - 4 entries
   * - Line output register
     - a fill goes straight out whenever the register is free
     - a fill that no READ asked for leaves the register to a waiting ring read
   * - Tag port
     - refetch and ring request in turn
     - a READ at the head of the fetch queue passes a ready refetch once between two
       refetches
   * - READ behind a ring read
     - waits until the ring read has retired
     - is loaded in the last two edges of the ring read

The line stores keep the bank's area. The fetch queue of 8 that was tried placed the
bank at 53.1%, over the 52% target within one point, and 6 places it at 52.6%.

Results
-------

.. list-table:: Descriptors per cycle, default seed
   :header-rows: 1

   * - Run
     - Required
     - ``0254bb9``
     - This RTL
   * - ``rate_small``
     - 1.0
     - 0.9731
     - 0.9990
   * - ``rate_large``
     - 1.0
     - 0.7638
     - 0.9961
   * - ``rate_many``
     - 1.0
     - 0.7878
     - 0.9952
   * - ``rings_ahead``
     - at least 0.5635
     - 0.5620
     - 0.5703
   * - ``rings_ahead3``, first window and next
     - at least 0.5635
     - 0.5664 and 0.5714
     - 0.5693 and 0.5715
   * - ``rings_ahead4``, first window and next
     - at least 0.6958
     - 0.6987 and 0.6956
     - 0.7085 and 0.7062
   * - ``workload``
     - 1.0
     - 1.0000
     - 1.0000

At seeds 1 to 3 the rate runs read 0.9990 (``rate_small`` at every seed), 0.9962 to
0.9973 (``rate_large``) and 0.9906 to 0.9952 (``rate_many``). At seeds 1 to 12
``rings_ahead3`` read 0.5688 to 0.5703 over the first window and 0.5713 to 0.5715 over
the next, and ``rings_ahead4`` 0.7148 to 0.7334 and 0.7057 to 0.7357. ``workload``
reads 1.0000 at seeds 1 to 8, and the eighteen runs of ``make bench`` pass.

Trials
------

Two further changes were simulated and are not kept:

- A fetch queue of 8 with 8 ring credits and an event queue of 8 read 0.9999, 0.9998
  and 0.9995, but placed the bank at 53.1% and grew the ring by 470 um2 synthesized
  (the ring places at 49.9% of a 50% target within one point), and with the next item
  dropped ``rings_ahead`` to 0.5352.
- A bank that takes a RELEASE, FETCH or READ into the slot one edge earlier when the
  one before it is certain to leave the queue (two edges a request instead of three)
  lifted the rates by about 0.001 to 0.002, but together with the READ during the last
  two edges of a ring read it dropped ``rings_ahead`` to 0.5352 and ``rings_ahead4`` to
  0.6959.

Open
----

The three rate runs still miss 1.0, so they stay in ``make bench-misses`` and in the
pending list. The remaining idle cycles come from lines dropped at a full line queue.
Holding a line in its bank until the ring partition has room, which changes the ports
of the ring partition and of the top, or a larger line queue, which the ring's outline
does not hold, are the changes left. The rings-ahead runs meet their recorded figures
but are misses against one descriptor per cycle. The bank pipeline model does not
cover the line stores, the READ that passes a refetch or the fill that yields to a ring
read (Protocol models, section Left out). None of this was run on netlists or timed.
