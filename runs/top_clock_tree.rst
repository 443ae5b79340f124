Top-level clock tree
====================

The top's clock tree must clock the registers inside each partition together with the
top's own registers, because every partition port is a flip-flop and each connection
between levels is one hop through the top. A partition's registers are clocked at the
arrival at its ``clk`` pin plus the insertion delay that its timing view states
(``min_clock_tree_path`` and ``max_clock_tree_path``). These runs used the views written
from the partitions' clock tree databases (``4_cts``), whose insertion at the slow corner
is 200 to 277 ps for a bank and 256 to 313 ps for the ring partition.

Partitions on the tree builder's macro tree
-------------------------------------------

With the partitions' clock pins on the clock net, the tree builder put them on its macro
tree together with the 24 clock gates and balanced that tree against the register tree
through the views' insertion delay::

    [INFO CTS-0011]  Clock net "clk" for macros has 29 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1104 sinks.

It then strung several hundred delay buffers ahead of the register tree, 23 ps each::

     1    1.27   10.87   29.30  113.52 ^ delaybuf_779_clk/Y (BUFx12_ASAP7_75t_L)
     1    1.29   10.63   23.56  137.07 ^ delaybuf_780_clk/Y (BUFx12_ASAP7_75t_L)

and the top's registers were clocked at a mean of 5,419 ps at the slow corner, with the
partitions' registers up to 2,162 ps away from them. The partitions' clock pins are
therefore taken off the net before the tree (``flow/manta_dre/pre_cts.tcl``) and hung on a
trunk of their own after it (``flow/manta_dre/post_cts.tcl``). Without them the tree
builder added three delay buffers, and the top's registers were clocked at 406 ps (slow)
and 256 ps (fast).

The partitions' trunk
---------------------

Three trunks were tried, each measured by the offset between a partition's registers
(pin arrival plus the mean of its view's insertion) and the mean arrival at the top's
registers.

.. list-table::
   :header-rows: 1

   * - Trunk
     - Partition pins, slow (ps)
     - Outcome
   * - a second tree builder call on the partitions' net
     - 317 to 412
     - the leaf buffer drove three partitions over 155 um, 362 ps of slew at ``u_bank3/clk``; with ``-distance_between_buffers 60`` the tool crashed in ``placeDummyCell``
   * - repeaters every 80 um from the clock pin eastward
     - 137 (``u_bank0``) to 528 (``u_bank3``)
     - the 390 ps spread needed more delay buffers than the loop allowed
   * - repeaters from the clock pin to the ring partition, then a node midway between the two banks of each side
     - 286 (``u_ring``) to 487
     - kept

With the kept trunk the early partitions receive delay buffers at their clock pins, one
in each round, until every partition is within 12 ps of the latest. A buffer also
unloads the trunk, which speeds up the others, so every round measures again. The
partitions' registers were then about 250 ps later than the top's, and twelve buffers
were put ahead of the top's register tree at the clock pin. The step of one buffer is
measured first and the rest follow at once. The final offsets, from
``FLW-0952`` in the clock tree log of run C3:

.. list-table::
   :header-rows: 1

   * - Partition
     - Clock pin, slow (ps)
     - Offset, slow (ps)
     - Offset, fast (ps)
   * - ``u_bank0``
     - 432.8
     - -9.5
     - +4.9
   * - ``u_bank1``
     - 432.5
     - -9.8
     - +4.6
   * - ``u_ring``
     - 393.4
     - -2.8
     - -7.1
   * - ``u_bank2``
     - 432.9
     - -9.4
     - 0.0
   * - ``u_bank3``
     - 432.6
     - -9.6
     - -0.3

The top's registers are clocked at a mean of 681 ps (slow) and 422 ps (fast). That is
set by the distance from the clock pin on the west edge to ``u_bank0`` and ``u_bank3``
and by the partitions' own insertion, and the port budgets count from it.

Hold
----

Hold repair at the fast corner, with 10 ps of margin, stopped on the default cap on new
buffers in run C2::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4762 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Its worst misses were the input paths. An input has a minimum delay of 0 from the mean
clock arrival, whose reference register shares no clock path with the port register,
so both clock paths are derated in full::

     1    0.6    4.5   10.0  405.5 v input662/Y (BUFx2_ASAP7_75t_L)
                 4.5    0.0  405.5 v u_snoop.request_valid_pin$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                13.5    0.9  457.0 ^ u_snoop.request_valid_pin$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                        0.0  465.0   clock reconvergence pessimism
                             -64.7   slack (VIOLATED)

The clock gates' branches were also measured, because the tree builder balances them
only coarsely. At the slow corner all 24 of them were within 10 ps of the ungated
registers' mean of 391.6 ps, so they were left as they are. With the cap on new buffers
raised to 40%, run C3 repaired hold with 5,143 buffers, of which 3,401 are on input
paths, 1,734 between the top's registers and 8 behind the banks' outputs.

The remaining setup miss of run C3 (-33.7 ps) ran from ``test_mode`` into the clock
gate of the APB request (``clone_1_u_apb.u_request_gate.cell/ENA``). The flow leaves
``test_mode`` and ``scan_en`` free, so it times them into the ``apb_pclk`` domain as a
crossing from ``clk``, bounded at one ``clk`` period from the reference register's
arrival (724 ps). Sign-off holds both pins constant in each mode, where the path does
not exist, so the constraints now drop its setup check in the flow's own mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Partition trunk
     - Worst setup, slow (ps)
     - Worst hold, fast (ps)
     - Hold buffers
     - Cells
   * - C1
     - banks east of the ring mirrored
     - midway nodes, delay rounds capped at 8
     - +1.2
     - +10.0
     - 4,366
     - 23,536
   * - C2
     - unmirrored
     - as C1, 16 delay rounds
     - -31.2
     - -21.8 (stopped, RSZ-0060)
     - 4,762
     - not written
   * - C3
     - unmirrored
     - as C2
     - -33.7 (flow-only crossing)
     - +9.4
     - 5,143
     - 24,370
