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

Run L3: the frozen RTL to GDS
-----------------------------

The bank was built from synthesis on the frozen RTL (commit 985243c), with setup now
repaired to 25 ps past zero at the clock tree and the global route, because the ring
partition had lost 24 ps from the global route's estimate to extraction in its run L2.
Synthesis gave 27,598 cells. The stages, at the slow corner for setup and the fast
corner for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - clock tree (4,045 hold buffers)
     - +29.7
     - +9.2
     - 34,556
     - 54.7%
   * - global route (638 more hold buffers)
     - +25.3
     - +9.4
     - 35,198
     - 54.9%
   * - routed, extracted by the ECO stage
     - +11.3
     - +5.8
     - 35,198
     - 54.9%
   * - sign-off run
     - +9.2
     - +5.2
     - 35,198
     - 54.9%

The global route had no overflow (33.3% of the tracks, M3 the fullest at 51.8%).
Detailed routing, at eight threads this time, converged in seven iterations and 73
minutes, where run L2 had been stopped after its first:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11554.
   [INFO DRT-0199]   Number of violations = 1689.
   [INFO DRT-0199]   Number of violations = 1089.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage then still asked for 6 ps of hold, and with 5.8 ps it resized two cells
and destroyed the wires of their four nets. Its incremental detailed route diverged
exactly as the ring's had in run L2:

.. code-block:: text

   [INFO FLW-0953] ECO changed 2 cells and reroutes 4 nets.
       Completing 20% with 0 violations.
       Completing 30% with 652506 violations.

It was stopped there. The ECO stage now repairs only a real setup or hold miss, so
the routed database went on unchanged to fill, extraction and GDS. Why the router
finds hundreds of thousands of violations in one band of the die after four nets
lose their wires is not known yet, and until it is, ``ECO_REPAIR=0`` keeps the stage
to its report.

The whole ``signoff run`` on this database passed every check but three (after the
pending list was brought up to date and the tied ``rdq_buffer[2]`` was listed under
``[[allow]]``):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 5 pins over; worst place5429/A 0.3311 ns (at most 0.32)
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 2.1086 % (at most 1.5), 14.8 mV at u_tag_pipe.g_way[3].u_tag.u_macro (58.012, 158.784)
   OPEN  record       0 of 1 items passed

LVS, DRC (0 violations), equivalence, crossings, gate-level simulation, both modes'
slack at every corner, the bench, coverage (99.1% and 98.6%) and mutants (26 of 30
and 15 of 20) passed. The power of the workload was 45.5 mW, 39.7 mW of it in the
macros, whose figure is only what their typical views state. The slew misses come from
the final extraction, past the flow's repair on the global route's estimate. The IR
drop sits at the tag macros under the north pins, far from the feed points of the top's
M7 straps and with the macros' current on the partition's M5 and M6 straps alone.

A first look at the divergence: the routed bank database, read in a session of its own
with its fill removed and nothing else changed, was routed again by ``detailed_route``
for one iteration at three threads. The router ran track assignment over every net
from the stored guides and reported 0 violations at 20% and 44 at 30% of the pass, the
point where the ECO's run had jumped to 652,506. The router therefore takes a routed
database as it stands, and the divergence comes from what the ECO stage does before it
(the incremental global route, the repair, the legalization or the wires it destroys).
The next trial adds these steps one at a time.

The ECO stage's divergence
--------------------------

The stage's steps were then replayed one at a time on a copy of the routed bank, with
a DEF written after each. The incremental global route, two resized cells,
``detailed_placement`` (which moved nothing) and the wire destroy changed only the two
cells, their four nets and the removed fill. The extraction at the start of the stage
changed the rest. The DEF of the loaded database held 57,497 of the router's patches
and the DEF written after ``extract_parasitics`` in the same session held 1,271,
with 763,280 lines different. A detailed route after the extraction alone was not run,
so the link to the 652,506 violations rests on this comparison and on the runs below.

The stage now extracts in a session of its own that writes no database
(``ECO_STEP=extract``), and the repair session reads that SPEF. It also measures slew,
clock pin slew at the typical corner, setup and hold, and repairs what misses: slew by
``repair_design``, a clock leaf that also drives macro clock pins by a buffer of their
own, setup and hold by ``repair_timing``. Unchanged cells are locked around
``detailed_placement``, and only nets whose pins changed or whose cells were added,
resized or moved lose their wires. Two trials on the copy, with the bank's 5 slew
misses repaired by 10 buffers:

.. list-table::
   :header-rows: 1

   * - Router's first pass, violations at
     - 20%
     - 30%
     - 50%
     - 70%
     - 90%
   * - run L3's ECO stage
     - 0
     - 652,506
     - stopped
     -
     -
   * - E1, 19 nets routed again
     - 0
     - 121
     - 121
     - 191
     - 278
   * - E2, as E1 with the abutting cells' nets, 42 nets
     - 0
     - 192
     - 192
     - 302
     - 413

The divergence is gone, but both trials stopped late in the first pass on a pin whose
net had not been touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fill_buffers.g_buffer\[2\].data\[238\]$_DFF_P_/SE does not have access point

E2 showed that routing the neighbours' nets again does not help. Until the stage
survives this error, ``ECO_REPAIR`` defaults to 0, so that ``make signoff`` keeps the
routed database as it is. The slew misses of run L3 have no repaired database, and no
sign-off run followed either trial.

Run L4: closer macro straps and a slew margin
---------------------------------------------

Run L3's drop sat on the four tag macros (``fakeram_32x46``, 6.08 x 11.2 um), at 0.8 mW
each, while the 3 mW data macros next to them dropped far less. The voltage file of the
IR check placed the four lowest nodes on the tag macros themselves (0.685 to 0.693 V)
and the nearest cells at 0.697 V, so the drop lay between the macros' M4 supply bars and
the grid. The common macro grid puts an M5 strap every 2.7 um, which gave a tag macro
two or three straps per net. Run L4 sets them 1.08 um apart on the bank
(``MACRO_STRAP_PITCH``), and repairs slew 10% inside the limit (``SLEW_MARGIN``). It ran
from synthesis at 6 threads in a folder of its own, with the same RTL.

The tree and the global route came out as in run L3 (+26.2 and +27.1 ps of setup, +9.7
and +10.0 ps of hold at FF, no overflow, 54.9%). Detailed routing left 12,446, 1,740,
1,269, 52, 17, 17 and 0 violations in 83 minutes. The whole run on this database
(``signoff run signoff/dre_bank.toml -D work=...``) ended:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row dre_bank:electrical: remove the row
   FAIL  slack        35 of 36 items passed
           fail output_setup/func/SS: -0.000404 ns (at least 0), u_line_out.low_data[139]$_DFF_P_/QN to lin_data[139]; 1 of 629 endpoints miss
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row dre_bank:ir: remove the row
   SIGNOFF FAIL dre_bank (not signed off): 26 passed; failed: ir, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - run L3
     - run L4
   * - IR drop, VDD and VSS
     - 2.11% and under 1.5%
     - 0.95% and 0.87%
   * - slew misses at SS
     - 5 pins, worst 0.331 ns
     - none
   * - setup, SS
     - +9.2 ps
     - -0.4 ps (one output against its budget)
   * - hold, FF
     - +5.2 ps
     - +0.3 ps
   * - clock slew at TT
     - under 60 ps
     - 58.6 ps
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - cells, utilization, power
     - 35,198, 54.9%, 45.5 mW
     - 34,989, 54.9%, 45.6 mW

Both the IR drop and the slew are closed; their pending rows described run L3 and now
fail as stale. The new misses are small but real: one output 0.4 ps short of its
budget, and hold at FF with 0.3 ps where the flow aimed at 10 and flat timing at the top
can take up to 6. The ECO stage, which would repair both, was not run on this database.
The top still holds run L3's bank, so none of this reaches the top's figures yet.

Run L5: output registers at their pins
--------------------------------------

Run L4's miss was on ``lin_data[139]``, whose register ``u_line_out.low_data[139]``
global placement had left at (10.7, 165.5) um, 107 um from its pin at (88.8, 194.1).
Its path (``SDFHx1``, ``INVx1``, two ``BUFx2``) took 324 of the 326 ps that the port
budget leaves inside the partition, which assumes a register within 40 um of its pin. On
run L4's placed database, 525 of the bank's output registers stood more than 40 um from
their pins and 389 of its input registers did too.

Run L5 moved each output register farther than 30 um, with the inverters and buffers
between it and its pin, toward the pin until it was 30 um away, right after global
placement (folder ``/var/cache/manta-dre/part/flow/dre_bank``, at four threads, beside
the ring partition):

.. code-block:: text

   [INFO FLW-0915] Moved 592 output registers and 1369 cells to within 30.0 um of their pins.

The tree stage met its margins, but the global route could not clear the rows above and
beside the tag macros (x 40 to 60 um, y 150 to 194 um), which now carried the fill
buffers' data west to east to the moved registers. Overflow stood at 1,686, 732 and 643
after 5, 10 and 15 extra iterations, mostly horizontal:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:23 usage:25 overflow:2
           bbox = (49.0200, 169.2900) - (49.5900, 169.8600) on Layer -

The run was stopped there, and the bank started again from global placement.

Run L6: output paths sized for their wires
------------------------------------------

The registers stay where placement puts them, and after global placement
``flow/dre_bank/output_paths.tcl`` sizes the path from each output register to its
pin: the register becomes an ``SDFHx3``, each inverter an ``INVx4`` and each buffer a
``BUFx4``, all LVT, where they were weaker. The same run has the tree stage's new macro
clock buffers (see the ring partition's run L5) and the reworked ECO stage with
``ECO_REPAIR=1``, then the default.

.. code-block:: text

   [INFO FLW-0915] Sized 2155 cells on the paths of 629 output registers.
   [INFO FLW-0943] u_data_array.g_way\[0\].u_data.u_macro (clk) on clkbuf_macro_1, fed by clknet_4_0__leaf_clk_regs beside the leaf clknet_leaf_213_clk_regs, whose nearest sink is 47.9 um from the pins.
   [INFO FLW-0944] clknet_4_11__leaf_clk_regs: sink slew 48.8 ps before its macro buffers and 44.3 ps after, driver BUFx12_ASAP7_75t_L now BUFx16f_ASAP7_75t_L.

Two of the five feeding nets got a ``BUFx16f``. After the tree no output port was among
the 50 worst setup paths (the 50th at +39.3 ps), where ``lin_data`` had been the worst
in run L4 (+26.2 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - placed
     -
     -
     -
     - 52.7%
   * - clock tree (3,763 hold buffers)
     - +29.1
     - +9.5
     - 34,254
     - 54.9%
   * - global route (708 more hold buffers)
     - +26.9
     - +9.6
     - 34,969
     - 55.2%
   * - routed, extracted by the ECO stage
     - +17.8
     - +4.0
     - 34,969
     - 55.2%

The global route had no overflow after three extra iterations (33.1% of the tracks,
M3 the fullest at 50.9%). Detailed routing at four threads converged in seven
iterations and 2 h 21 min (12,368, 1,820, 1,347, 41, 2, 2 and 0 violations), beside the
ring partition's.

The ECO stage's extraction read the output paths 14 ps better than run L4's final
figure (+17.8 ps against +3.8 ps in the flow, -0.4 ps at sign-off), no flip-flop clock
pin over 60 ps at TT, and hold and slew still to mend:

.. code-block:: text

   [INFO FLW-0951] Routed database: setup 17.8 ps, hold 4.0 ps, 2 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).
   [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
   [INFO RSZ-0046] Found 39 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 32 hold buffers.
   [INFO FLW-0953] ECO (slew, timing) added, resized or moved 43 cells and reroutes 84 nets.

Read at TT on the same extraction in a session of its own, the worst flip-flop clock pin
is at 27.0 ps (``u_fill_buffers.g_buffer[2].data[5]``), where the same reading of run L4
gave 58.6 ps, its sign-off figure. The west data macros' own buffers drive their 48 and
50 um of wire, and the worst macro clock pin is at 83.4 ps (115.5 ps in run L4), which
no limit judges.

.. list-table::
   :header-rows: 1

   * - Figure
     - run L4
     - run L6
   * - worst setup, flow's extraction of the routed database
     - +3.8 ps (``lin_data[139]``, -0.4 ps at sign-off)
     - +17.8 ps
   * - worst hold before the ECO stage's repair
     - +0.3 ps (not repaired)
     - +4.0 ps (32 hold buffers aimed at 8 ps)
   * - flip-flop clock slew at TT
     - 58.6 ps
     - 27.0 ps
   * - hold buffers at the tree and the global route
     - 3,963 and 549
     - 3,763 and 708
   * - utilization, placed and after the global route
     - 52.4%, 54.9%
     - 52.7%, 55.2%

Not finished in this run: the ECO stage's incremental route of the 84 nets (still in
its first iteration, 263 violations at 80% of it, with no DRT-1231, when this record
was written), so the repaired hold, fill, GDS, the final views and the whole ``signoff
run`` are not measured. The ring partition's ECO session of the same flow stopped on a
Tcl error after its last report (see its run L5), which this session is likely to meet
too. The port registers' clock insertion in the physical
implementation document comes from this routed database, whose clock tree the ECO stage
leaves as it is. ``runs/dre_bank_routed.png`` still shows run L3. Neither this run nor the ring
partition's run L5 met DRT-1231, so the stage's new retry (a new session on
``5_eco_retry.odb``) has still not met a real failure. ``make dre_bank-gds
FLOW_WORK=/var/cache/manta-dre/part/flow FLOW_CORES=4`` starts the ECO stage again from
the routed database and goes on to GDS.

Run L6, the ECO stage: a real DRT-1231, and its slew repair
-----------------------------------------------------------

The ECO stage was run again from the routed database (``5_route.odb`` of run L6, flow
of commit ``77bbe81``, ``ECO_REPAIR=1``, four threads). It measured and repaired::

    [INFO FLW-0951] Routed database: setup 17.8 ps, hold 4.0 ps, 2 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).
    [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
    [INFO RSZ-0046] Found 39 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 32 hold buffers.
    [INFO FLW-0953] ECO (slew, timing) added, resized or moved 43 cells and reroutes 84 nets.

Its incremental detailed route found pin access in 6 min 34 s, left 324 and 112
violations after two iterations (24 and 26 min), and stopped in the third on a pin that
it had not touched::

    [ERROR DRT-1231] Pin u_data_array.raw_data\[123\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0960] Attempt 1: pin u_data_array.raw_data\[123\]$_DFF_P_/SE had no access point. 16 nets on and around u_data_array.raw_data\[123\]$_DFF_P_ lost their wires (net6945, _16687_, _16688_, clknet_leaf_23_u_data_array.raw_clock, _05573_, _00024_, net7103, _04900_), and attempt 2 routes again in a new session.

This is the first real DRT-1231 that the stage has met. Attempt 2 (``ECO_STEP=route``, a
new session on ``5_eco_retry.odb``) found pin access in 8 min 56 s and converged in six
iterations and 69 min (461, 118, 110, 1, 1 and 0 violations), then filled, wrote
``5_route.odb`` and extracted it again. So the retry does what it was written for, in
one further session. An earlier start of the same attempt had been stopped at the end of
the previous working session, after the session had deleted the retry database on
reading it, so the whole stage had to run again here; a retry session now deletes it
only once its route has ended.

The repair itself fell short::

    [INFO FLW-0951] Repaired database: setup 18.0 ps, hold 7.9 ps, 21 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).

Setup and hold are as aimed, but the two slew misses became 21, up to 484.7 ps at SS
against 320 ps (``place6224/A``, behind ``load_slew11803``). Each of the 11 buffers that
``repair_design`` added drives the far part of a long net, and the resizer had timed those
new nets with no wire at all: it reported ``EST-0027 no estimated parasitics. Using wire
load models.``, and the kit has no wire load. The stage now makes the placement
estimate first and reads the extraction over it (commit ``422eaa7``). Read on the
repaired database in a session of its own, the extraction alone, the estimate alone and
the estimate with the extraction read over it gave::

    spef only: 21 slew misses, setup 18.02302758687387 hold 7.939399169848078
    estimate only: 24 slew misses, setup 45.317416667136484 hold 1.448452474864941
    estimate then spef: 21 slew misses, setup 18.02302758687387 hold 7.939399169848078

so the extraction still times every net that it holds, and only the nets that a repair
makes or changes are timed on the estimate.

The whole ``signoff run`` of that database (``-j 4``, 3,094 s) passed 27 checks, with
setup +18.0 ps and hold +4.7 ps (``setup_slack_ns=0.018023``, ``hold_slack_ns=0.004731``),
and failed two: ``electrical`` on the 21 slew misses (``place6224/A`` 0.4847 ns against
0.32) and ``slack`` on its pending row, which no longer had a miss under it and is
removed.

Second ECO round, with the estimate
-----------------------------------

The stage of commit ``422eaa7`` ran on the repaired database::

    [INFO FLW-0951] Routed database: setup 18.0 ps, hold 7.9 ps, 21 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).
    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0038] Inserted 13 buffers in 9 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0953] ECO (slew, timing) added, resized or moved 21 cells and reroutes 32 nets.

Pin access took 8 min 11 s and the route converged in six iterations and 65 min (272,
63, 61, 3, 3 and 0 violations), with no DRT-1231::

    [INFO FLW-0951] Repaired database: setup 17.8 ps, hold 8.1 ps, 3 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).

The three misses left are one net, ``load_slew11796`` (a buffer of the first round) to
``place6142`` and ``place6143``, at 328.1 to 334.2 ps against 320 ps. Another round would
cost another hour of routing for 14 ps, so the stage now ends with a step of its own
(``flow/common/eco_swap.tcl``, after an extraction in a session of its own): the driver
of each net still over the limit is swapped to the next faster flavor of the same cell.
The flavors share footprint and pins, so the routed wires stay as they are::

    [INFO FLW-1071] load_slew11796: HB1xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_L
    [INFO FLW-1072] slew misses: 3 before, 0 after 1 flavor swaps

The driver is an ``HB1xp67`` cell, which the flow's list of cells not to use names
(``*xp*``). The flow's load script leaves that list to each stage's own script, and the
ECO stage did not apply it, so the first round's ``repair_design`` could place the cell;
the stage now applies it (``set_dont_use``). The cell stays in run L6's database, where
the sign-off command does not judge the list.

Whole run of the final database
-------------------------------

After the swap, ``finish`` wrote the final database (``6_final_summary.txt``: setup +17.8
ps at SS, hold +8.1 ps at FF on the flow's extraction, no pin over its slew limit), and
the views were written from it one corner a session. The whole ``signoff run`` (``-j 6``,
1,848 s) passed every check::

    PASS  electrical   13 of 13 items passed, 598 s
    PASS  slack        36 of 36 items passed, 599 s
    PASS  clocks       10 of 10 items passed, 1129 s
    PASS  ir           2 of 2 items passed, 1736 s
    PASS  mutants      2 of 2 items passed, 1848 s
    SIGNOFF PASS dre_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - run L4 (whole run)
     - run L6 (whole run, final)
   * - setup and hold
     - -0.4 ps and +0.3 ps
     - +17.8 ps and +5.0 ps
   * - flip-flop clock slew at TT
     - 58.6 ps
     - 27.0 ps (``u_fill_buffers.g_buffer[2].data[5]``)
   * - port register skew at SS, TT and FF (at most 55.6 ps)
     - not recorded
     - 30.8, 28.0 and 27.1 ps
   * - static drop, VDD and VSS
     - 0.43% (old feed points)
     - 0.43% and 0.37% (the top's new feed points)
   * - cell area
     - 4,689.2 um2
     - 4,765.4 um2
   * - power (the workload, typical)
     - not recorded
     - 45.6 mW

Hold at sign-off is 3.1 ps under the flow's own extraction (+8.1 ps), so the 8 ps that
the ECO stage aims for leaves +5.0 ps, 1 ps under the 6 ps that flat timing at the top
may take from a partition. This is listed as open until the flat timing of a routed top
measures it. The port registers' insertion delay in the views of this database is
207.0 to 266.9 ps at SS, 157.0 to 208.4 ps at TT and 128.1 to 175.6 ps at FF from the
partition's ``clk`` pin.

Run L7, the bank rebuilt from the committed flow
------------------------------------------------

The build folder of run L6 was lost with its machine, so ``make dre_bank-gds`` rebuilt
the bank partition on a new machine at four threads, from the flow of commit
``e76c9e8``, beside the ring's rebuild (run L8) and the top's detailed route. Up to the
routed database it repeated run L6: 3,763 and 708 hold buffers at the tree and the
global route, router iterations of 12,368, 1,820, 1,347, 41, 2, 2 and 0 violations (2 h
23 min), and the same reading on the extraction::

    [INFO FLW-0951] Routed database: setup 17.8 ps, hold 4.0 ps, 2 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).
    [INFO RSZ-0038] Inserted 17 buffers in 9 nets.
    [INFO RSZ-0032] Inserted 32 hold buffers.
    [INFO FLW-0953] ECO (slew, timing) added, resized or moved 49 cells and reroutes 90 nets.
    [WARNING FLW-0960] Attempt 1: pin u_data_array.raw_data\[123\]$_DFF_P_/SE had no access point. 16 nets on and around u_data_array.raw_data\[123\]$_DFF_P_ lost their wires (net6945, _16687_, _16688_, clknet_leaf_23_u_data_array.raw_clock, _05573_, _00024_, net7103, _04900_), and attempt 2 routes again in a new session.

The ECO stage now estimates the new nets' wires before its slew repair, so it inserted
17 slew buffers where run L6's first round inserted 11 (and then needed a second round
and a flavor swap). Its incremental route met the same DRT-1231 on the same pin as run
L6. That session was stopped from outside with the end of its working session, and the
retry database (``5_eco_retry.odb``) that the stage keeps until a route ends was routed
again in a new session (attempt 2, at four threads beside the top's detailed route):
426, 134, 121, 1, 1 and 0 violations in 61 minutes, peak 14.3 GB::

    [INFO FLW-0951] Repaired database: setup 18.0 ps, hold 7.9 ps, 0 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).
    [INFO FLW-1072] slew misses: 0 before, 0 after 0 flavor swaps

The estimate under the resizer left no slew miss, so the flavor swap had nothing to do.
``finish`` wrote the final database (``6_final_summary.txt``: setup +18.0 ps at SS, hold
+7.9 ps at FF on the flow's extraction, 35,018 cells, SLVT 0.8%), the views were written
one corner a session, and the whole ``signoff run`` (``make dre_bank-signoff``, four
threads, 2,562 s) passed every check::

    PASS  slack        36 of 36 items passed, 1240 s
    PASS  clocks       10 of 10 items passed, 1909 s
    PASS  ir           2 of 2 items passed, 2038 s
    PASS  drc          3 of 3 items passed, 2400 s
    PASS  mutants      2 of 2 items passed, 2562 s
    SIGNOFF PASS dre_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - run L6 (whole run, final)
     - run L7 (whole run, final)
   * - setup and hold
     - +17.8 ps and +5.0 ps
     - +18.0 ps (SS) and +5.4 ps (FF)
   * - flip-flop clock slew at TT
     - 27.0 ps
     - 27.0 ps (``u_fill_buffers.g_buffer[2].data[5]``)
   * - port register skew at SS, TT and FF (at most 55.6 ps)
     - 30.8, 28.0 and 27.1 ps
     - 31.1, 27.9 and 27.1 ps
   * - static drop, VDD and VSS
     - 0.43% and 0.37%
     - 0.43% and 0.37%
   * - cell area
     - 4,765.4 um2
     - 4,765.6 um2
   * - power (the workload, typical)
     - 45.6 mW
     - 45.6 mW

The DRC check ran the kit's deck on 44 of the die's 220 windows, as in run L6. The port
registers' insertion delay in the views of this database is 207.0 to 266.9 ps at SS,
157.1 to 208.3 ps at TT and 128.3 to 175.6 ps at FF from the partition's ``clk`` pin,
within 0.2 ps of run L6. Hold at sign-off (+5.4 ps) stays under the 6 ps that flat
timing at the top may take from a partition. Run L7 replaces run L6 as the bank's
sign-off figure; its database has no ``HB1xp67`` cell.

Run L9, the port registers balanced after the tree (trial to the global route)
-----------------------------------------------------------------------------

The banks' port registers spread 55.2 ps at SS in the views of run L7's global route and
59.9 ps in its final views, and the top balances its registers at each bank against the
middle of that range. Grouped by the clock gate above them, on run L7's tree
(placement estimate, SS), they were:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - SS, ps
     - FF, ps
   * - no gate (every input port register and 111 output registers)
     - 735
     - 251.7 to 268.4
     - 148.7 to 160.5
   * - ``u_line_out.u_high_gate``
     - 256
     - 255.4 to 270.1
     - 148.9 to 163.5
   * - ``u_line_out.u_low_gate``
     - 256
     - 232.3 to 247.4
     - 135.9 to 150.0

The tree builder balances each gate's tree apart from the rest, and the lower half's
came out 23 ps early. The tree stage now pads every gated group that is more than 6 ps
before the latest group ahead of its gate's clock pin (``flow/common/port_balance.tcl``,
on for the bank with ``PORT_BALANCE``), the pad's cell chosen by trial against the slow
and fast offsets. Run L9 built the bank with it from synthesis to the global route, at
four threads in a build folder of its own, beside the top's detailed route:

.. code-block:: text

   [INFO FLW-0948] u_line_out.u_low_gate.cell was 23.0 ps before u_line_out.u_high_gate.cell at SS: pad port_pad_17315 of BUFx2_ASAP7_75t_L, offsets slow +0.7, fast -0.1 ps
   [INFO FLW-0947] Port registers after the pads: port registers slow 251.7 to 269.6 (17.9), fast 148.0 to 162.6 (14.6) ps

.. list-table::
   :header-rows: 1

   * - Global route
     - run L7
     - run L9
   * - port registers in the views, SS
     - 218.2 to 273.4 ps (55.2)
     - 226.1 to 268.7 ps (42.6)
   * - port registers in the views, FF
     - 136.6 to 181.7 ps (45.1)
     - 141.9 to 177.7 ps (35.8)
   * - setup and hold (flow's estimate)
     - +26.9 ps and +9.6 ps (FF)
     - +25.8 ps and +9.7 ps (FF)
   * - hold buffers, tree and global route
     - 3,763 and 708
     - 3,797 and 660

The range falls by 12.6 ps at SS, not the 19.9 ps of the placement estimate. On the
global route's parasitics (same grouping, SDC with the driving cell, so about 40 ps later
than the views) the gated groups now come out about 13 ps after the ungated ones, and
the upper half alone spreads 28.6 ps (274.8 to 303.4 ps), against 21.3 ps for the
ungated registers: the gated trees are wire-dominated, and the placement estimate under
which they are built and padded reads their wires short. The rest of the range is
therefore the gated trees' own spread and their offset on routed wires, which a balance
at the tree cannot see; a second balance on the global route, as the top's, is the next
step. Run L9 was not routed, and run L7 stays the bank's sign-off.

Run L10, output buffers at their pins (trial to the global route)
-----------------------------------------------------------------

Run F13's worst path left the bank on ``lin_valid``, whose last buffer sat 84.8 um from
its pin (run record Top clock distribution, section "Run F13's worst path, on the views
and flat"). On run L7's final database 162 of the bank's 630 outputs were driven from
more than 20 um away. ``flow/dre_bank/output_paths.tcl`` now has an option,
``OUTPUT_BUFFERS_AT_PINS=1`` (off by default), that moves each output's last buffer to
its pin after the path sizing, leaving the register and the rest of the path where
placement put them. Run L10 built the bank with it from run L7's floorplan to the
global route (four threads, a build folder of its own, the flow of run L9 otherwise):

.. code-block:: text

   [INFO FLW-0915] Sized 2155 cells on the paths of 629 output registers.
   [INFO FLW-0990] Trial: moved 236 output buffers to their pins (236 over 10 um away).

The trial's script was then folded into ``output_paths.tcl`` as it stands, and the
placement stage run again with the option from the same floorplan (message FLW-0916).

.. list-table::
   :header-rows: 1

   * - Global route
     - run L9
     - run L10
   * - outputs driven from over 20 um
     - not counted (run L7: 162)
     - 0
   * - setup and hold at SS (flow's estimate)
     - +25.8 and +12.0 ps
     - +26.0 and +14.6 ps
   * - hold at FF
     - +9.7 ps
     - +9.6 ps
   * - cells, utilization
     - 34,955, 55.2%
     - 34,577, 55.1%
   * - hold buffers, tree and global route
     - 3,797 and 660
     - 3,628 and 471
   * - overflow
     - 0
     - 0
   * - port registers after the pads, SS (placement estimate)
     - 251.7 to 269.6 ps (17.9)
     - 231.4 to 270.3 ps (38.9)
   * - port registers in the slow view of the global route
     - 226.1 to 268.7 ps (42.6)
     - 207.4 to 260.9 ps (53.5)
   * - clock-to-output of ``lin_valid`` at 46 fF, slow view of the global route
     - 476.6 ps (run L7)
     - 481.6 ps

The move costs the bank nothing that the global route can see, and no output is left
behind a long line of its own. The views of a global route give the output pins no
capacitance, so what the move does to the views and to flat timing shows only on a
routed bank. The port registers' spread came out wider than run L9's: the pad chosen
for the lower half (BUFx3 against BUFx2) closed the gated halves' offset, but the
earliest registers (231.4 ps) are not in the lower half, and why they moved was not
traced. Run L10 was not routed; the option stays off, and run L7 stays the bank's
sign-off.

Run L12, the bank with its output buffers at their pins and its port balance
----------------------------------------------------------------------------

The committed flow now has ``OUTPUT_BUFFERS_AT_PINS=1`` by default (commit
``8077f91``), beside the port balance of run L9, and neither has been routed. ``make
dre_bank-gds FLOW_CORES=7`` builds the bank from synthesis with both on a new machine,
beside run L11. Its placement repeated trial L10's:

.. code-block:: text

   [INFO FLW-0915] Sized 2155 cells on the paths of 629 output registers.
   [INFO FLW-0916] Moved 236 output buffers to their pins.
   pass  utilization: 52.7% of the placed core against a target of 52% within 1 point

The global route read setup +26.0 ps and hold +14.6 ps (SS) and +9.6 ps (FF), trial
L10's figures, with 3,628 hold buffers from the tree stage; the port balance read
``slow 231.4 to 270.3 (38.9)`` after its pads. The detailed route converged in seven
iterations (12,057, 1,752, 1,260, 40, 1, 1 and 0 violations) in about 25 minutes. The
ECO stage:

.. code-block:: text

   [INFO FLW-0951] Routed database: setup 21.5 ps, hold 4.0 ps, 0 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).
   [INFO FLW-0953] ECO (timing) added, resized or moved 24 cells and reroutes 48 nets.
   [INFO FLW-0951] Repaired database: setup 21.6 ps, hold 8.0 ps, 0 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).

Its incremental route met no DRT-1231 (141, 88, 86 and 0 violations). The views were
written one corner a session, and the whole ``signoff run`` (``make dre_bank-signoff
FLOW_CORES=7``, 654 s) passed every check::

    PASS  slack        36 of 36 items passed, 194 s
    PASS  clocks       10 of 10 items passed, 503 s
    PASS  drc          3 of 3 items passed, 572 s
    SIGNOFF PASS dre_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +21.6 ps, hold +8.0 ps, cell area 4,732.6 um2, power 45.6 mW at TT.
Run L12 is the bank's sign-off from commit ``8077f91`` on. Its port registers' spread
in the final views was not read in this session, and no top has been built on it.
