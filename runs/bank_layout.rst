Bank clock tree, routing and sign-off
=====================================

Run L1: clock tree and global route on the placed database
----------------------------------------------------------

The first pass took the placed database of run P3 (RTL of commit 48e953d) through the
clock tree and global route, with the tree and repair settings of the physical
implementation document. All nine SRAM clock pins were taken off the clock net before
the tree and hung on leaves of the register tree after it:

.. code-block:: text

   [INFO FLW-0941] Took 9 SRAM clock pins off the clock tree.
   [INFO FLW-0943] u_data_array.g_way\[0\].u_data.u_macro/clk on clknet_leaf_202_clk_regs, 44.5 um from its driver.
   [INFO FLW-0943] u_data_array.g_way\[2\].u_data.u_macro/clk on clknet_leaf_195_clk_regs, 6.4 um from its driver.

The tree of ``BUFx12_ASAP7_75t_L`` buffers, on the M5 clock wire estimate, reached the
registers in 222 to 300 ps at SS and 131 to 190 ps at FF. The two data macros of the
west column were hung 44 and 56 um from their leaf buffers and came out 30 to 45 ps
after the mean register arrival (330 ps at SS). The nearest free-running leaf is that
far because the channel beside their clock pins holds the gated fill-buffer and
write-data registers. The next pass picks the leaf by its nearest flip-flop rather
than by its buffer, which shortens the added wire where a leaf's buffer stands away
from its sinks.

Hold was repaired with a margin of 15 ps, which flagged 4,524 endpoints, most of them
scan ``SI`` pins a few picoseconds inside the margin, and inserted 5,322 hold buffers
(``BUFx2_ASAP7_75t_R``, 3.4% of the area). The ring partition ran out of buffers at the
same margin (see its record), so the margin became 10 ps for both partitions: 6 ps for
flat timing at the top and the rest for the estimate before extraction.

.. code-block:: text

   [INFO RSZ-0046] Found 4524 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5322 hold buffers.
   slow setup: worst 6.2 ps, total 0.0 ps
   fast hold: worst 13.4 ps, total 0.0 ps
   threshold voltage: LVT 12049, RVT 23944, SLVT 266 (0.7 %)

The global route had no overflow, with 34.5% of the tracks used (M2 38.0%, M3 52.5%,
M4 28.1%, M5 35.9%, M6 9.6%). The congestion map shows the densest region around the
tag and check-bit macros under the north pins, where the snoop, fetch and line-output
logic meets, and no hot spot at the mouths of the data-macro channel. Repair on the
global route parasitics found 60 setup endpoints (worst -21.8 ps, on ``lin_data``) and
closed them with three threshold swaps, to +0.7 ps, and 144 hold endpoints, closed to
+9.6 ps.

Detailed routing took 47 minutes for its first iteration and left 12,126 violations,
most of them end-of-line keep-outs (3,531) and shorts (1,226) on M2, which the later
iterations repair. The run was stopped in the second iteration when the RTL was
released, and the bank was started again from synthesis.

Run L2: the released RTL from synthesis
---------------------------------------

The bank was built again from synthesis on the released RTL (commit 6f4b2d4), with the
hold margin of 10 ps, the repair allowed 40% of the cells as buffers, and each SRAM
hung on the leaf with the nearest flip-flop. Synthesis, scan and placement gave the
same six chains of 857 and 858 flip-flops as before.

.. code-block:: text

   [INFO RSZ-0046] Found 3863 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3843 hold buffers.
   slow setup: worst 3.3 ps, total 0.0 ps
   slow hold: worst 11.3 ps, total 0.0 ps
   fast hold: worst 9.1 ps, total 0.0 ps
   threshold voltage: LVT 11569, RVT 22563, SLVT 249 (0.7 %)

The lower margin cut the hold buffers from 5,322 to 3,843. The registers are clocked
206 to 294 ps after the clock port at SS and 119 to 186 ps at FF, macros included. The
west data macros still hang 39 and 46 um from the nearest free-running flip-flop.

The global route had no overflow, with 34.7% of the tracks used (M2 39.5%, M3 54.1%,
M4 30.2%, M5 32.8%, M6 8.6%), and the congestion map is that of run L1:

.. image:: bank_congestion.png

Its repair found 195 setup endpoints and closed them with one threshold swap, to
+0.7 ps on ``lin_data[34]``, and inserted 919 hold buffers on 1,021 endpoints whose
hold had fallen under the margin with the routed clock wires.

Detailed routing took 35 minutes for its first iteration and again left about 12,000
violations, nearly all on M2 (3,471 end-of-line keep-outs, 1,203 shorts):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12183.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0   1203     62    477     18    180     19    121      3      8
   eolKeepOut           0   3471      0    625      0    322      0     33      0      3

At the rate of run L1, the repair iterations would have ended after the time that was
left for this pass, so the run was stopped three minutes into the second iteration.
Its four threads went to the ring partition's sign-off instead, so that one partition
is carried through the ECO stage, GDS, views and sign-off. The bank has no routed
database of the released RTL. Its views for the top were written from the global
route (``VIEW_SOURCE=5_1_grt``), on the route's parasitic estimate.

Not run on the bank: detailed route to the end, the ECO stage, fill, GDS, the final
extraction and report, the final views, IR drop and the sign-off run.

Sign-off on the released RTL
----------------------------

The function group ran on its own (``--only lock,design,bench,coverage,mutants``),
with the bank tested where it stands, as ``dut.u_bank0`` in the top's bench. All twelve
bench runs and coverage passed, and the workload run printed one descriptor per cycle:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 251 s
   FAIL  mutants      1 of 2 items passed, 516 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   figures: bench_desc_per_cycle=1 bench_snoop_latency_max=7 bench_data_latency_max=10

The early run on the placed database of run L2 passed lock, placement, sdc,
constrained and exceptions. The mutant survivors are the bench's to answer. Every
other check waits for the routed database and stands in the pending list.
