Manta-DRE design review
=======================

The plan was reviewed against the requirements before design work began, by working
concrete cases through it: area and pin counts against the floorplan, timing budgets
across the levels and corners, the clock and power plans, and the design's own
hazards. Each row below is a fault shown with its failing case, and the plan was
changed as the fix column says. The last column names the testbench run (``+test=``)
or the flow run that must show that the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Sixteen rings on consecutive 4 KB pages put every head line in bank 0, sets 0 and 16, which have 8 ways between them. Eight rings then hold nothing Shared, their producer writes cause no snoop, and their descriptors are never delivered.
     - The set index is PA[12:8] XOR PA[17:13]. A head line is never evicted for a window line, and a head line that cannot be held is read again every ``INTERVAL`` x 16 cycles until it is held.
     - ``many_rings``: 16 or more rings on page-aligned bases, every descriptor delivered once and in order.
   * - R2
     - high
     - Snoop hits to one bank on consecutive cycles. With the state only in the single-port tag macros, each hit needs a read and a write, so the third snoop of a burst is answered after 9 cycles, over the link's limit of 8.
     - A valid flip-flop per line (128 per bank) qualifies the macro state. A snoop clears the flip-flop, so snoops only read the macros, which are written only at install, and ``rst_n`` clears every line.
     - ``snoop_burst``: back-to-back snoop hits to one bank, ``snoop_latency_max`` at most 8.
   * - R3
     - high
     - Four lines return on consecutive cycles. Extraction takes one descriptor per cycle, so the later lines were sent back to the cache and read again about 10 cycles later. The output went idle, throughput fell below one descriptor per cycle and the data latency reached 16 to 17 cycles.
     - A line queue of four 512-bit entries ahead of extraction. A line is left in the cache only when that queue is full. The 11-cycle bound applies to a line with nothing ahead of it in the line queue or the staging queue.
     - ``workload`` (``desc_per_cycle`` at least 1.0, ``data_latency_max`` at most 11) and ``line_burst``.
   * - R4
     - high
     - One busy ring. The head moved only after its last slot was taken, so the next line's context read still saw the old head and the line was dropped. Each line cost about 12 cycles, 0.33 descriptor per cycle.
     - The context update is bypassed to the next extraction of the same ring, and the window lines are fetched when the head line arrives, so the next line is already queued when the head moves.
     - ``single_ring``: one ring at full rate, ``desc_per_cycle`` held to 1.0.
   * - R5
     - high
     - ``rst_n`` alone in mid-traffic. Reads issued before the reset are still outstanding with tags 0 to 15. After the reset a new read reuses tag 0, and the old data for tag 0 is installed under the new address and delivered as another ring's descriptors. Snoops accepted before the reset lose their responses.
     - Read tags carry a generation that each ``rst_n`` advances and that ``rst_n`` does not clear, so older data is accepted and dropped. Snoops accepted before the reset get no response, and the link controller completes them as misses (Manta-DRE interface, section Resets).
     - ``reset_clk``: ``rst_n`` in mid-traffic, no stale data delivered, and a transfer and an APB access in the first cycle after the reset ends.
   * - R6
     - medium
     - After an odd number of APB accesses, ``rst_n`` alone clears the ``clk`` side of the toggle handshake, which then sees a request and repeats the last register write, possibly enabling a ring again. ``apb_presetn`` alone gives the mirror fault, a spurious access to register 0.
     - Each reset is synchronized into the other domain, both sides of the handshake are held in reset while either reset is active, and accesses in that time complete with ``apb_pslverr``.
     - ``reset_apb`` and ``reset_clk``: each reset alone during APB traffic, and an APB access in the first cycle after each reset.
   * - R7
     - high
     - Revision B moved the descriptor flip-flops 80 um east with their pins. Each moved flip-flop hangs 80 um from its frozen clock leaf, which adds 30 to 50 ps of latency and about 60 ps of slew, over the ASAP7 limits on port-register skew and clock slew that no clock cell may now repair.
     - The descriptor flip-flops stay where the base placed them. Only the port buffers move, with at most one repeater per net.
     - Revision B sign-off with the ``[frozen]`` clock tree, and its report of added and moved instances.
   * - R8
     - medium
     - Setting ``FILL_BUFFERS`` to the value nearest the cell estimate could pick 3, which carries 12 lines per 56 cycles, 0.86 descriptor per cycle.
     - ``FILL_BUFFERS`` is chosen from 4 to 6 only.
     - The bank's synthesis cell count in the run record, and the ``workload`` run's ``desc_per_cycle``.
   * - R9
     - medium
     - At the cut between ``u_ring`` and ``u_bank2`` about 1,420 wires cross the north strip, against about 1,366 usable M4 and M6 tracks in 50 um before straps and cells. Revision B adds descriptor wiring further east.
     - The strip is about 68 um high, with the revision B route reserved. The banks become about 110 x 178 um to keep the outline near 2:1.
     - The first top-level global route, with its overflow and congestion map in the run record.
   * - R10
     - medium
     - The ring partition's macros and about 0.12 um2 per cell fill only 37 to 42% of a 44 x 190 um outline, under its 50% target.
     - The ring partition is about 37 x 178 um, with its width set from the first synthesized area.
     - The placed-utilization check in CI.

Second reading
--------------

The plan was read again for hazards in the line flow and the resets. Each row held
against the plan as written. Where the specification already covered the case, the
fix column says where, and the run named in the last column was added to show it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A snooped head line waits for a fill buffer with only its pending bit set, so its address lives only in the tag macro. A fetch into the same set takes the invalid way, overwrites the tag, and the head line is never fetched again. The ring stops.
     - Already in the specification: a way that is pending, reserved by a fill buffer or under a ring read is never a victim, and a request that finds no free way uses its line once without installing it.
     - ``races``, pending-way phase: a head line snooped with every fill buffer busy, then a fetch into its full set.
   * - S2
     - high
     - The head line's refetch waits for a fill buffer while the next line of the ring is fetched at once and reaches extraction first. Waiting blocks the line queue, and dropping it strands its descriptors, because nothing asks for the held line again.
     - Already in the specification: a queued line that is not its ring's head is dropped, and every head move sends a READ for the new head line, which the bank answers from the cache. The ring partition now drops such lines without spending an extraction cycle on them.
     - ``races``, window-first phase: all eight descriptors of a two-line ring delivered with no further write.
   * - S3
     - high
     - With ``lnk_snp_rsp_ready`` low and ``lnk_rd_req_ready`` high, the refetch of a snooped line reaches the link before the snoop's response. The host can return the data from before the write, which is installed Shared, and later writes cause no snoop.
     - A bank's read request waits in the top until every earlier snoop response of that bank has been transferred, unless the response is ``pending`` = 1, whose read data is never installed (Manta-DRE interface, section Where requests meet).
     - ``races``, response-order phase, and ``backpressure`` and ``out_of_order`` with a host that serves old data until it takes the response. The phase failed on the design before the fix.
   * - S4
     - high
     - An APB reset alone after a ``clk`` reset returns the read-tag generation to 0, so the data of every outstanding read is dropped and its fill buffer waits forever.
     - The case as written was already handled. A window where ``rst_n`` falls within two ``apb_pclk`` cycles after ``apb_presetn`` rises cleared the generation, and was closed: the clear now comes from the overlap of the two pins through a synchronizer of its own. The link discards every read outstanding while both resets are low.
     - ``reset_apb``: ``rst_n``, traffic with reads outstanding, then ``apb_presetn`` alone.
   * - S5
     - medium
     - ``rst_n`` alone with all 16 descriptor credits outstanding. The engine restarts with 16 credits and overflows a receiver that still holds 16 descriptors, or, starting from zero, never starts against an empty receiver.
     - Every ``rst_n`` restarts the credit loop on both sides: the receiver empties and cancels the credits it owes, both sides start from 16, and credits pulsed while the engine is in reset are ignored (Manta-DRE interface, section Descriptor output).
     - ``reset_clk``, credit phase: all credits outstanding and credit pulses during the reset.
   * - S6
     - medium
     - Ring enables kept in the context macros are random at power-up and survive ``rst_n``, so unprogrammed rings read random addresses and old rings stay active with no line held.
     - Already in the specification: the 64 enables are flip-flops that ``rst_n`` clears, outside the context macros, and setting an enable restarts the head.
     - ``registers``, started from random flop and macro contents, and ``reset_clk``: no read request or descriptor until a ring is enabled.

Top clock distribution
----------------------

The clock distribution that replaced run F2's trunk (``doc/physical_top.rst``, Clock
distribution) was reviewed before it was built, against the requirements and the plan
alone, with the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - Pads are gate delay (SS to FF about 1.8) and the banks' stub and port-register insertion is not (278 ps at SS against 185 at FF, 1.5). Balanced exactly at SS, the top's group is 31 ps early at FF. Balanced to the partition's mean, a bank range of 0 to 49 ps with its mean at 39 leaves the top's group at 50 to 70 ps, a spread of 70 ps against 55.6.
     - Elements are balanced on the middle of their range, not the mean, and the last pad is chosen to make the larger of the SS and FF offsets least. The residual (about 10 ps) is in the skew budget, with the partitions' recorded port-register spread.
     - Flat timing, ``boundary_skew`` at SS, TT and FF for every partition, and the balance report (``FLW-1063``) after the tree, the global route and the ECO stage.
   * - C2
     - high
     - Registers are assigned to taps by x and each tap was balanced to its own partition, so the east line-return registers west of 328.4 um would follow the ring partition's target and the rest the bank's: two targets on one bus, and a skew of 24.5 + the difference + 10 ps at ``u_bank2``'s pins.
     - One target for every element: the latest one at SS. The ring partition's stub and every group are padded to it, so the tap a register hangs on sets only its common path.
     - Flat timing, ``boundary_skew`` at ``u_bank2`` and ``u_ring``, and the balance report.
   * - C3
     - medium
     - Gates rejoined to the tap by a hand-built net: a copy at (230, 250) is about 100 um from ``u_bank1``'s tap, which gives about 107 ps of slew on the net against 60 ps at TT.
     - Each tap's gates hang on a gate root that the tree builder buffers with 30 um clusters, and a gate's pads stand at the gate.
     - Clock slew at TT in the ECO stage's report and in the whole sign-off run.
   * - C4
     - medium
     - Revision B moves the descriptor pins 80 um east with the tree frozen. A register that follows its pin hangs 110 um from its leaf (about 107 ps of clock slew); one that stays adds 14 fF, about 74 ps of clock to output at SS.
     - The descriptor port registers stand 40 um east of their base pins, so each revision drives 40 um of wire, and the descriptor outputs keep at least 40 ps of slack at SS in the base.
     - Placed check ``pins/port_flops``, and revision B's whole sign-off run.
   * - C5
     - low
     - A row halo of 4.32 um around the partitions would leave no rows up to y = 200.88 um, so the spine at y = 199.8 um could not be placed there.
     - No change: the halo is 4.32 um beside the partitions and 1.08 um above them, so rows start at 197.64 um and the spine row is on a row boundary. The plan now says so.
     - ``check_placement`` after the clock tree.

