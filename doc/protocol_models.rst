Protocol models
---------------

The coherence and ordering rules of the engine are checked with two Murphi models,
run by ``rumur`` (``make model``). The message model treats the link and the engine
as exchangers of messages. The bank pipeline model follows one bank cycle by cycle,
with its tables. Both models are kept at the smallest size at which requests
collide, and every idle field is undefined so that equal states merge.

Both models check the same four properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A line that the engine holds valid has the host memory's content, or a snoop for it has been sent and not yet accepted.
   * - Data
     - Every descriptor delivered was written by the producer, with the content of that write (phase bit and the software epoch before or after ``rst_n``).
   * - Order
     - Descriptors leave in ring order, each exactly once.
   * - Progress
     - From every reachable state, a state can be reached in which every written descriptor has been delivered (``liveness`` in rumur), and no state is stuck (deadlock check).

Message model
~~~~~~~~~~~~~

The model holds one ring of 2 lines with 2 slots each, ``WINDOW`` = 1, in one bank.
The bank has one fill buffer, a valid, ``head`` and ``pending`` flag and a data copy
for each line, and forwards lines into a line queue of one entry ahead of
extraction. The ring partition keeps the head (line, slot, expected phase), the READ
and REREAD marks and the window fetches it owes. The host keeps the memory, one
snoop for each line that has been written since its last snoop was accepted, and
the outstanding reads by generation and buffer.

The producer writes slots in ring order and never more than one lap ahead of
delivery. The link answers a read with the memory content of the request's time or
of the data's time, returns read data of different generations in any order, and
sends a snoop for every producer write. ``rst_n`` can be asserted once, at any
point after the ring is enabled. It clears the engine and advances the generation,
and software then clears the ring memory and enables the ring again. The model
starts once with no reset allowed and once with one, so that the progress check
before the reset is not satisfied by the reset itself.

Every install may find no victim (the line is forwarded with ``held`` = 0), except a
refetch, which owns its way. Every valid line that is not a head line may be evicted
at any time, which stands for another ring's install into the set.

The fetch requests of the ring partition are taken by the bank in any order across
lines, but in the order sent for one line. RELEASE takes effect at the head move.

A message that the receiving state does not expect stops the run: read data for a
fill buffer that waits for none, a read tag reused while outstanding, or a fill of a
line that is already held or pending.

Bank pipeline model
~~~~~~~~~~~~~~~~~~~

The second model steps one bank edge by edge as the bank pipeline section states it.
The tag port applies one operation per edge, the edge after its lookup. A snoop in the
snoop input register takes the port first, otherwise the slot does, and the slot is
loaded with a commit first, then a refetch or a ring request in turn. Fill buffers go
through requested, outstanding, filled and committed, with their reserved way, head
request, snooped mark and forward flag. The data port is shared by installs and ring
reads, and the line output register takes a fill from the fill input register first,
then a buffered fill, then a ring read. Victims are chosen at allocation as the
specification orders them, the fetch queue has 4 entries, and refetches come from
the pending flags. A request that needs a fill buffer while none is free waits in the
waiting register, the queue requests that must stay behind it are held, and after 63
cycles refetches are held back for it, as the bank chapter states. A commit that
frees its buffer lets a refetch load behind it in the same edge.

The bank has one set of one way and two fill buffers, and serves one ring of 2 lines
with one slot each and ``WINDOW`` = 1. In one of the start states a line of another
ring, in another set, holds the second fill buffer, and gives it back at any later
edge. The ring's requests can then find no free buffer and wait. The two lines compete for the way, so the
window line is refused a victim while the head holds it, and the old head line is
evicted when the new head is read. The host returns read data for any outstanding
buffer at any edge, with the memory content of the request's edge. The producer
writes whenever no snoop is in flight, and the snoop reaches the bank at any later
edge. The ring partition takes the line output register at the edge after it is
loaded, checks it against the head as the message model does, and sends one request
per edge in the order RELEASE, READ, FETCH. It sends REREAD only while the bank is
idle, because the re-read interval is longer than a request's round trip.

The cases of the plan arise as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - How the model reaches it
   * - Snoop against an install
     - a snoop applied at any edge between the fill input register and the commit
   * - Snoop against a ring read
     - a snoop applied while a READ's ring read is registered or active
   * - Snoop against a pending fill
     - a snoop applied while the buffer is requested or outstanding
   * - Snoop against a refetch waiting for a buffer
     - a snoop to a pending way while both buffers are taken
   * - Eviction of a held line
     - the READ of a new head line takes the way of the old head line
   * - Two lines of one ring in flight
     - a READ and a window FETCH, or a refetch, each holding a buffer, with data returned in either order
   * - A request waiting for a fill buffer
     - a READ, FETCH or REREAD while the other ring's line holds the second buffer; three cover checks (a request waits, a queue request is held behind it, a refetch is held back for it) must each be reached

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - message model
     - 2 lines of 2 slots, 1 fill buffer, 1 queue entry, 1 reset
     - 10,400,940
     - 61,134,728
     - 147 s
     - no error
   * - bank pipeline model
     - 1 set of 1 way, 2 fill buffers (one may be held by another ring's line), 2 lines of 1 slot
     - 4,831,336
     - 11,170,737
     - 138 s
     - no error, each cover check reached

Each model was also run with one rule of the design removed, to see its checks
fail. Without the head flag rule of P2 below, the message model stops on a stuck
state after about 450,000 states. Without the generation check on read data, it
stops within a few hundred states on read data for a fill buffer that expects none.
When a snooped buffer may commit with ``valid`` instead of ``pending``, the bank
pipeline model stops in the ownership check within a few hundred states. The bank
pipeline model asserts that once a wait has passed 63 cycles at most one refetch
allocates a buffer ahead of the waiting request. Two cases in ``tests/cases``, which
``make model`` runs after the models and which must fail, show these checks act.
Without the other ring's line no request waits, and all three cover checks fail
after 1,675,599 states. With refetches never held back, the assertion fails after
29,426 states, when a waiting FETCH loses the freed buffer to a refetch loaded behind
a commit twice. That model passes every other check, liveness among them, since
liveness asks only that delivery stays reachable.

Findings
~~~~~~~~

Three runs of the message model stopped on a stuck state before the model reached
the rules above, and one run of the bank pipeline model stopped on a failed
assertion. Each is written here as a bench sequence at the top-level ports, for
a ring ``r`` with ``BASE`` = B, ``SIZE`` = 2 and ``WINDOW`` = 1 (``CTRL`` =
0x0000_0401), four slots per line. An eviction is caused by fills of other rings
into the set of the line, whose other ways hold lines that are not head lines.

**P1. A head line whose READ is skipped is never flagged as a head line.** The ring
partition skipped the READ of a new head line when a copy of it was queued. That copy
came from the window fetch, which installs the line without ``head``, so the line can
be evicted. A snoop that arrives after the eviction misses, and no copy of the new
descriptors is ever read.

1. Software writes the four slots of line B with phase 1 and enables ring ``r``. The
   engine requests B (reason 1, tag T0) and B+1 (reason 2, tag T1).
2. The link returns T0 with the new line B. It returns T1 with the content of B+1 from
   before the next step, so that B+1 enters the line queue behind B.
3. The producer writes the four slots of B+1. The link holds the snoop to B+1 back.
4. Another ring's fill evicts B+1 from its set.
5. The snoop to B+1 is sent. The response has ``hit`` = 0 and ``pending`` = 0.
6. The four descriptors of B are delivered, and the head moves to B+1. Its copy shows
   old slots only.

Before the fix no read request for B+1 appears and its descriptors are never
delivered. With the fix, a read request for B+1 with reason 1 follows step 6, and
the four descriptors of B+1 are delivered in order.

The fix is in the ring partition: a READ skipped at a head move is owed, and it is
sent when the queued copy leaves the queue with the head still on that line, whether
or not the copy delivered slots. A copy that moves the head off the line settles the
debt.

**P2. A READ that finds its line in a fill buffer leaves it unflagged.** A READ or
REREAD of a line held by a fill buffer or a pending refetch did nothing, so the fill
later installed the line without ``head`` and the line could be evicted while the
ring waited on it.

1. Software writes the four slots of line B with phase 1 and enables ring ``r``. The
   engine requests B (reason 1, tag T0) and B+1 (reason 2, tag T1).
2. The link returns T0 with the new line B and keeps T1 outstanding. The four
   descriptors of B are delivered, the head moves to B+1, and the READ of B+1 finds
   the fill buffer of T1.
3. The link returns T1 with the old content of B+1. B+1 is installed and forwarded
   with ``held`` = 1, and its copy shows old slots.
4. Another ring's fill evicts B+1.
5. The producer writes the four slots of B+1. The snoop to B+1 answers ``hit`` = 0.

Before the fix nothing more happens. With the fix, the snoop answers ``hit`` = 1, a
read request for B+1 with reason 0 follows, and the four descriptors of B+1 are
delivered.

The fix is in the bank: a READ or REREAD that finds its line in a fill buffer marks
the buffer, and the install of a marked buffer sets ``head``. One that finds the line
pending sets ``head`` of the reserved way at once.

**P3. A REREAD mark cleared by a window copy.** A window fetch of the head line,
taken by the bank after a later READ of that line, installed it without ``head`` and
cleared the ring's REREAD mark with ``held`` = 1. This needs the bank to take the
requests for one line out of order, which the fetch queue never does, so it is a fault
of an early version of the model, which had dropped that order. The model now serves
the requests for one line in the order sent, and the bank must keep that order.

**B1. A refetch and a ring request can meet on the last free buffer.** The slot and the
lookup stage can hold a ring request and a refetch at once, and each saw a free buffer
when it was loaded. The ring request applied first and took the last buffer, and the
refetch found none one edge later. The bank pipeline section does not say what the
refetch then does. The decision, which the bank RTL already follows, is that a
refetch that finds no free buffer when it is applied changes nothing, so the line
stays pending and its refetch is taken again later. The bank pipeline section
should say so under Refetch. As a bench sequence, with every fill buffer of one bank
but one holding an outstanding read (the link holds their data back):

1. A snoop hits a held line L of that bank at cycle t and answers ``hit`` = 1.
2. At t+1 or t+2 the ring partition sends a READ of a line M of the same bank that is
   not held, so that M's lookup reaches the tag port one edge before L's refetch.
3. The READ of M takes the free buffer, and a read request for M with reason 1
   follows.
4. No read request for L appears until the link returns one of the held reads. Then
   exactly one read request for L with reason 0 appears, and L's new descriptors are
   delivered once.

Decisions
~~~~~~~~~

These points are left open by the specification and were settled as follows.

- The copy of a snooped fill buffer is never forwarded. A snooped buffer without a
  reserved way has no way to keep a ``pending`` flag in. While it has a head request it
  reads its line again itself (reason 0) and forwards that copy with ``held`` = 0.
  Without a head request it is released, and its line is read when its ring next asks
  for it (specification, section Flow of a line, step 4, and the interface, section
  Snoop response).
- The REREAD mark is set only when the head is still on the line after its copy has
  been extracted, and every head move clears it.
- Read data of an older generation is dropped by the top, so it never reaches a fill
  buffer.

Left out
~~~~~~~~

The message model still forwards the copy of a snooped fill buffer with ``held`` = 0
and releases the buffer, where the RTL drops the copy and, for a buffer without a way
that has a head request, reads the line again (see Decisions). It leaves out the cycle
timing, the snoop response path and its
order, the descriptor credits and staging queue (a descriptor is checked when it is
extracted), other rings, and the set and way structure (one entry per line). With
two fill buffers, or with a two-entry line queue, it ran past 60 million states
without finishing in ten minutes, so it runs with one of each. Read data out of order
within one generation and two lines of one ring in flight are therefore checked by
the bank pipeline model. P1 was found with two fill buffers and a two-entry queue,
before the model was cut down. With a one-entry queue a copy is never queued behind
the line being extracted, so the final model sends READ at every head move and does
not exercise the owed READ.

The bank pipeline model leaves out the second way and other rings' requests. With
two ways and another ring's READ and RELEASE at any edge it passed 22 million states
in under seven minutes without finishing, so it runs with one way and no other ring.
The ring's own lines then cause every eviction, and a window copy that reaches the
ring always brings a READ of the head. For that reason the model does not fail when
a READ that finds a fill buffer leaves it unflagged (P2) or when a head line may be a
victim. Both are covered by the message model, whose eviction stands for any other
ring. The other ring's line holds its buffer from reset and gives it back without a read,
install or snoop of its own, so every wait happens with one usable buffer. Waits with
both buffers usable need a third line of the ring, and with it the model passed 186
million states in 15 minutes without finishing. With one set of one way the model
does not check the order of refetches over sets and ways. The model also leaves out
``rst_n``, SEC-DED and tag parity, the read credits (two buffers never exhaust four), the ``lin_ack`` spacing and the line queue, the
snoop response stage, and more than one snoop in flight. The data port holds an
install for one edge instead of three and a ring read for two edges instead of four.
Every window between two events is still at least one edge long, so the orders of
operations at the tag port are kept, but overlaps that need the longer data-port
occupancy are not checked.

The model gives each fill buffer its own data and has no line stores, so it never
drops a fill or sends a read again. It does not let a READ pass a ready refetch, and
it forwards every fill whose line output register is free whether or not a ring read
waits for it. A READ is loaded only once the ring read before it has ended.
