Ring partition pipeline
-----------------------

The ring partition ``dre_ring`` takes the lines returned by the banks, checks each
against the head of its ring, and sends the new descriptors to the descriptor port in
ring order. It also asks the banks for the lines its rings need and serves the ring
registers. Input ports are registered before any logic sees them, and output ports
are driven by flip-flops. The partition registers its own ``rst_n`` once more
before distributing it, so it leaves reset one edge after its ``rst_n`` input rises.
``scan_out`` is tied low in the RTL, and ``scan_en`` enables the clock gates.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Storage
   * - ``dre_ring``
     - port registers, head check of a line dropped on a full queue, connections
     - line input register (561 bits), drop check register (50 bits), credit and register inputs
   * - ``dre_ring_context``
     - context table, read port arbitration, field packing
     - two ``fakeregfile_64x64`` behind ``dre_sram_context``
   * - ``dre_ring_line_queue``
     - line queue with a context copy per entry
     - 4 entries of 604 bits and 111 context bits, each group behind a clock gate
   * - ``dre_ring_extract``
     - head check, slot selection, next head
     - descriptor register (135 bits), update and outcome register
   * - ``dre_ring_staging``
     - staging queue, credits, descriptor output register
     - two ``fakeregfile_128x64`` behind ``dre_sram_staging``, 128 x 6 ring numbers in flip-flops
   * - ``dre_ring_marks``
     - per-ring READ and REREAD marks, re-read timer
     - 4 x 64 flip-flops
   * - ``dre_ring_fetch``
     - event queue, request sequencer, mark server, fetch credits, ``ftq_`` output register
     - 2-entry event queue
   * - ``dre_ring_config``
     - ring register access, enable flip-flops
     - 64 enable flip-flops
   * - ``dre_ring_increment``
     - increment of the line address halves and of the line index
     -

Context table
~~~~~~~~~~~~~

A ring context is two 64-bit words at the row of its ring number. The head word is
written by extraction and when the ring is enabled. The base word is written only by
``RING_BASE_LO``, ``RING_BASE_HI`` and ``RING_SIZE``, each with the write mask of its own
field, and only while the ring is disabled. Both words are read together. Unused bits
are never written.

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits
     - Field
   * - head (``u_context.u_head``)
     - [41:0]
     - head line address, ``BASE`` + head line index
   * -
     - [53:42]
     - head line index
   * -
     - [55:54]
     - head slot
   * -
     - [56]
     - expected phase
   * - base (``u_context.u_base``)
     - [41:0]
     - ``BASE`` line address, [25:0] from ``RING_BASE_LO`` and [41:26] from ``RING_BASE_HI``
   * -
     - [53:42]
     - last line index, ``SIZE`` - 1

The head line address is kept beside the index, and the last line index in place of
``SIZE``, so that the head check and the wrap check are equality tests without an
adder. A ``RING_SIZE`` write stores the value minus one and a read adds one back. The
rest of the ring state is in flip-flops, cleared by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Flip-flops (64 each)
     - Set by
     - Cleared by
   * - enable
     - ``RING_CTRL`` write of 1
     - ``RING_CTRL`` write of 0
   * - READ mark
     - the ring's head line dropped on a full queue, a line that is not the head dropped while a READ is owed and no copy of the head is queued, a head line left in place while a READ is owed
     - the mark server taking the ring, a head move
   * - REREAD mark
     - a head line extracted with ``held`` = 0
     - a head line extracted with ``held`` = 1, a head move
   * - REREAD due
     - each re-read interval, for rings with the REREAD mark
     - the mark server taking the ring, a head move
   * - READ owed
     - a READ of the head line skipped because a copy of it is queued
     - a head move, the owed READ being marked

A change of the enable also clears all four marks of the ring. Extraction outcomes
reach the marks one edge after the cycle in which they happen.

The read port takes one ring per cycle. A line in the line input register always has
it, also when the queue drops the line, then the register unit, then the mark server.
The write port of the head word takes either an extraction update or an enable
restart.

Line queue
~~~~~~~~~~

The line input register is loaded from ``lin_*`` at every edge. A valid line enters the
queue at the next edge unless the queue holds 4 lines that must all be kept, and its
ring's context is read in the same cycle, so that the context is on the macro output
when the line is first in the queue. The queue never pushes back. A line that finds it
full is dropped. Its ring's head is compared with it one cycle later, from the same
context read, and only a dropped head line marks its ring for a READ of its head. The
READ mark is also set when an update of the ring was on its way to the macro, because
the macro output is then older than the head.

Each entry holds the line (512 bits), its ring, line address and ``held``, the two
halves of the line address plus one with the carry between them, a copy of the ring's
head fields and a copy of ``BASE`` and the last line index. The line fields are loaded
through a clock gate when the line enters. The copy of the base word is loaded from the
macro output one edge later. The copy of the head fields is loaded from the macro output
at the same edge, or from an extraction update of the same ring, which takes
precedence. Later updates of the ring reach all entries of that ring, so a queued line
always holds the current head of its ring.

Lines that are not their ring's head are mostly refetches of lines written for a later
lap and copies of a head line that arrive after the head has moved on. Such lines are
marked doomed and cost no extraction cycle:

- In its first cycle in the queue, a line that is not the head line of its ring is
  doomed unless a live entry of the same ring holds the line before it (its address
  minus one), since only the extraction of that line can move the head onto it. Before
  the base line, only a queued copy of the ring's last line that is already the head
  counts, because the wrap is not compared line by line. A doomed line marks its ring
  for a READ of its head only while a READ is owed. Otherwise the READ sent at the
  head move is still on its way, and a second READ would only return a copy that
  arrives after the head has moved on.
- In the cycle after a head move, queued copies of the line that the head has left
  are doomed, without a mark.
- Lines of a disabled ring and stale lines are doomed in their first cycle, without a
  mark.

Dropping a line that is not the head loses no descriptor, even a window line that
arrives before the head reaches it, because the READ sent at every head move brings
the new head line again from the bank's cache, fill buffer or refetch.

A doomed line still at the back of the queue gives its slot back. When the queue holds
4 lines and a line enters, a doomed line behind the front gives its slot to the
entering line, the one nearest the back first. Without one, the line that entered at
the back in the previous cycle gives its slot if it is doomed in this cycle. Only the
push waits for that late decision, and the slot that the entering line may take is
never skipped in the same cycle. The entering line can then stand ahead of older
lines, which is safe because every line is checked against its ring's head at
extraction, whatever its place in the queue. Doomed lines right behind the front leave
together with the front, and so do copies of the front's line when the front moves the
head past it. A line that reaches the front in the cycle in which it enters still
costs one extraction cycle if it is not the head.

When a ring is enabled or disabled, the queued lines of that ring and a line entering
at that edge are marked stale. A stale line is dropped at extraction without any mark,
because its context copy was taken before the restart.

Extraction
~~~~~~~~~~

Extraction works on the oldest entry. It takes one slot per cycle, starting at the head
slot, while the entry is the head line of an enabled ring and the head slot's phase bit
(bit 127 of the slot) equals the expected phase. Edges are counted from the edge ``L``
that loads the line input register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Work in the cycle after the edge
   * - L
     - line input register
     - context read of the line's ring, queue-full check, line address plus one
   * - L+1
     - queue entry, context words on the macro outputs
     - head check (line address equal to the head line address), phase check of the head slot and of the next slot, slot select, next head
   * - L+2
     - descriptor register, update register
     - choice between the output register, the hold register and the staging macros, credit check, head word write
   * - L+3
     - descriptor output register, ``dsc_valid`` = 1
     -

With the line and staging queues empty and a credit available, the first descriptor of
a line is in the output register three edges after the line input register.

In each cycle of extraction exactly one of these happens:

- The head slot is new and is not slot 3. It is sent to the descriptor register and the
  head slot advances. The entry stays only if the next slot is also new, so a line
  with fewer than four new slots costs no extra cycle.
- The head slot is slot 3 and is new. It is sent, the head moves to slot 0 of the next
  line (line 0 with the expected phase inverted after line ``SIZE`` - 1), and the entry
  leaves. The head move is passed to the fetch engine.
- The head slot is old, the line is not the head line, the ring is disabled, or the
  entry is stale or doomed. The entry leaves without a descriptor.

Bypasses and stalls
~~~~~~~~~~~~~~~~~~~

The new head of an extraction cycle is loaded into the update register. In the next
cycle it is written to the head word, and at the edge after that it is in the head
copy of all queued entries of the ring, including a line that enters at that edge.
Meanwhile the front entry takes the update register in place of its own copy whenever
the ring is the same. The next line of a ring is therefore checked against the moved
head in the next cycle, and one ring can deliver a descriptor per cycle across line
boundaries.

The context macro returns the old word for a row that is written at the edge of the
read. A line that enters the queue therefore takes its head fields from the macro
output only if no update of its ring was written at that edge or is in the update
register. The selects between the update register, the macro output and the entry
copy are flip-flops, set at the edge from the next front entry.

Extraction stops, and changes nothing, in a cycle in which:

- The descriptor register is still full and the staging macros hold 128 descriptors.
- The register unit writes a restart or queues an enable or disable event.
- The head would move while the event queue holds two events, counting a move still in
  the update register.

Staging and credits
~~~~~~~~~~~~~~~~~~~

Descriptors wait in three places, oldest first: a hold register, the word on the
staging macro outputs, and the macro rows not yet read. The descriptor output register
takes the oldest of them. When none waits it takes the descriptor register directly,
which is the bypass of an empty staging queue. A descriptor that is not sent goes to
the hold register when everything older leaves in that cycle and no row waits, and to
a macro row otherwise. A row is read when rows wait and the word on the macro output
is sent in the same cycle or there is none. The macros keep their output between
reads, so a word that has been read waits there until it is sent.

A row written at an edge reaches the output register no sooner than two edges later,
so a stream that passes through the rows would leave a gap when they run empty. The
hold register closes it, and the output sends one descriptor per cycle for as long as
the staging queue holds descriptors and credits last. The ring numbers of the rows are
kept in 128 flip-flop rows read at the same edge as the macros.

The partition holds 16 credits after ``rst_n``. A descriptor is sent only with a
credit, and a credit returned on ``dsc_credit`` can be used in the cycle after its
input register is loaded.

Fetch engine
~~~~~~~~~~~~

Requests on ``ftq_*`` leave one per cycle and only with a credit of the bank given by
the line's bits [1:0]. Each bank starts with 6 credits after ``rst_n``, one for each
entry of its fetch queue.

.. list-table::
   :header-rows: 1

   * - Event
     - Requests
   * - ring enabled
     - READ of line 0, FETCH of lines 1 to ``WINDOW``
   * - head moved from line ``i`` to ``j``
     - READ of line ``j`` unless a copy of it is queued, RELEASE of line ``i``, FETCH of line (``j`` + ``WINDOW``) mod ``SIZE`` when ``WINDOW`` is not 0
   * - ring disabled
     - RELEASE of its head line
   * - READ mark
     - READ of the head line
   * - REREAD due, every ``INTERVAL`` x 16 cycles
     - REREAD of the head line

Head moves and enable or disable events enter an event queue of four entries, and a
sequencer expands the oldest one request per cycle. A head move goes straight from the
extraction outcome register to the sequencer when the sequencer is free and no event
waits. The READ goes first, since the ring waits for that line, and each request
leaves as soon as the bank of its line has a credit, so a RELEASE or FETCH that waits
for a credit never holds up a READ to another bank. The FETCHes of one event leave in
order. The READ of a head move is skipped when a copy of the new head line is in the
queue or in the line input register by the time the READ would leave. The check is
registered, so it is one cycle old, and it is ignored when a line of the same ring
left the front in that cycle. It is made on the next event while the sequencer has no
READ left to send, so the READ can leave in the first cycle after its event is taken.
A skipped READ leaves the ring with a READ owed. If the queued copy then leaves the
queue without moving the head, the owed READ is marked and sent, so that the bank
always flags the line as a head line.

The mark server takes marked rings round-robin. It chooses a ring in one cycle and
clears its marks in the next, reads the ring's head line address through the context
read port, checks the queue for a copy of that line in the following cycle, and then
offers the request. A READ whose line is queued is not sent and leaves a READ owed
instead. A head move of the same ring while the request is prepared, or a disable of
the ring, cancels the request, because the head it read is no longer current. A move
in the cycle of the choice has already cleared the ring's marks, so the request is also
cancelled when the chosen ring has nothing pending in the next cycle. Without that, the
server would send a REREAD of the new head line, which the READ of the move already
asks for. The event sequencer has priority, and the mark server sends when the
sequencer has nothing to send or lacks a credit for its bank.

Register access
~~~~~~~~~~~~~~~

An access starts with a one-cycle ``cfg_valid`` and ends with a one-cycle ``cfg_done``,
with ``cfg_error`` and ``cfg_rdata`` held until the next access ends. ``cfg_addr`` bits
[9:4] select the ring and bits [3:2] the register. Bits [1:0] are not used.

.. list-table::
   :header-rows: 1

   * - Access
     - Action
     - ``cfg_error``
   * - write ``RING_BASE_LO``, ``RING_BASE_HI``, ``RING_SIZE``, ring disabled
     - masked write of the field
     - 0
   * - same, ring enabled
     - none
     - 1
   * - write ``RING_CTRL`` enable 1, ring disabled
     - context read, head word restarted at line 0, slot 0, expected phase 1, enable set, enable event
     - 0
   * - write ``RING_CTRL`` enable 0, ring enabled
     - enable cleared, context read, disable event with the head line
     - 0
   * - write ``RING_CTRL`` enable unchanged
     - none
     - 0
   * - read
     - context read, field returned
     - 0

``RING_CTRL`` reads the enable and the head of an enabled ring, and 0 for a disabled
ring, which is its reset value. The head fields are read from the context macro at one
cycle of the access. The context read waits while an update of the same ring is in the
update register, and the restart and the events wait until the update register is
empty, so that a disable releases the last head line. A write without a context read
completes in 3 cycles from ``cfg_valid`` to ``cfg_done``, a read in 5 and an enable or
disable in 6, and longer when arriving lines hold the read port.

Reset
~~~~~

``rst_n`` clears the line queue, the descriptor, update, hold and output registers, the
staging pointers, the event queue, the mark server and the register unit. It disables
all rings, clears all marks and returns the credits to 16 for the descriptor port and
4 for each bank. The contents of the context and staging macros are kept but not used,
so ``BASE`` and ``SIZE`` keep their earlier values and the head is set again at the next
enable. From the second edge after ``rst_n`` falls until the partition leaves reset,
``dsc_valid``, ``ftq_valid`` and ``cfg_done`` are 0 and lines on ``lin_*`` are dropped.
