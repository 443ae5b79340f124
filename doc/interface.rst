Manta-DRE interface
===================

Manta-DRE is the coherent descriptor ring engine of one host port. Host software
posts descriptors by writing ring memory. The engine holds the active lines of each
ring in the Shared state, the snoop that invalidates such a line on a producer write
is the doorbell, and the engine reads the line again, takes out the new descriptors
by their phase bit and delivers them on the descriptor port. This document states
what is seen at the top-level ports and registers of ``manta_dre``. It is the
reference for the testbench and the reference model.

Conventions
-----------

Physical addresses (PA) are 48 bits and lines are 64 bytes, so a line address is
PA[47:6], 42 bits. Byte ``i`` of a line is carried on bits ``[8i+7:8i]`` of a 512-bit
line field. All cycle counts are rising edges of ``clk``. A transfer on a
valid/ready port happens at a rising edge at which both valid and ready are 1.
A latency of N cycles means that the output is first 1 in the cycle that starts N
edges after the edge that transferred the input.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - clk
     - reset of the ``clk`` domain, active low
   * - ``lnk_snp_req_valid``, ``lnk_snp_req_ready`` (out), ``lnk_snp_req_data``
     - in
     - 64
     - clk
     - snoop request, valid/ready
   * - ``lnk_snp_rsp_valid`` (out), ``lnk_snp_rsp_ready``, ``lnk_snp_rsp_data`` (out)
     - out
     - 16
     - clk
     - snoop response, valid/ready
   * - ``lnk_rd_req_valid`` (out), ``lnk_rd_req_ready``, ``lnk_rd_req_data`` (out)
     - out
     - 80
     - clk
     - read request, valid/ready
   * - ``lnk_rd_dat_valid``, ``lnk_rd_dat_ready`` (out), ``lnk_rd_dat_data``, ``lnk_rd_dat_tag``
     - in
     - 512 + 8
     - clk
     - read data, valid/ready
   * - ``dsc_valid`` (out), ``dsc_data`` (out), ``dsc_ring`` (out)
     - out
     - 1 + 128 + 6
     - clk
     - descriptor output, credit-based
   * - ``dsc_credit``
     - in
     - 1
     - clk
     - one credit returned per cycle in which it is 1
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - apb_pclk
     - reset of the APB domain, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     -
     - apb_pclk
     - APB requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     -
     - apb_pclk
     - APB completer signals
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in[34:0]``, ``scan_out[34:0]`` (out)
     - in
     - 35
     -
     - scan chains, see the chain table in the specification

Every link and descriptor port is a flip-flop at the boundary. The ready outputs come
from flip-flops. ``lnk_snp_req_ready`` falls early enough that the response queue has
room for every snoop transferred, however long ``lnk_snp_rsp_ready`` stays 0. The ready
inputs of the two output ports (``lnk_snp_rsp_ready``, ``lnk_rd_req_ready``) drive a
flip-flop, the valid flip-flop of their own port and the enable of the clock gate of
that port's data flip-flops, which a valid/ready output needs at the edge of the
transfer. Everything behind those ports sees the registered ready.

Snoop request
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [41:0]
     - ``line``
     - line address PA[47:6]
   * - [49:42]
     - ``id``
     - snoop identifier, returned in the response
   * - [63:50]
     - reserved
     - ignored

Every snoop invalidates. The engine never holds a line dirty, so a response never
carries data. The engine accepts one snoop per cycle while ``lnk_snp_req_ready`` is 1,
and ``lnk_snp_req_ready`` stays 1 while ``lnk_snp_rsp_ready`` is 1. After
``lnk_snp_rsp_ready`` has been 0, ``lnk_snp_req_ready`` is 1 again at most 4 cycles
after ``lnk_snp_rsp_ready`` returns to 1 and stays there.

Snoop response
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``id``
     - identifier of the snoop
   * - [8]
     - ``hit``
     - the line was held Shared and is now invalid
   * - [9]
     - ``pending``
     - a read of the line was outstanding. Its data is used at most once. The line is then read again, or, if it could not be held (see Rings), when its ring next asks for it
   * - [15:10]
     - zero
     -

Responses leave in the order in which the snoops were accepted. With
``lnk_snp_rsp_ready`` held at 1, ``lnk_snp_rsp_valid`` for a snoop rises at most 8
cycles after the snoop's transfer (the design gives 7).

Read request
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [41:0]
     - ``line``
     - line address PA[47:6]
   * - [49:42]
     - ``tag``
     - ``{generation[2:0], bank[1:0], buffer[2:0]}``, unique among outstanding reads
   * - [51:50]
     - ``reason``
     - 0 refetch after a snoop, 1 read of a ring's head line, 2 window fetch, 3 re-read of a head line that was not held
   * - [79:52]
     - zero
     -

A read request can wait for the response to an earlier snoop (see Where requests
meet), so the link must accept snoop responses without waiting for a read request.
A host write that causes a snoop completes only once the link has taken that snoop's
response, so the data for a read transferred before then can be the line as it was
before the write. Every refetch (``reason`` = 0) follows, one for one, a response
with ``hit`` or ``pending`` = 1 for its line or an uncorrectable error in its copy.
A read whose data finds no free line store in its bank is sent again, with the same
line, tag and reason, once that data has been transferred. Such a second request is
not a new refetch, and the data of the first transfer is dropped.

The link returns exactly one read data transfer for every read request, in any
order, with the request's tag. The data is the memory content at some time between
the request's transfer and the data's transfer. From the request's transfer on,
the link treats the engine as a holder of the line and sends a snoop for every later
write to it. It may stop once it has taken the response to a snoop of the line, until
the engine's next read request of it.

Read data
---------

``lnk_rd_dat_data`` is the line and ``lnk_rd_dat_tag`` the tag of its request. The
engine never holds ``lnk_rd_dat_ready`` at 0 outside reset. Data of a read request
transferred before the last ``rst_n`` is accepted and dropped (see Resets).

Descriptor port
---------------

A line holds four descriptor slots of 16 bytes. Slot ``s`` is carried on bits
``[128s+127:128s]`` of the line, and bit 127 of a slot is its phase bit. For each
descriptor delivered, ``dsc_valid`` is 1 for one cycle with the whole slot on
``dsc_data`` (phase bit included) and the ring number on ``dsc_ring``.

The engine holds 16 credits, uses one per descriptor and never sends without one.
The receiver has room for 16 descriptors and returns a credit by holding
``dsc_credit`` at 1 for one cycle per descriptor that it has taken out. With credits
returned within three cycles of each descriptor, the port can carry one descriptor
every cycle.

Every ``rst_n`` restarts the credit loop on both sides. The receiver is reset with
it: it empties its buffer, cancels the credits that it still owes, and returns no
credit from the fall of ``rst_n`` until it has taken out a descriptor received after
the reset. The engine ignores ``dsc_credit`` while ``rst_n`` is low and holds 16
credits when it leaves reset, so both sides start from the full count. A descriptor
on the port in the cycle in which ``rst_n`` falls may or may not be taken by the
receiver, and is discarded with the rest of its buffer.

Rings
-----

A ring is ``SIZE`` consecutive lines starting at line address ``BASE``. Its line
``i`` (0 to ``SIZE``-1) has address ``BASE + i``. Each ring has a head (a line index,
a slot and an expected phase). Enabling a ring sets the head to line 0, slot 0,
expected phase 1. A slot is new when its phase bit equals the expected phase.

Descriptors are delivered in ring order, each exactly once. The engine delivers the
head slot when it sees it new, then moves the head to the next slot. After slot 3 the
head moves to slot 0 of the next line, and after line ``SIZE``-1 to line 0 with the
expected phase inverted. An old slot stops delivery for the ring until a later copy
of that line shows it new. Descriptors of different rings are delivered in any
interleaving.

Software keeps to these rules, and the outcome of breaking them is undefined:
rings do not overlap, ``BASE`` is a line address, ``SIZE`` is at least 2 and at most
4095, the window (register ``CTRL``) is less than ``SIZE``, and the producer does not
write a slot that the engine has not yet delivered in the previous lap.

The engine keeps the head line of every enabled ring and the ``WINDOW`` lines after
it Shared where it can, so that a producer write to them causes a snoop. A head line
is never evicted for another ring's window line. A head line that cannot be held
(every way of its set holds another ring's head line or a line whose read is
pending) is read again every ``INTERVAL`` x 16 cycles until it is held.

A change of ``WINDOW`` applies to an enabled ring from its next head move, at which the
ring fetches the last line of the new window. The lines that a wider window adds at the
change are not fetched ahead of the head, so the window is complete once the head has
moved ``WINDOW`` lines.

Registers
---------

The registers are on APB in the ``apb_pclk`` domain and take effect in the ``clk``
domain. Every access takes several ``apb_pclk`` cycles (wait states). Addresses not
listed complete with ``apb_pslverr`` = 1 and read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D445245
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0402
     - [1:0] ``WINDOW``, lines held after the head (0 to 3); [15:8] ``INTERVAL``, head re-read interval in units of 16 cycles (0 reads as 1)
   * - 0x008
     - ``ECC_INJECT``
     - RW
     - 0
     - [1:0] mode (0 none, 1 one bit, 2 two bits, 3 none); [5:4] bank. A write of a mode of 1 or 2 arms that bank to flip data bit 0 (and bit 1 for mode 2) of the stored copy of the next line it installs. Reads return the fields last written.
   * - 0x00C
     - ``ECC_STATUS``
     - RO, W1C
     - 0
     - [15:0] corrected single-bit errors, [31:16] uncorrectable errors; each counter stops at its maximum. Writing 1 to any bit of a half clears that counter.
   * - 0x010
     - ``GENERATION``
     - RO
     - 0
     - [2:0] current read-tag generation
   * - 0x400 + 16r
     - ``RING_BASE_LO`` (ring r, 0 to 63)
     - RW
     - undefined
     - [31:6] PA[31:6] of ``BASE``
   * - 0x404 + 16r
     - ``RING_BASE_HI``
     - RW
     - undefined
     - [15:0] PA[47:32] of ``BASE``
   * - 0x408 + 16r
     - ``RING_SIZE``
     - RW
     - undefined
     - [11:0] ``SIZE`` in lines
   * - 0x40C + 16r
     - ``RING_CTRL``
     - RW
     - 0
     - [0] enable (RW); read-only: [2:1] head slot, [3] expected phase, [27:16] head line index

Bits outside the listed fields read as 0, and writes to them are ignored. A write to
``RING_BASE_LO``, ``RING_BASE_HI`` or ``RING_SIZE`` of an enabled ring is
ignored and completes with ``apb_pslverr`` = 1. A write of 1 to the enable of an
enabled ring changes nothing. A read of ``RING_CTRL`` returns the head at some cycle
during the access.

Where requests meet
-------------------

Each row gives the outcome where two requests meet on one address or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Snoop to a line that is being installed
     - Either the snoop sees the line held (``hit`` = 1) and the install is undone, or it sees the read pending (``pending`` = 1). In both cases the line is read again after the snoop, and its new descriptors are delivered once.
   * - Snoop to a line that a ring is reading from the cache
     - The ring read returns either the copy from before the snoop or nothing. The line is read again after the snoop.
   * - Snoop to a line with an outstanding read
     - ``pending`` = 1. The returned data is used at most once, and the line is read again as stated for ``pending`` (see Snoop response).
   * - Snoop to a line whose refetch waits for a fill buffer
     - ``hit`` = 0, ``pending`` = 0. The waiting refetch is issued as before, after this response has been transferred.
   * - Read request of a line whose snoop has been accepted and not yet answered
     - The read request is transferred at a later edge than the snoop's response, however long ``lnk_snp_rsp_ready`` stays 0, unless that response has ``pending`` = 1. Such a read's data is used at most once and never installed, and the line is read again after the response, as stated for ``pending``. A refetch therefore never reaches the link ahead of the response to the snoop that caused it.
   * - Eviction of a held line
     - Only lines that are not a ring's head line, have no pending refetch and no outstanding read are evicted. The engine drops them silently and answers a later snoop to them with ``hit`` = 0, including a snoop accepted once the read request of the line that takes the way has been transferred.
   * - Two lines of one ring in flight
     - They may return in any order. Each copy is checked against the head when it is extracted, so descriptors leave in ring order. A copy of a line that is not the head line is dropped, and the line is read from the cache when the head reaches it.
   * - Ring disabled while lines of it are in flight
     - Lines of a disabled ring are dropped. Descriptors already extracted are delivered.
   * - Ring enabled again
     - The head restarts at line 0, slot 0, expected phase 1.
   * - APB access while either reset is active
     - Completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and has no effect (see Resets).

Resets
------

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the APB domain. Each is
synchronized in the engine, and the register handshake must see each reset in both
domains, so each reset must stay low for at least four ``apb_pclk`` cycles (40 ns)
and at least four ``clk`` cycles, with both clocks running. Power-on asserts both
together for at least that long.

``rst_n`` alone:

- every line becomes invalid, every ring is disabled (its ``BASE`` and ``SIZE`` keep
  undefined values), the credits return to 16 and ``CTRL``, ``ECC_INJECT`` and
  ``ECC_STATUS`` return to their reset values;
- every ready output is 0 from the first edge after ``rst_n`` falls until the reset
  has left the engine, and ``lnk_snp_rsp_valid``, ``lnk_rd_req_valid`` and
  ``dsc_valid`` are 0 over the same time;
- snoops accepted before the reset get no response. The link controller completes
  them as misses, which is correct because the engine holds no line after reset;
- reads issued before the reset keep their old generation. Their data is accepted
  after the reset and dropped, and never installed or delivered. A new read request
  whose tag equals that of such a read is not sent before that read's data has been
  transferred, so no tag is used twice at the link, however many resets come
  between. Such a request waits at the head of its bank's requests;
- the read-tag generation advances by one. This holds however soon ``rst_n`` falls
  after ``apb_presetn`` has risen, or ``apb_presetn`` falls after ``rst_n`` has
  risen, as long as the two are never low at the same time.

``apb_presetn`` alone abandons the APB access in progress and changes nothing in the
``clk`` domain: lines, rings, registers and the generation keep their values, and
traffic goes on.

When ``rst_n`` and ``apb_presetn`` are low at the same time, both domains are reset,
the generation is cleared to 0 instead of advancing, and the engine clears its
record of the reads issued before. The link must therefore discard every read that
is outstanding while both resets are low and return no data for it. Once both are
low, they must stay low together for at least four ``clk`` cycles, as at power-on,
because the engine can miss a shorter overlap and would then wait for the data of
reads that the link has discarded.

Both sides of the register handshake between the domains are held in reset while
either reset is active, so that neither reset alone repeats or invents an access.
The APB side sees ``apb_presetn`` end within 3 ``apb_pclk`` edges, and sees
``rst_n`` end within 4 ``clk`` edges and 3 ``apb_pclk`` edges after it rises.
Until then an access completes at once with ``apb_pslverr`` = 1 and has no effect.
An access that is under way when ``rst_n`` falls, that is one whose ``apb_pready``
rises at a later ``apb_pclk`` edge, completes with ``apb_pslverr`` = 1 and
``apb_prdata`` = 0 as well. A fall within a setup time before that edge can go
unseen at it, and the access then completes without the error. So an access that
starts in the first cycle after a reset ends completes either with this error or
normally, and the same access repeated then completes normally.

After ``rst_n`` rises, the ready outputs rise within 8 ``clk`` cycles, and a transfer
offered in the first cycle after the reset ends waits for them.
