Manta-DRE specification
=======================

Manta-DRE is the coherent descriptor ring engine of one host port of the SmartNIC. It
is built in ASAP7 for 900 MHz (1.111 ns) at the SS corner, as three levels: four
copies of the bank partition ``dre_bank``, one ring partition ``dre_ring``, and the
top ``manta_dre``, which holds the link ports, the crossbars and the registers. What
is seen at the top-level ports and registers is stated in the interface document
(Manta-DRE interface). This document states how the engine does it.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Units
     - Macros
   * - ``dre_bank``
     - ``u_bank0`` to ``u_bank3``
     - tag pipeline, valid and head flags, data array with SEC-DED, fill buffers, snoop lookup and response, refetch pending vector and refetch issue, fetch queue, line return
     - 4 ``fakeram_32x46`` (tag, one per way), 4 ``fakeram7_64x256`` (data, one per way), 1 ``fakeram7_128x64`` (check bits)
   * - ``dre_ring``
     - ``u_ring``
     - context table, line queue, extraction, staging queue, descriptor output, fetch engine, register access
     - 2 ``fakeregfile_64x64`` (contexts), 2 ``fakeregfile_128x64`` (staging)
   * - ``manta_dre``
     - top
     - link port registers, snoop distribution and response merge, read-request merge, read-data crossbar, line-return crossbar, fetch routing, descriptor port, APB slave and registers, clock-domain crossing, reset synchronizers and read-tag generation
     - none

Every SRAM is behind a wrapper (``dre_sram_*``), every clock gate behind
``dre_clock_gate`` and every synchronizer behind ``dre_sync``. The bank parameters
``FILL_BUFFERS`` (4 to 6, default 6) and ``FILL_STORES`` (default 3) set the fill
buffers and the 512-bit line stores per bank.

Addresses and cache organization
--------------------------------

A line address ``line`` is PA[47:6]. The bank is ``line[1:0]`` (PA[7:6]). Within a
bank the set is ``PA[12:8] ^ PA[17:13]`` and the tag is PA[47:13] (35 bits). The line
address is recovered from tag and set as ``{tag, set ^ tag[4:0], bank}``.

Each bank caches 128 lines, 32 sets of 4 ways. Tag macro ``w`` holds way ``w``,
addressed by set, as a 46-bit entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [34:0]
     - tag, PA[47:13]
   * - [36:35]
     - state, 2'b01 (Shared) on every install
   * - [42:37]
     - ring number
   * - [45:43]
     - even parity of the tag, one bit each over tag[11:0], tag[23:12] and tag[34:24]

A lookup whose entry fails its parity is a miss, and the entry's line is treated as
not held.

The macros are written only at install. Each line also has three flip-flops, indexed
by set and way:

- ``valid``: the line is held. Set at install, cleared by a snoop hit, by eviction
  and by ``rst_n``. The macro state counts only where ``valid`` is 1.
- ``head``: the line is a ring's head line. Set when a READ request finds or installs
  it, cleared by a RELEASE request for it and when the way is given to another line.
- ``pending``: the line was invalidated by a snoop and its refetch has not yet taken a
  fill buffer. Its tag entry is kept until the refetch is issued, and the way is
  reserved for it.

Data macro ``w`` holds way ``w``, each line as two 256-bit words at rows
``{set, half}``. The check-bit macro holds a line's 64 check bits at row
``{way, set}``: eight (72,64) SEC-DED codes (Hsiao), code ``k`` covering data bits
``[64k+63:64k]`` with check bits ``[8k+7:8k]``. Check bits are written at every install
and every read of the data array is checked and corrected. A single-bit error is
corrected and counted. A double-bit error is counted, the line is invalidated and
its refetch is queued as after a snoop, and the corrupt data is not forwarded.

Victim selection for an install into a set takes, in order: an invalid way that is
not pending and not reserved by a fill buffer; then a valid way that is not a head
line, not pending and not reserved, chosen round-robin per bank. A refetch installs
into the way it reserved. A READ or window fill that finds no victim forwards its
line with ``held`` = 0 and installs nothing.

Flow of a line
--------------

1. The top registers a snoop, decodes the bank from ``line[1:0]`` and passes it on.
2. The bank looks the line up in its tags and fill buffers. A tag hit clears
   ``valid``, sets ``pending`` and answers ``hit``. A fill-buffer hit marks the
   buffer snooped and answers ``pending``. The response returns through the top's
   merge.
3. The refetch issue takes the pending lines in round-robin order of set and way
   (``{set, way}`` ascending), starting at the line after the last one issued, so a
   pending line waits for at most 255 other refetches of its bank. It reads the tag
   entry to rebuild the address, allocates a fill buffer and sends a read request. A
   snoop never waits for a fill buffer.
4. Read data returns to the fill buffer named by its tag and is kept in a line store
   of the bank. A fill that finds every line store taken is dropped, and its buffer
   sends the same read again. The bank installs the line
   Shared (tag, data, check bits, ``valid``) and forwards it to the ring partition.
   The data of a snooped buffer can be older than the write, so it is neither
   installed nor forwarded. The buffer sets ``pending`` for its line instead, so the
   line is read again, and its head request passes to the refetch. A snooped buffer
   without a reserved way reads its line again itself while it has a head request.
5. The ring partition queues the line, checks it against the ring's head, extracts
   the new slots in order and sends them to the descriptor port through the staging
   queue.

Pipelines
---------

Edges are counted from the edge ``E`` that transfers the input at the top-level port,
which is also the edge at which the port register takes it.

.. list-table:: Snoop request to response, at most 8
   :header-rows: 1

   * - Edge
     - Level
     - Stage
   * - E
     - top
     - snoop port register
   * - E+1
     - top
     - bank decode, distribution register
   * - E+2
     - bank
     - input register, tag and fill-buffer address to the macros
   * - E+3
     - bank
     - tag macro read
   * - E+4
     - bank
     - four-way compare, fill-buffer compare and hit select registered, ``valid`` cleared, ``pending`` set
   * - E+5
     - bank
     - response output register
   * - E+6
     - top
     - response merge register
   * - E+7
     - top
     - response port register, ``lnk_snp_rsp_valid`` = 1

.. list-table:: Read data to first descriptor, at most 11, with the line and staging queues empty
   :header-rows: 1

   * - Edge
     - Level
     - Stage
   * - E
     - top
     - read-data port register
   * - E+1
     - top
     - generation check, read-data crossbar register
   * - E+2
     - bank
     - fill input register
   * - E+3
     - bank
     - line output register; the install starts at the next edge
   * - E+4
     - top
     - west or east half of the line-return crossbar
   * - E+5
     - top
     - line-return register beside the ring partition
   * - E+6
     - ring
     - line input register, context read issued
   * - E+7 to E+9
     - ring
     - line queue, extraction, descriptor output register (at most three edges after the input register)
   * - E+10
     - top
     - descriptor port register, ``dsc_valid`` = 1

The snoop path and the data path each have one spare edge. The bank forwards a filled
line to its line output register one edge after its fill input register whenever that
register is free.

Fetch requests
--------------

The ring partition sends fetch requests (``ftq_``) to the bank of their line:

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Bank action
   * - READ
     - 0
     - The ring needs the line as its head. If held: set ``head``, read the data array and forward the line with ``held`` = 1. If a fill buffer has it: set the buffer's head request and take the request's ring number, and forward the line again if the buffer has already forwarded it and was not snooped. If a refetch is pending for it: set ``head`` on that way at once. If held or pending under another ring number: read the line again into its way (reason 1) and install it as head. Otherwise allocate a fill buffer (reason 1) and install as head.
   * - FETCH
     - 1
     - Window fetch. If held, in a fill buffer or pending: nothing. Otherwise allocate a fill buffer (reason 2) and install.
   * - RELEASE
     - 2
     - Clear ``head`` of the line if held or pending, or the head request of its fill buffer.
   * - REREAD
     - 3
     - As READ, with reason 3 on a read request.

A fill that finds the bank's line output register free goes straight to the ring
partition whatever its reason, so window lines usually arrive ahead of their head
move, which one ring at full rate needs. A fill that no READ or REREAD asked for and
that is not a head line leaves the register to a ring read that waits for it. A fill that finds the register busy is
forwarded later from its buffer only when a READ or REREAD asked for it or when it is
a head line. Otherwise it stays in the cache until the READ that the ring partition
sends at its head move. The bank serves fetch requests from a fetch queue of 6
entries, in the order sent for each line, and applies at most one every three edges. A request is looked up
whether or not a fill buffer is free, and only one that needs a fill buffer waits for
one. It leaves the queue and waits beside it, and the requests behind it are served
meanwhile. Only one request waits there at a time, so a later request that also needs
a fill buffer, or one of the waiting request's line, stays at the head of the queue
until the waiting request is applied. Refetches keep taking free fill buffers during
the first 63 cycles of a wait. After that at most one more refetch takes a fill buffer
ahead of the waiting request (one already loaded behind a commit that frees its
buffer, or one whose turn came before the wait), and from then on waiting requests and
refetches take fill buffers in turn. The ring partition holds one credit per queue entry of each
bank.

A line is forwarded with the ring number of the request that its copy answers. A ring
read carries the ring of its READ or REREAD, and a fill buffer's copy the ring of the
last READ or REREAD that found the buffer, or else of the request that allocated it.
A refetch takes the ring number from the tag entry, which the commit writes from the
buffer. A READ or REREAD that finds its line held or pending under another ring
number therefore reads the line again into its way, so that the entry takes the new
ring number.

A snooped line whose refetch finds no free fill buffer stays pending and is tried
again. A request that takes the last free buffer ahead of a pending refetch in the
same bank leaves the refetch waiting until a read returns.

Partition ports
---------------

Every partition port is a flip-flop inside the partition, so each connection between
levels is one flop-to-flop hop through a flip-flop of the top. The line-return
crossbar is the exception: it has a register in each half of the strip and one beside
the ring partition, so that the four 512-bit line buses do not all cross to the middle. Line addresses are the
full 42 bits on every partition port.

``dre_bank``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset from the top, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - scan enable and six chains
   * - ``snp_valid``, ``snp_line``, ``snp_id``
     - in
     - 1, 42, 8
     - snoop, one per cycle at most, always accepted
   * - ``rsp_valid``, ``rsp_id``, ``rsp_hit``, ``rsp_pending``
     - out
     - 1, 8, 1, 1
     - snoop response, exactly 3 edges after the bank's input flip-flop took the snoop
   * - ``rdq_valid``, ``rdq_line``, ``rdq_buffer``, ``rdq_reason``
     - out
     - 1, 42, 3, 2
     - read request, one per cycle at most, sent only with a credit
   * - ``rdq_credit``
     - in
     - 1
     - one read-request credit returned; 4 credits after reset
   * - ``fil_valid``, ``fil_buffer``, ``fil_data``
     - in
     - 1, 3, 512
     - read data for a fill buffer, always accepted; ``fil_buffer`` and ``fil_data`` are shared by the four banks
   * - ``lin_valid``, ``lin_ring``, ``lin_line``, ``lin_held``, ``lin_data``
     - out
     - 1, 6, 42, 1, 512
     - line to the ring partition, held until acknowledged
   * - ``lin_ack``
     - in
     - 1
     - the top took the line
   * - ``ftq_valid``, ``ftq_kind``, ``ftq_ring``, ``ftq_line``
     - in
     - 1, 2, 6, 42
     - fetch request, always accepted (credit-based)
   * - ``ftq_credit``
     - out
     - 1
     - one fetch-queue entry freed
   * - ``cfg_inject_valid``, ``cfg_inject_mode``
     - in
     - 1, 2
     - arm an ECC error injection on the next install
   * - ``cfg_ecc_corrected``, ``cfg_ecc_uncorrectable``
     - out
     - 1, 1
     - one pulse per error found

``dre_ring``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset from the top, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - scan enable and five chains
   * - ``lin_valid``, ``lin_ring``, ``lin_line``, ``lin_held``, ``lin_data``
     - in
     - 1, 6, 42, 1, 512
     - line from a bank, always accepted
   * - ``ftq_valid``, ``ftq_kind``, ``ftq_ring``, ``ftq_line``
     - out
     - 1, 2, 6, 42
     - fetch request, sent only with a credit of the line's bank
   * - ``ftq_credit``
     - in
     - 4
     - one credit returned per bank; 4 per bank after reset
   * - ``dsc_valid``, ``dsc_data``, ``dsc_ring``
     - out
     - 1, 128, 6
     - descriptor, sent only with a credit
   * - ``dsc_credit``
     - in
     - 1
     - one credit returned; 16 after reset
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 10, 32
     - ring register access (address 0x400 to 0x7FF, bits [9:0]), one at a time
   * - ``cfg_done``, ``cfg_error``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - completion of that access
   * - ``cfg_window``, ``cfg_interval``
     - in
     - 2, 8
     - ``CTRL`` fields, static between writes

Line return
-----------

A bank drives ``lin_*`` from flip-flops and holds them while ``lin_valid`` is 1 until
its input flip-flop has taken ``lin_ack``; from the next edge on it may present
another line. The top takes at most one line per cycle, round-robin among the banks
that offer one. When it takes bank ``b``'s line at edge ``t`` it sets ``lin_ack[b]``
at ``t`` for one cycle and ignores bank ``b`` at edges ``t+1`` and ``t+2``. The ring
partition never pushes back: a line that finds the line queue full is dropped, and
the ring partition reads the head of that ring again if the dropped line was the head.

Read requests and tags
----------------------

The top keeps a queue of 4 read requests per bank, returns a credit to the bank for
each request it sends on, and sends the queues round-robin on ``lnk_rd_req``. It adds
the tag ``{generation, bank, buffer}``. A request leaves its queue only after every
response that its bank sent before it has left on ``lnk_snp_rsp``, so that a refetch
never overtakes the response to its snoop, and only while no read with its tag is
outstanding at the link, from before a reset included. On read data it drops a
transfer whose generation is not the current one or whose request was sent before the
last ``rst_n``, and otherwise passes it on the read-data crossbar to bank
``tag[4:3]``, buffer ``tag[2:0]``.

Ring partition
--------------

A ring context is 128 bits in the two context macros, addressed by ring number. The
enable of each ring is a flip-flop (64 per partition), cleared by ``rst_n``. A
``RING_CTRL`` write that sets enable writes the head as line 0, slot 0, expected phase
1, and issues a READ of line 0 and FETCH of the window lines.

Lines from the banks enter a line queue of 4 entries. The context read of a line's
ring starts when the line enters the queue, so that extraction has it when the line
reaches the head of the queue. The context update of a ring is bypassed to the next
extraction of the same ring. A line is extracted when it is the ring's head line and
the ring is enabled; its new slots from the head slot on leave one per cycle into the
staging queue (128 entries in the two staging macros), or straight to the output
register when the staging queue is empty. A line that is not the head line, or whose
ring is disabled, is dropped. A queued line that cannot become the head before it
reaches the front (the line before it is not queued) is marked in its first cycle in
the queue, and leaves with the line ahead of it or gives its entry to a line that
finds the queue full, so that it costs no extraction cycle.

When the head moves to the next line, the ring partition sends READ for the new head
line unless a copy of it is already in the line queue (the READ is then owed, and is
sent when that copy leaves the queue with the head still on its line), RELEASE for the
old head line, and FETCH for the last line of the new window. The READ goes first, and
each request leaves as soon as the bank of its line has a credit. Because the head
line is asked for at every head move, and the bank answers a READ from its cache, its
fill buffer or its refetch, a window line that arrives before its ring's head reaches
it can be dropped without losing its descriptors. A line that arrives with
``held`` = 0 and is the head line marks the ring for a REREAD every ``INTERVAL`` x 16
cycles until a copy arrives with ``held`` = 1. A head line dropped because the line
queue was full, or a line dropped as not the head while a READ is owed and no copy of
the head is queued, marks its ring for a READ of its head as soon as the bank has a
credit.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
     - all three levels
   * - ``apb_pclk``
     - 10 ns
     - APB slave and its side of the register handshake, top only

The top synchronizes ``rst_n`` with two flip-flops (``dre_sync``) and sends it to each
partition from a flip-flop. Every other flip-flop has a synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous one. ``test_mode`` = 1 takes the
synchronizers out of both reset paths, so that the resets are controlled from the
pins in test.

Register accesses cross from ``apb_pclk`` to ``clk`` with a toggle request
synchronized by ``dre_sync`` and qualified held data, and return with a toggle
acknowledge the same way. Each domain's reset is synchronized into the other. The
generation counter is clocked by ``clk`` and cleared only while both resets are
active together, so ``apb_presetn`` alone never changes it.

Scan is full, mux-D, inserted after synthesis, one clock domain per chain, at most
about 1,300 flip-flops a chain. The partitions declare their chain ports in the RTL
and tie ``scan_out`` low there. Clock gates pass the clock while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - Top-level bits
     - Chains
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - top, ``clk`` domain
   * - ``scan_in[5]``, ``scan_out[5]``
     - top, ``apb_pclk`` domain
   * - ``[11:6]``
     - ``u_bank0`` chains 0 to 5
   * - ``[17:12]``
     - ``u_bank1``
   * - ``[22:18]``
     - ``u_ring`` chains 0 to 4
   * - ``[28:23]``
     - ``u_bank2``
   * - ``[34:29]``
     - ``u_bank3``

.. include:: bank.rst

.. include:: ring.rst

.. include:: top.rst

.. include:: protocol_models.rst

.. include:: physical_partitions.rst

.. include:: physical_top.rst
