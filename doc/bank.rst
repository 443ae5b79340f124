Bank pipeline
-------------

The bank is built around its tag port. The four tag macros are read and written
together, one operation per cycle, and every change to the line flags, the fill buffers
and the fetch queue is made by the operation that used the port one edge earlier. Since
no two operations use the port at one edge, no two of them change the bank's state at
one edge, and each one sees everything that the operations before it did. The data and
check macros form a second port, shared by installs and by ring reads of held lines,
and the line output register is a third resource, shared by fills and ring reads.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``dre_bank``
     - port input registers, the bank number, unit instances
   * - ``dre_bank_tag_pipe``
     - tag macros, slot register, lookup stage, four-way compare, actions, snoop response
   * - ``dre_bank_line_state``
     - ``valid``, ``head`` and ``pending`` flags, 128 each
   * - ``dre_bank_victim``
     - victim choice and its round-robin pointer
   * - ``dre_bank_fill_buffers``
     - fill buffer fields and flags, and the 512-bit line stores
   * - ``dre_bank_data_array``
     - data and check macros, install and ring-read sequencing, SEC-DED, error injection
   * - ``dre_bank_line_out``
     - line output register and its sources
   * - ``dre_bank_fetch_queue``
     - fetch queue of 6 entries and ``ftq_credit``
   * - ``dre_bank_refetch_select``
     - refetch candidate from the pending flags
   * - ``dre_bank_read_request``
     - read request register and read credits

Every input port goes straight into a register, ``rst_n`` included, so the bank
enters and leaves reset one edge after its ``rst_n`` input. The bank does not know its
own number from a port. It keeps the bits [1:0] of the last fetch request, which every
line it installs was first asked for by, and uses them to rebuild a line address from a
tag entry.

Tag port
~~~~~~~~

A snoop in the snoop input register always takes the tag port. Otherwise the operation
in the slot register takes it, and a slot operation that meets a snoop waits for the
next cycle. The slot is loaded as it empties, in this order of priority:

#. the commit of a fill buffer whose install is ready,
#. a refetch from the pending flags, or a ring request, taking turns when both are
   ready. The ring request is the one that waits for a buffer when a buffer is free,
   and otherwise the request at the head of the fetch queue.

.. list-table:: Tag-port operations (port edge P)
   :header-rows: 1

   * - Operation
     - Macro access at P
     - Applied at P+1
   * - Snoop
     - read of the four ways of the set
     - ``valid`` cleared and ``pending`` set on a tag hit, otherwise a visible fill
       buffer with the line marked snooped, and the response registered
   * - Ring request
     - read of the four ways of the set
     - the action of the request kind (table below)
   * - Refetch
     - read of the pending way
     - a fill buffer allocated with the address rebuilt from the entry, and
       ``pending`` cleared
   * - Commit
     - write of the buffer's entry into its reserved way
     - ``valid`` set (``pending`` if the buffer was snooped), ``head`` set from the
       head request, and the buffer committed

The compare in the cycle after P matches tag, state (Shared) and the three parity bits
of each way against the looked-up line, whose parity is computed when it is registered,
so a hit is decided by one wide equality. The parity check of each entry runs beside it
and only drops a line whose entry fails. A way matches only where ``valid`` (or, for
ring requests, ``pending``) is 1, so a word that was never written is never used. At
most one ring request and one refetch are in the slot and the lookup stage at a time,
and a refetch candidate is taken again only two edges after a refetch was applied, once
the candidate register has seen its result.

Snoop path
~~~~~~~~~~

Edges are counted from the edge S at which the bank's snoop input register takes the
snoop (E+2 in the specification's snoop table).

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - S
     - snoop input register, set index to the tag macro address
   * - S+1
     - tag macros read, lookup stage takes set, line, tag parity and identifier
   * - S+2
     - tag compare and fill-buffer compare, ``valid`` cleared and ``pending`` set on a
       hit or a buffer marked snooped otherwise, response stage registered
   * - S+3
     - ``rsp_valid``, ``rsp_id``, ``rsp_hit``, ``rsp_pending``

The fill-buffer compare is made in the same cycle as the tag compare, against the
buffers as they stand after edge S+1, so the snoop sees every commit and allocation
applied up to the edge at which it acts. ``rsp_hit`` is 1 for a tag hit, ``rsp_pending``
for a hit on a visible fill buffer, and both are 0 otherwise, also for a line whose
refetch waits in the pending flags.

Fill and install path
~~~~~~~~~~~~~~~~~~~~~

Edges are counted from the edge F at which the fill input register takes the read data
(E+2 in the specification's data table). Timings are the earliest, with the tag port
and the data port free.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - F
     - fill input register, accepted if the named buffer waits for data
   * - F+1
     - line output register loaded if it is free, the buffer is not snooped and no ring read waits for the register unless its forward flag is set, line store loaded
   * - F+2
     - half 0 of the install to the data port registers
   * - F+3
     - data macro writes half 0, half 1 to the port registers
   * - F+4
     - data macro writes half 1, check bits to the check port registers
   * - F+5
     - check macro writes, commit loaded into the slot
   * - F+6
     - tag macro writes the entry
   * - F+7
     - ``valid`` set, buffer committed

The check bits are encoded from the data port register, so an install holds the data
port for three edges. An armed error injection flips bits 0 and 1 at the macro pins
only, after the check bits were taken from the clean data. A buffer without a reserved
way installs nothing. A snooped buffer writes no data and commits its entry with
``pending`` instead of ``valid``.

Ring read path
~~~~~~~~~~~~~~

A READ or REREAD that finds its line held sets ``head`` and registers a ring read. The
ring read starts at an edge R at which the data port is free and the line output
register is free and not wanted by a fill whose forward flag is set. A fill without
the flag does not take the register from a waiting ring read, because that ring waits
for its head line, and its line stays in the cache. From R the line output register is
kept for the ring read.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - R
     - half 0 and the check word to the port registers, ``lin_valid`` cleared
   * - R+1
     - data macro reads half 0 and check macro reads the line's check bits, half 1 to
       the port registers
   * - R+2
     - data macro reads half 1, half 0 and its check bits to the capture register
   * - R+3
     - half 0 corrected into ``lin_data[255:0]``, half 1 to the capture register
   * - R+4
     - half 1 corrected into ``lin_data[511:256]``, ``lin_valid`` set unless a code was
       uncorrectable
   * - R+5
     - after an uncorrectable code, ``valid`` cleared and ``pending`` set if the line is
       still valid

``cfg_ecc_corrected`` is set for one cycle at R+3 when half 0 had a corrected code and
at R+4 when half 1 had one, and ``cfg_ecc_uncorrectable`` likewise for an uncorrectable
code. A line with one error therefore gives one pulse. The stored copy is not rewritten,
so every later read of it corrects and counts the error again.

Arbitration
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Users, highest priority first
   * - Tag port
     - snoop, then commit, then refetch and ring request in turn, except that a READ or
       REREAD at the head of the fetch queue goes ahead of a ready refetch once between
       two refetches
   * - Data and check port
     - ring read (when the line output register is granted), then install
   * - Line output register
     - fill from the fill input register with its forward flag set, then one without
       the flag while no ring read waits, then buffered fill (lowest buffer first), then
       ring read
   * - Read request register
     - buffers that have not sent their read, lowest first, one per cycle with a credit

Snoops can take the tag port at every edge, so under a snoop at every cycle the slot
waits. Snoop latency never depends on other traffic. Installs, refetches and ring
requests resume in the first cycle without a snoop.

Ring requests
~~~~~~~~~~~~~

The request at the head of the fetch queue is looked up as soon as the previous ring
request has been applied, so at most one request is taken every three edges. A READ or
REREAD also waits while a ring read is registered, except in the last two edges of the
ring read, since the ring read has retired by the time the request is looked up. The
lookup finds the line in one of four places, in this order, and the request is then
applied as below.

.. list-table::
   :header-rows: 1

   * - Line found
     - READ, REREAD
     - FETCH
     - RELEASE
   * - in a visible fill buffer
     - head request set and the request's ring taken, and the buffer forwards its line again if it already has and is not snooped
     - nothing
     - head request cleared
   * - held (``valid``)
     - ``head`` set and ring read registered
     - nothing
     - ``head`` cleared
   * - pending refetch
     - ``head`` set
     - nothing
     - ``head`` cleared
   * - nowhere
     - buffer allocated (reason 1 or 3) with a head request
     - buffer allocated (reason 2)
     - nothing

A request that is applied leaves the queue, and ``ftq_credit`` pulses at the next edge.
A request that needs a buffer while none is free also leaves the queue, with its
credit, and waits in the waiting register beside it. The waiting request is looked up
again when a buffer is free, and until then the requests behind it are applied as
they come. A queue request that needs a buffer while the register is full, or that
is for the line of the waiting request, is not applied and stays at the head of the
queue until the waiting request has been applied. Refetches keep allocating buffers
until the waiting request has waited 63 cycles, counted by a 6-bit saturating counter
beside the register. They are then held back until the waiting request has allocated
its buffer, except that one refetch already loaded behind a commit that frees a
buffer, or one whose turn was left from an earlier wait, still allocates. From then on
refetches and waiting requests allocate buffers in turn, so neither waits for more than
one allocation of the other. A hold from the first
cycle of a wait would stop refetches whenever ring fetches fill a bank, and the
pending lines that pile up meanwhile lower the sustained rate.

A READ or REREAD that finds its line held or pending under another ring number (the
entry's ring field) treats the line as not held. It takes the line's own way as the
victim, clears ``valid``, ``pending`` and ``head`` of it, and allocates a buffer that
reserves the way, so that the commit writes the entry with the request's ring. This
happens only when the memory of a disabled ring is given to another ring.

Victim choice is made with the allocation, from the flags of the set at that edge. The
first way that is invalid, not pending and not reserved is taken. Otherwise the
round-robin pointer of the bank picks the next valid way that is not a head line, not
pending, not reserved and not under a ring read. A valid victim is dropped at once. A
request that finds no victim gets a buffer without a way, and its line is forwarded
with ``held`` = 0.

A line that waits for its refetch therefore keeps its way and its tag entry. The way
is excluded by ``pending`` until the refetch takes a buffer, and from then on by the
buffer's reservation until the commit sets ``valid`` (or ``pending`` again, for a
snooped buffer). The refetch clears ``pending`` at the edge that allocates its
buffer, and the commit sets the flag at the edge that ends the reservation, so no
edge leaves the way unprotected.

Refetch
~~~~~~~

At every edge the refetch candidate register takes the first pending line in the order
of ``{set, way}`` at or after the line following the last refetch, wrapping after set
31, way 3. The pointer is 7 bits, and the search is split into a compare of the set
and way against the pointer, a set choice among 32 and a way choice inside each set
made in parallel with it. A refetch reads the way's entry, rebuilds the line as
``{tag, set ^ tag[4:0], bank}`` and allocates a buffer (reason 0) that reserves the same
way and copies its ``head`` flag as the head request. A pending way is never reserved by
another buffer, because a snooped buffer clears its reservation only at the commit that
sets ``pending``.

A refetch waits for a free fill buffer, or for a commit in the slot or the lookup stage
of a buffer that has no line left to forward, since that buffer is released at the edge
at which the commit is applied. The refetch is then loaded into the slot behind the
commit and allocates the buffer at the edge after its release, two edges earlier than
a refetch that waits for the buffer to be free. A refetch holds its buffer for its read
round trip and install, 62 cycles in the workload against 64 without the early load. A
bank's share of one descriptor per cycle is one refetch every 16 cycles, which four
buffers carry with margin only when these two edges are saved. A refetch that finds the
buffer taken by a ring request keeps its pending flag and is tried again. Once a ring
request has waited 63 cycles for a buffer, a refetch is loaded only on its turn (Ring
requests).

The bank sends a refetch's read request without regard to the snoop response. The top
holds it in its read-request queue until every response that the bank sent before it
has left on ``lnk_snp_rsp`` (Top-level logic, section Queues and credits), so the
read never reaches the link ahead of the response to its snoop. Until the buffer
commits, its way stays reserved however long the request is held.

Fill buffers
~~~~~~~~~~~~

Each buffer holds a line address, its set, ring, reason, the tag parity, a reserved way
(or none), a head request, a snooped mark and a forward flag. A buffer is visible to
lookups from its allocation until it commits. One without a way stays visible until it
is released.

A buffer waits about 54 cycles for its data and holds it only for a few more, so the
six buffers share three 512-bit line stores. A fill takes the lowest free store and
keeps it until its buffer is released or reads its line again. A snooped buffer's fill
takes none, since its data is never used, and neither does a fill that goes straight
to the line output register and releases its buffer at once. A fill that finds every
store taken is dropped, its buffer returns to the requested state with all its fields
kept, and it sends the same read, with the same tag, again.

.. list-table::
   :header-rows: 1

   * - State
     - Entered at
     - Visible
     - Reserves its way
   * - requested
     - allocation by a ring request or a refetch
     - yes
     - yes
   * - outstanding
     - its read request is registered on ``rdq_*``
     - yes
     - yes
   * - filled
     - its data is accepted, into a line store unless the buffer is snooped (the forward flag may clear at the same edge)
     - yes
     - yes
   * - written
     - the install has handed its check bits to the check port (not when snooped)
     - yes
     - yes
   * - committed
     - the commit is applied
     - no
     - no
   * - free
     - no copy left to forward and the buffer committed, or filled with no copy left to forward and without a way
     - no
     - no

The forward flag is set at allocation for a READ, a REREAD or a refetch of a head
line, and again by a READ that finds the buffer, and cleared when the line output
register takes the buffer's line. A buffer is released only when its flag is clear, so
a line is forwarded once for every time it was asked for. An unsnooped buffer may
commit before its line has left, and then waits only for the line output register.

The snoop that marks a buffer also clears its forward flag, a later READ does not set
it, and the buffer's fill does not go to the line output register. The data of a
snooped buffer can be older than the write, and a ring enabled after the write would
take it for new descriptors. The head request stays, and the commit copies it into ``head`` together with
``pending``, so the refetch forwards a new copy. A snooped buffer without a way has no
refetch. If it still has a head request one edge after its fill, it returns to the
requested state with its snooped mark cleared, its forward flag set and reason 0, and
reads its line again. A snoop applied at that edge leaves the mark set and the
forward flag clear instead, because the new read can reach the link ahead of that
snoop's response. Without a head request it is released once filled.

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Resolution
   * - Snoop against an install
     - The commit is a tag-port operation. A snoop applied before it finds the buffer
       and marks it, and the commit then sets ``pending``. A snoop applied after it
       finds the line valid and answers ``hit``.
   * - Snoop against a ring read
     - The read returns the copy it finds, which is the copy from before the snoop, and
       the line is refetched after the snoop.
   * - Snoop of a snooped buffer
     - The buffer stays visible and keeps its way until it commits, so the answer is
       ``pending`` and a single refetch follows.
   * - READ against a snooped buffer
     - The head request is set and the copy is not forwarded. The refetch, or for a
       buffer without a way its own second read, forwards the line.
   * - Snoop of a pending line
     - Answered as a miss. The waiting refetch reads the line after the snoop anyway.
   * - READ against a buffer that has forwarded but not committed
     - The buffer forwards its line again unless it is snooped.
   * - Request for the line of the waiting request
     - It stays at the head of the queue until the waiting request is applied, so the
       two are applied in the order sent.
   * - READ against a pending line
     - ``head`` is set on the pending way and copied into the refetch's buffer.
   * - RELEASE against a buffer or a pending line
     - The head request or the pending way's ``head`` is cleared, so the line is not
       installed as a head line.
   * - Two requests for one line or one set
     - Ring requests and refetches are applied one edge apart at the earliest, so the
       second sees the buffer or the flags of the first. A line is never in two ways or
       two visible buffers.
   * - Eviction against a ring read
     - The way under a ring read is not a victim until the read has retired, so the
       way keeps its line until the read is done.
   * - Install against a ring read
     - Both use the data port in whole bursts. The data and check bits are written
       before the commit sets ``valid``, so a read never sees a partial line.
   * - Uncorrectable data
     - The line is dropped and its refetch queued as after a snoop, unless a snoop has
       already done so, and the corrupt copy is not forwarded.
   * - Tag entry that fails parity
     - It never matches, and the lookup that reads it clears its ``valid`` and
       ``head``. A refetch whose entry fails parity is dropped.
   * - ``rst_n`` in mid-traffic
     - Flags, buffers, queues, credits, slot and pipeline stages are cleared. Snoops in
       the pipeline get no response. Macro contents stay and are ignored.

Clock gates and scan
~~~~~~~~~~~~~~~~~~~~

Wide registers that load rarely have their own gated clock from ``dre_clock_gate``,
with ``scan_en`` on the gate's scan enable. The fill input register loads at every
edge, because it is the port register.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Gate enabled when
   * - fill buffer data, one per buffer
     - 512
     - the buffer's data is accepted
   * - line output, low and high half
     - 256 each
     - the register takes a line, or a corrected half arrives
   * - data port write data
     - 256
     - the first two edges of an install
   * - ring read capture
     - 256 data, 64 check
     - the two capture edges of a ring read

``scan_out`` is tied low and ``scan_in`` is not read in the RTL. The chains are stitched
after synthesis.

Verification notes
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Snoop response
     - exactly 3 edges after the snoop input register, every cycle, in order
   * - Fill to line output register
     - 1 edge after the fill input register, when the register is free
   * - Line output rate
     - at most one line every 3 edges, by the ``lin_ack`` protocol
   * - Ring requests
     - at most one applied every 3 edges
   * - Read credits
     - 4 after reset, so fill buffers beyond 4 wait for a credit
   * - Error injection
     - armed by ``cfg_inject_valid`` with mode 1 or 2 and disarmed by mode 0 or 3, then
       used by the next install that writes data
   * - ``held``
     - 1 for a line with a reserved way, 0 for a buffer without a way

A line can be forwarded more than once, for example by its fill and by a READ that
finds it held before the fill's copy has left. Copies of one line can leave out of
order when an unsnooped buffer commits before its copy leaves and a later refetch's
copy reaches the line output register first. The ring partition checks every copy
against the head, so neither case repeats a descriptor.
