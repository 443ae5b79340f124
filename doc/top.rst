Top-level logic
---------------

The top ``manta_dre`` holds the link and descriptor port registers, the snoop
distribution and response merge, the read-request merge, the read-data and
line-return crossbars, the fetch routing, the APB slave with its registers and the
reset synchronizers. Its own flip-flops sit in the north strip, close to the
partition pins that they serve.

Link output ports
~~~~~~~~~~~~~~~~~

The snoop response and read request ports are valid/ready outputs driven by a port
register. Each ready input is taken into its own flip-flop at the pin. A
valid/ready output cannot learn whether its transfer happened before the edge that
makes it, so the ready pin also selects between hold and load at that port's own
valid and data flip-flops, and reaches no other logic.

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
     - 10 bits
   * - ``lnk_rd_req``
     - 4 read requests per bank, sent round-robin
     - 52 bits

The snoop port counts a response as gone one edge after its transfer, when the
registered ready shows it. ``lnk_snp_req_ready`` is 1 while the snoops counted as
outstanding, the snoop in the port register, a snoop taken under the present ready
and one more fit in 11 places (queue, skid register and port register). With
``lnk_snp_rsp_ready`` held at 1 this never lowers ``lnk_snp_req_ready``.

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
     - generation check, read-data crossbar register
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
