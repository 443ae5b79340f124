Top-level logic
---------------

The top ``manta_dre`` holds the link and descriptor port registers, the snoop
distribution and response merge, the read-request merge, the read-data and
line-return crossbars, the fetch routing, the APB slave with its registers and the
reset synchronizers. Its own flip-flops sit in the north strip, close to the
partition pins that they serve.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Function
   * - ``dre_top_reset``
     - ``u_reset``
     - reset synchronizers, partition reset registers, handshake holds
   * - ``dre_top_generation``
     - ``u_generation``
     - read-tag generation, table of reads at the link
   * - ``dre_top_snoop``
     - ``u_snoop``
     - snoop port, bank decode, response merge, response queue, ``lnk_snp_req_ready``
   * - ``dre_top_read_request``
     - ``u_read_request``
     - read-request queues, round-robin merge, ``lnk_rd_req`` port, ``rdq_credit``
   * - ``dre_top_read_data``
     - ``u_read_data``
     - read-data port, tag check, read-data crossbar
   * - ``dre_top_line_return``
     - ``u_line_return``
     - line-return arbiter and return register, with two ``dre_top_line_half``
   * - ``dre_top_fetch_route``
     - ``u_fetch_route``
     - fetch requests to the banks, fetch credits to the ring partition
   * - ``dre_top_descriptor``
     - ``u_descriptor``
     - descriptor port register and credit register
   * - ``dre_top_apb``
     - ``u_apb``
     - APB slave and the ``apb_pclk`` side of the register handshake
   * - ``dre_top_registers``
     - ``u_registers``
     - ``clk`` side of the handshake, top registers, ring register access

Every link and descriptor input is taken by a flip-flop straight from its pin. An
input port register takes the pin every cycle together with a copy of its own ready
flip-flop, and a transfer is the AND of the two, so no gate sits in front of the
port register. Neither input port is stalled behind its port register, because the
banks take every snoop and every fill. The two transfers that can arrive after
``lnk_snp_req_ready`` falls are covered by the response-queue reserve below, and
``lnk_rd_dat_ready`` is 0 only in reset.

Pipelines
~~~~~~~~~

Edges are counted from the edge ``E`` of the transfer at the top-level port, as in the
Pipelines section.

.. list-table:: Snoop, with ``lnk_snp_rsp_ready`` held at 1
   :header-rows: 1

   * - Edge
     - Register
   * - E
     - snoop port register (line and id only, bits [63:50] are not stored)
   * - E+1
     - distribution register: ``snp_valid`` of bank ``line[1:0]``, shared ``snp_line`` and ``snp_id``
   * - E+2 to E+5
     - bank input register to bank response register
   * - E+6
     - merge register, the OR of the four banks' responses gated by their ``rsp_valid``
   * - E+7
     - response port register, ``lnk_snp_rsp_valid`` = 1

A bank answers exactly three edges after its input register, and the distribution
register sends at most one snoop per edge, so at most one bank answers at an edge and
the responses reach the merge register in the order of the snoops.

.. list-table:: Read request, from the bank's ``rdq_valid`` register at edge R
   :header-rows: 1

   * - Edge
     - Register
   * - R+1
     - queue entry of the bank, queue count
   * - R+2
     - request port register (or skid register), tag ``{generation, bank, buffer}`` added; ``rdq_credit`` of the bank set. The entry leaves only once the responses it waits for have left, see Queues and credits
   * - R+3
     - the bank's credit input register

.. list-table:: Read data
   :header-rows: 1

   * - Edge
     - Register
   * - E
     - read-data port register (data, tag, valid and the ready seen by the link)
   * - E+1
     - crossbar register: ``fil_valid`` of bank ``tag[4:3]`` if the tag is that of a read sent since the last ``rst_n``, shared ``fil_buffer`` and ``fil_data``
   * - E+2
     - the bank's fill input register

The path from read data to the descriptor port, through the line-return halves, is
given under Line return.

A fetch request from the ring partition's ``ftq_`` registers reaches the routing
register one edge later, with ``ftq_valid`` set for bank ``ftq_line[1:0]`` only. A
bank's ``ftq_credit`` pulse is registered once and reaches the ring partition's
``ftq_credit[b]``. A descriptor from the ring partition's ``dsc_`` registers is on the
pins one edge later, and ``dsc_credit`` is registered once on its way to the ring
partition.

Link output ports
~~~~~~~~~~~~~~~~~

The snoop response and read request ports are valid/ready outputs driven by a port
register. Each ready input is taken into its own flip-flop at the pin. A
valid/ready output cannot learn whether its transfer happened before the edge that
makes it, so the ready pin, ORed with an empty port, also selects between hold and
load at the port's valid flip-flop and enables one clock gate (``dre_clock_gate``)
that clocks the port's data flip-flops. The pin drives only its own flip-flop and
that OR gate, instead of the hold select of every data bit, which keeps its path
within the 611 ps input budget of revision B. A clock gate is used because it keeps the
data flip-flops at the pins without a second data register behind them.

A skid register behind each port register lets the queue behind it move on without
the ready pin. An entry leaves its queue whenever the skid register is free. If the
port register is held at that edge, the entry waits in the skid register, and one
edge later the registered ready shows whether the port register moved on. The port
register then takes the skid entry before any new one. Valid stays asserted and the
data stays unchanged while ready is 0, and no entry is sent twice or lost.

.. list-table::
   :header-rows: 1

   * - Port
     - Queue behind the skid register
     - Skid register
   * - ``lnk_snp_rsp``
     - response queue of 9 entries, bypassed when empty
     - 12 bits (response and bank)
   * - ``lnk_rd_req``
     - 4 read requests per bank, sent round-robin
     - 52 bits

Queues and credits
~~~~~~~~~~~~~~~~~~

The banks cannot hold a snoop response, so the top reserves room for every snoop
that it accepts. A counter holds the snoops accepted up to the previous edge whose
responses have not been seen to leave. A response is seen to leave one edge after
its transfer, through the registered ready. ``lnk_snp_req_ready`` is set for the next
cycle only if the count, the snoop in the port register, a snoop taken under the
present ready and one more taken under the next ready fit in the 11 places of the
response queue, the skid register and the port register.

.. list-table:: Snoop places at full rate with ``lnk_snp_rsp_ready`` held at 1
   :header-rows: 1

   * - Item
     - Places
   * - snoops counted: accepted at E, counted from E+1 until their response is seen to leave at E+9
     - 8
   * - snoop in the port register
     - 1
   * - snoop that may be taken under the present ready
     - 1
   * - snoop that may be taken under the next ready
     - 1
   * - total, equal to 9 queue entries, the skid register and the port register
     - 11

With one place fewer, ``lnk_snp_req_ready`` would fall at full rate although
``lnk_snp_rsp_ready`` stays 1. With one more snoop admitted, the queue would overflow
once ``lnk_snp_rsp_ready`` stays 0.

A read request must not reach the link ahead of the response to a snoop that its
bank answered before it allocated the request's fill buffer. The merge carries the
bank number beside each response through the queue, the skid register and the port
register. In the cycle after a transfer, while the registered ready shows it,
``u_snoop`` sets ``response_sent`` of the response's bank. ``u_read_request`` counts
for each bank the responses that entered the merge register and have not yet been
reported sent. A request entering the queue copies the count of its bank into its own
wait counter, which each ``response_sent`` of the bank lowers by one. A queue head
takes part in the round-robin when its counter is zero, or one while
``response_sent`` of its bank is set, and its tag is free (see Read-tag
generation). Responses of one bank leave in order, so a counter reaches zero exactly
when the responses ahead of the request have left. Heads of other banks are not held. A bank registers a response one edge after the
snoop acts and a read request no earlier than one edge after the allocation, and the
two never act at one edge, so every response that a request must wait for has
entered the merge register before the request enters its queue.

With ``lnk_snp_rsp_ready`` at 1 the wait costs a refetch nothing. Its snoop's
response leaves at E+8 and is reported in the next cycle, and the refetch reaches
the queue at E+10 at the earliest. A request allocated just after an unrelated snoop
of its bank waits one edge at most. A held request is loaded into the port register
at the edge after the response's transfer at the earliest, and can be transferred
one edge later.

A response is counted from the merge register until the edge after its transfer.
At most 13 are counted for one bank: the merge register, 9 queue entries, the skid
register, the port register and the one being reported. The bank counts and the
wait counters are therefore 4 bits wide.

Each bank holds 4 read-request credits and the top keeps 4 entries for it, so the
queue of a bank cannot overflow. A credit goes back when the request leaves the
queue for the skid or port register. The bank sees the credit three edges after it
sent the request at the earliest, so 4 credits let one bank send a request every
cycle while the port moves.

The descriptor credits (16) and the fetch credits (6 per bank) are held by the ring
partition. The top adds one edge on the way out and one on the way back, which the
credit counts cover.

Line return
~~~~~~~~~~~

One round-robin arbiter chooses among the banks that offer a line and sets
``lin_ack`` as stated under Line return. The data path is split by side of
``u_ring``. The west half (``u_west``) selects between ``u_bank0`` and ``u_bank1``
and the east half (``u_east``) between ``u_bank2`` and ``u_bank3``, each into its own
register, loaded only when one of its banks is granted. One edge later the return
register next to ``u_ring`` takes the half that was loaded. Because the arbiter
grants one bank per edge, the two halves never need the return register at the
same edge, so no half register is ever held and the arbiter needs no back pressure.

A bank given ``lin_ack`` at edge t still shows the same line at t+1 and t+2, so the
arbiter leaves it out at those two edges. A bank therefore gives at most one line
every three edges, and the top takes one line per edge from the four banks.

The split keeps each pair of 512-bit buses on its own side of the ring partition,
and only one 561-bit bus per side crosses to the return register. It adds one
register to the read-data path, as shown below.

.. list-table:: Read data to first descriptor with the half registers
   :header-rows: 1

   * - Edge
     - Level
     - Stage
   * - E
     - top
     - read-data port register
   * - E+1
     - top
     - tag check, read-data crossbar register
   * - E+2
     - bank
     - fill input register
   * - E+3
     - bank
     - line output register
   * - E+4
     - top
     - west or east half register
   * - E+5
     - top
     - return register next to ``u_ring``
   * - E+6
     - ring
     - line input register, context read issued
   * - E+7 to E+9
     - ring
     - line queue, extraction, descriptor output register
   * - E+10
     - top
     - descriptor port register, ``dsc_valid`` = 1

The data path is 10 edges against the limit of 11, so one spare edge remains.

Registers and the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on ``apb_pclk``. The registers ``ID``, ``CTRL``, ``ECC_INJECT``,
``ECC_STATUS`` and ``GENERATION`` are flip-flops of ``u_registers`` in the ``clk``
domain. An address from 0x400 to 0x7FF with bits [1:0] at 0 is passed to the ring
partition as ``cfg_addr`` = ``paddr[9:0]``, one access at a time, and completes with
the ring partition's ``cfg_done``. Any other address, unaligned ones included,
completes with ``apb_pslverr`` = 1 and read data 0 without reaching the ring
partition.

An access crosses as follows:

1. The APB slave takes the setup phase, holds address, write data and direction in
   its request register and inverts the request toggle.
2. The ``clk`` side synchronizes the toggle with ``dre_sync``. When it differs from the
   acknowledge toggle, the request register is copied into the access register, whose
   clock gate is enabled by that comparison.
3. The next edge performs a top register access, or sends ``cfg_valid`` and waits for
   ``cfg_done``. The read data and error go into the response register, and the
   acknowledge toggle is inverted at the same edge.
4. The APB side synchronizes the acknowledge toggle. When it equals the request
   toggle, the response register is copied into ``apb_prdata`` and ``apb_pslverr`` and
   ``apb_pready`` is set for one cycle.

Each held register stays unchanged from its toggle until the other side has answered.
In simulation an access to a top register or a ring register takes the setup cycle and
four cycles of access phase.

Register details that the Manta-DRE interface leaves open:

.. list-table::
   :header-rows: 1

   * - Case
     - Behavior
   * - Write to ``ID`` or ``GENERATION``
     - ignored, completes without error
   * - ``CTRL`` write with ``INTERVAL`` = 0
     - stored as 1, so it reads back as 1
   * - ``ECC_INJECT`` write with mode 1 or 2
     - the stored mode drives ``cfg_inject_mode`` of all banks, and ``cfg_inject_valid`` of the selected bank pulses for one cycle
   * - ``ECC_INJECT`` write with mode 0 or 3
     - stored, no pulse
   * - ``ECC_STATUS`` error pulses
     - the banks' ``cfg_ecc_*`` pulses are registered, then up to four per cycle are added, stopping at 0xFFFF
   * - ``ECC_STATUS`` clear at the same edge as an error
     - the half is cleared and the new errors of that edge are counted

Resets
~~~~~~

``rst_n`` passes through ``dre_sync`` and then one register for each partition and one
for the top's own logic (``top_rst_n``). The six registers carry the same value and
are kept apart with ``keep`` attributes, because synthesis would otherwise merge
them into one flip-flop whose fanout spans the die. Each is placed beside the logic
that it resets. ``apb_presetn`` passes through ``dre_sync`` in the ``apb_pclk``
domain and is used from there without a further register, so that an access
repeated right after an error at the end of the reset already completes. With
``test_mode`` = 1 the synchronizers are bypassed.

The five port flip-flops ``lnk_snp_req_ready``, ``lnk_rd_dat_ready``,
``lnk_snp_rsp_valid``, ``lnk_rd_req_valid`` and ``dsc_valid`` are cleared while the
``rst_n`` pin or ``top_rst_n`` is low, so the pin clears them at the first edge after
it falls, three edges before ``top_rst_n`` resets the rest of the top and the
partitions. A transfer taken at those edges is lost in the reset. Only the fall of
the pin acts on them. When the pin rises, ``top_rst_n`` is still low and keeps them
cleared until the fourth edge, when they are released together with the logic
behind them. This relies on the minimum reset length of four ``clk`` cycles (Manta-DRE
interface, section Resets), since a shorter pulse could end before ``top_rst_n``
falls. The pin reaches these flip-flops without a synchronizer, and its path is
bounded to one ``clk`` period in the constraints. A fall close to an edge is taken
at that edge or the next one, and a transfer allowed in that cycle is lost in the
reset like the others.

Both sides of the register handshake are held while either reset is active. A held
side keeps its toggle at 0, and the APB side answers every access at once with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0. Each domain's reset reaches the other
through ``dre_sync``. Because an ``rst_n`` pulse may be shorter than one ``apb_pclk``
period, the ``clk`` side holds its reset level for the APB side until the APB side
echoes it back through a further ``dre_sync``.

The ``clk`` side still performs an access for up to three ``clk`` edges after
``rst_n`` falls, and its acknowledge and its reset level cross to ``apb_pclk``
through separate synchronizers, so the acknowledge can arrive before the hold. The
``apb_pslverr`` and ``apb_prdata`` flip-flops therefore also take the ``rst_n`` pin,
without a synchronizer, at the edge that completes an access. An access completed
while the pin is low ends with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, whatever
the response register holds. The hold starts at most about 33 ns after the fall
(three ``clk`` edges and three ``apb_pclk`` edges), within the 40 ns for which
``rst_n`` stays low at the least, so every access under way at the fall completes
either while the pin is low or in the hold. The pin's path to these flip-flops is
bounded to one ``clk`` period like its other paths.

.. list-table::
   :header-rows: 1

   * - Event
     - ``clk`` domain
     - APB side of the handshake
   * - ``apb_presetn`` alone
     - logic, registers, lines and generation unchanged. The ``clk`` side of the handshake is held from 2 ``clk`` edges after the APB side sees the reset until 2 ``clk`` edges after it ends; a ring access under way completes in the ring partition without an acknowledge
     - held from the second ``apb_pclk`` edge after ``apb_presetn`` falls to the second edge after it rises. An access under way is answered with an error, and one that starts within two edges of the fall may still take effect
   * - ``rst_n`` alone, low for at least four ``apb_pclk`` periods
     - reset as stated in Manta-DRE interface, section Resets. Generation advanced by one at the third edge after ``rst_n`` falls
     - held from about two ``apb_pclk`` edges after the ``clk`` side is reset until 3 ``clk`` and 2 ``apb_pclk`` edges after ``rst_n`` rises. An access under way completes with an error
   * - ``rst_n`` alone, shorter
     - as above
     - held as above, but the hold ends only after the echo has returned, up to about six ``apb_pclk`` periods after ``rst_n`` falls
   * - both together, overlapping for at least four ``clk`` cycles
     - reset, generation and table of reads at the link cleared
     - held until both have ended

Read-tag generation
~~~~~~~~~~~~~~~~~~~

The generation is a 3-bit register in the ``clk`` domain without a reset of its own.
It advances by one at the edge after the synchronized ``rst_n`` is first seen low,
once for each assertion of ``rst_n``. It is cleared while ``top_rst_n`` is low and
the OR of the two reset pins, taken through its own ``dre_sync`` into the ``clk``
domain, is 0, so only an overlap of the two resets at the pins clears it. The APB
reset as seen through the ``apb_pclk`` synchronizer would not do, because it stays
active for up to two ``apb_pclk`` periods after ``apb_presetn`` rises, and an
``rst_n`` in that time would clear the generation while the link still returns reads
tagged with the old one. ``apb_presetn`` alone never changes it. Each read request
carries the generation current when it enters the skid or port register.

The link may hold a read through any number of resets, so after eight of them a
generation alone would repeat a tag that is still outstanding. ``u_generation``
therefore also records every read at the link.

.. list-table::
   :header-rows: 1

   * - Table
     - Bits
     - Set
     - Cleared
   * - outstanding
     - 192, one per tag (8 generations, 4 banks, 6 buffer codes)
     - one edge after the request's transfer, from a copy of the port's valid flip-flop and the registered ready
     - one edge after the data's transfer, and all bits together with the generation
   * - current
     - 24, one per bank and buffer
     - as outstanding
     - one edge after the transfer of data of the current generation, and by ``top_rst_n``

Six buffer codes cover the largest ``FILL_BUFFERS``. The outstanding table is not
reset by ``rst_n`` alone. A queue head takes part in the merge only while the
outstanding bit of its tag in the current generation is 0, so a request whose tag is
still held by a read from before a reset waits for that read's data. Heads of other
banks are not held. The bits of the current generation reach the queues through a
register (``tag_busy``), one edge late. That delays a request by an edge at most,
because the generation changes only in reset, and a bit that is set later belongs to
a fill buffer that the bank does not request again before its data has returned.

Read data is passed to a bank only when its generation is the current one and its
current bit is set. Data of a read from before the last ``rst_n`` is dropped even
when its generation has come round again, because no new read with its tag is sent
before it has returned. A request transferred at the edge at which the pin clears
``lnk_rd_req_valid`` is recorded one edge later, before ``top_rst_n`` clears the
current bits, so its data is dropped as well.

Clock gates and scan
~~~~~~~~~~~~~~~~~~~~

Wide registers that load only with their data use ``dre_clock_gate``, with
``scan_en`` as its scan enable.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Enable
   * - snoop distribution (``snp_line``, ``snp_id``)
     - 50
     - snoop in the port register
   * - read-request queue entry, 16 of them
     - 47
     - ``rdq_valid`` of the bank and the entry at the queue tail
   * - snoop response port data and its bank
     - 12
     - ``lnk_snp_rsp_ready`` or the port register empty
   * - read request port data
     - 52
     - ``lnk_rd_req_ready`` or the port register empty
   * - read-data crossbar (``fil_buffer``, ``fil_data``)
     - 515
     - read data in the port register whose tag passes the check
   * - line-return half register, 2 of them
     - 561
     - grant to one of the half's banks
   * - line-return register
     - 561
     - a half register loaded at the previous edge
   * - fetch routing (``ftq_kind``, ``ftq_ring``, ``ftq_line``)
     - 50
     - ``ftq_valid`` of the ring partition
   * - APB request register
     - 45
     - start of an access
   * - APB read data
     - 32
     - completion, or a held handshake
   * - access register (``clk`` side)
     - 45
     - a new request toggle
   * - response register (``clk`` side)
     - 33
     - completion of an access

The top's own scan chains are ``scan_in[4:0]`` and ``scan_out[4:0]`` for ``clk`` and
``scan_in[5]`` and ``scan_out[5]`` for ``apb_pclk``. They are stitched after
synthesis, so the RTL ties those outputs to 0 and leaves those inputs open. The
partition chains run from the top-level pins straight to the partition ports and
back, as in the chain table.
