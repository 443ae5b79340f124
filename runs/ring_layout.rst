Ring clock tree, routing and sign-off
=====================================

Run L1: clock tree and global route on the placed database
----------------------------------------------------------

The first pass took the placed database of run P4 (RTL of commit 48e953d) through the
clock tree and global route. The eight clock pins of the four two-port macros were
hung on leaves of the register tree 5.6 to 8.0 um from their buffers.

With a hold margin of 15 ps the repair flagged 5,717 endpoints and stopped at the
resizer's buffer limit, with every endpoint already met by at least 7.9 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 5717 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6185 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Every scan flip-flop's ``SI`` pin is a hold endpoint in the flow, where ``scan_en`` is
free, and a chain link from ``QN`` to the next ``SI`` has a few picoseconds of hold
slack before any margin. The margin became 10 ps (6 ps for flat timing, the rest for
the estimate before extraction) and the repair was allowed 40% of the cells as
buffers. The tree was built again:

.. code-block:: text

   [INFO RSZ-0032] Inserted 5117 hold buffers.
   slow setup: worst 4.3 ps, total 0.0 ps
   slow hold: worst 11.2 ps, total 0.0 ps
   fast hold: worst 9.8 ps, total 0.0 ps
   threshold voltage: LVT 10785, RVT 23032, SLVT 194 (0.6 %)

The registers' clock arrival spread over 277 to 370 ps at SS (92.5 ps) and 167 to
222 ps at FF (55.0 ps). The line queue's entry registers sit behind twelve clock gates
and are the early end, the staging output registers the late one.

The global route had no overflow, with 38.3% of the tracks used. M3 carries the
most (64.4%), because the 512-bit line bus runs north to south from the pins to the
line queue. M6 is nearly free (1.2%). The repair on global-route parasitics closed
three setup endpoints (+2.4 ps) and 224 hold endpoints with 223 buffers.

Detailed routing took 37 minutes for its first iteration and left 10,192 violations,
again mostly end-of-line keep-outs (3,165) and shorts (1,007) on M2. The run was
stopped when the RTL was released, and the ring partition was started again from
synthesis.

Run L2: the released RTL from synthesis
---------------------------------------

The ring partition was built again from synthesis on the released RTL (commit
6f4b2d4). It now has 5,932 flip-flops in five chains of 1,186 and 1,187, and the
two-port macros hang 4.2 to 5.6 um from the nearest flip-flop of their leaf.

.. code-block:: text

   [INFO RSZ-0094] Found 246 endpoints with setup violations.
   [INFO RSZ-0046] Found 4802 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5202 hold buffers.
   slow setup: worst 0.7 ps, total 0.0 ps
   slow hold: worst 10.5 ps, total 0.0 ps
   fast hold: worst 9.9 ps, total 0.0 ps
   threshold voltage: LVT 11165, RVT 23824, SLVT 315 (0.9 %)

The hold buffers add 6.8% to the area and take the utilization to 57.3%, against
50.1% placed. The clock reaches the registers 274 to 369 ps after the port at SS
(94.9 ps of spread, the staging macros at the late end) and 165 to 224 ps at FF.

The global route had no overflow, with 39.2% of the tracks used (M2 46.9%, M3 66.6%,
M4 20.6%, M5 40.8%, M6 0.9%):

.. image:: ring_congestion.png

Its repair closed 22 setup endpoints (+1.4 ps, at the clock gate of a line queue
entry) with 18 resized cells and inserted 136 hold buffers.

Detailed routing converged in four iterations, in about two hours on four
threads, the first one taking about 40 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
   * - 1
     - 10,609
   * - 2
     - 1,451
   * - 3
     - 1,018
   * - 4
     - 0

Fill followed and wrote ``5_route.odb``. The ECO stage then extracted it and read,
over both corners:

.. code-block:: text

   [INFO FLW-0951] Routed database: setup -22.5 ps, hold 3.0 ps.

So the routed wires cost 24 ps of setup against the global route's estimate, and
hold is 3 ps under the 6 ps that flat timing at the top may take. The ECO stage was
stopped there, at the end of the time for this pass, before its repair. The paths
behind both figures were not read. Not run: the ECO repair, the final extraction and
report, GDS, the final views, IR drop and the logic, timing, layout and deck checks of
sign-off.

Sign-off on the released RTL
----------------------------

The function group ran on its own (``--only lock,design,bench,coverage,mutants``),
with the ring partition tested as ``dut.u_ring`` in the top's bench:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 228 s
   FAIL  mutants      1 of 2 items passed, 432 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The survivors (for example ``u_fetch.finished`` with ``fetch_left == 1 && fetch_go``
stuck at 1, and ``u_marks.read_owed`` with its reset condition stuck at 0) are the
bench's to answer. An early run on the placed database stopped before any check,
because the project then held two pending lists (``tb/pending`` and
``signoff/pending``), which sign-off refuses.

ECO stage on the routed database
--------------------------------

The ECO stage (``make dre_ring-eco``) was run once on run L2's routed database. It
extracted the routed wires, found the misses and repaired them:

.. code-block:: text

   [INFO FLW-0951] Routed database: setup -22.5 ps, hold 3.0 ps.
   [INFO FLW-0953] ECO changed 40 cells and reroutes 103 nets.

Its incremental detailed route did not converge. The router reported 553,736
violations at 50% of its first pass and 894,218 at 70%, against 10,609 for the whole
first iteration of the full route, so it was stopped. The ECO's wire handling (which
nets lose their wires and which guides are kept) is the next thing to read before it
runs again. No final database, GDS or picture of the routed ring exists yet.

Run L3: the frozen RTL to GDS
-----------------------------

The ring partition was built from synthesis on the frozen RTL (commit 985243c), 1152
sites wide instead of 1004, a width set from run L2's routed area so that the routed
partition stands at 50%. Synthesis gave 28,802 cells, and setup was repaired to 25 ps
past zero.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - clock tree (4,970 hold buffers)
     - +27.5
     - +9.5
     - 35,383
     - 50.0%
   * - global route (180 more hold buffers)
     - +25.7
     - +9.8
     - 35,563
     - 50.1%
   * - routed, extracted by the ECO stage
     - +13.5
     - +2.1
     - 35,563
     - 50.1%

The global route had no overflow (30.4%, M3 at 52.7%). Detailed routing at four
threads converged in seven iterations and 131 minutes (11,270, 1,684, 1,140, 67, 3, 3
and 0 violations). The routed database met setup and hold, so the ECO stage left it as
it was, and fill, extraction and GDS followed. The routed wires cost 12 ps of setup
against the global route, half of run L2's 24 ps, so the 25 ps of margin held.

The whole ``signoff run`` on this database passed 27 checks, among them LVS, DRC (0
violations), equivalence, crossings, gate-level simulation, slack in both modes at
every corner (+13.5 ps setup, +2.1 ps hold), IR drop (1.38%), coverage and mutants (28
of 30 and 18 of 20). It left one check open:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 78.986 ps (at most 60), u_config.access_data[2]$_DFFE_PP_/CLK; 13 of 5932 pins over

All 13 pins hang on one leaf, ``clknet_leaf_40_clk_regs``. Besides its 14 flip-flops it
drives the write and read clock pins of the staging macro ``u_staging.u_high``, which
the flow hangs on the leaf with the nearest flip-flop after the tree is built
(``flow/common/post_cts.tcl``). The tree had sized that leaf for its flip-flops alone,
so the macro's pins slow its edge for everything on it. The fix is to give each hung
macro a buffer of its own on the leaf, ahead of the timing repair, and it needs a new
clock tree stage. The ECO stage cannot mend it, since it repairs only setup and hold.

ECO trial on the routed database
--------------------------------

The reworked ECO stage (see the bank's record) was run with ``ECO_REPAIR=1`` on a copy
of run L3's routed database, at the slow, fast and typical corners. It measured 13
flip-flop clock pins over 60 ps at the typical corner and found three leaves that also
drive macro clock pins over the limit (``clknet_leaf_40_clk_regs``, ``_30_`` and
``_99_``). Each macro's pins got a ``BUFx12`` of their own beside them. The later macro
clocks then opened 43 hold misses, which took 36 hold buffers. Those nets had no wires
yet, so their hold was timed on wire-load estimates. The stage reported:

.. code-block:: text

   [INFO FLW-0951] Routed database: setup 13.5 ps, hold 2.1 ps, 0 slew misses, 13 flip-flop clock pins over 60.0 ps at typical (worst 79.0 ps).
   [INFO FLW-0953] ECO (clock slew) added, resized or moved 39 cells and reroutes 78 nets.
   [INFO FLW-0951] Repaired database: setup 13.4 ps, hold -4.8 ps, 0 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).

The incremental route found pin access in 8 minutes and left 257, 131, 131 and 0
violations in about 45 minutes, with no DRT-1231. Fill and GDS followed
(``do-finish``, ``do-gds``), and the whole run on the copy
(``signoff run signoff/dre_ring.toml -D work=...``) ended:

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.004828 ns (at least 0), u_config.access_data[4]$_DFFE_PP_/QN to u_context.u_base.u_macro/wdata_in[47]; 4 of 12229 endpoints miss
   FAIL  clocks       fail pending/*: nothing fails under the pending row dre_ring:clocks: remove the row
   SIGNOFF FAIL dre_ring (not signed off): 27 passed; failed: slack, clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - run L3
     - L3 with one ECO round
   * - clock slew at TT
     - 79.0 ps, 13 pins over
     - 53.2 ps, 0 over
   * - setup, SS
     - +13.5 ps
     - +13.4 ps
   * - hold, FF
     - +2.1 ps
     - -4.8 ps (4 endpoints, into ``u_context.u_base``)
   * - DRC, LVS, IR drop
     - 0, pass, 1.38%
     - 0, pass, 1.38%
   * - cells, utilization
     - 35,563, 50.06%
     - 35,602, 50.10%

The clocks check failed only on its pending row, which still describes run L3, the
database that the top holds. The hold miss is on a capture clock behind the new buffer
on ``clknet_leaf_30_clk_regs``. A second ECO round ran on a further copy, with those
nets now timed on their extracted wires. It found 80 endpoints under the 6 ps hold
margin, added 43 hold buffers and routed 134 nets again, leaving 168, 79, 67, 3 and 0
violations in 55 minutes:

.. code-block:: text

   [INFO FLW-0951] Routed database: setup 13.4 ps, hold -4.8 ps, 0 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).
   [INFO FLW-0953] ECO (timing) added, resized or moved 67 cells and reroutes 134 nets.
   [INFO FLW-0951] Repaired database: setup 14.1 ps, hold 5.4 ps, 0 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).

Fill and GDS followed, and the whole run on this copy ended with every check passed
but one, the clocks check on its stale pending row:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row dre_ring:clocks: remove the row
   SIGNOFF FAIL dre_ring (not signed off): 28 passed; failed: clocks

Setup is +14.1 ps, hold +5.4 ps at FF, clock slew 53.2 ps, IR drop 1.38%, DRC 0, with
35,669 cells at 50.2%. The row stays, because it describes run L3, whose database the
top holds and whose clock slew is still 79 ps. Once the top takes this database, the
row goes and the partition can pass. The hold left (5.4 ps) is just under the 6 ps that
flat timing at the top can take.
The top still holds run L3's ring.

Run L5: a clock buffer for each macro
-------------------------------------

Run L3's clock slew came from the tree stage, so run L5 fixes it there and builds the
ring partition again from synthesis (RTL of commit 985243c, folder
``/var/cache/manta-dre/part/flow/dre_ring``, ``make dre_ring-gds
FLOW_WORK=/var/cache/manta-dre/part/flow FLOW_CORES=4``). ``flow/common/post_cts.tcl``
no longer connects a macro's clock pins to the leaf with the nearest flip-flop. It gives
each macro a ``BUFx12`` of its own beside that leaf's buffer, fed by the same net, so the
macro is clocked at the depth of the leaf's flip-flops and its two 25 fF clock pins load
only the new buffer. The feeding net's driver is made stronger where its sinks' slew
rises by more than 3 ps, which none of the ring's four needed:

.. code-block:: text

   [INFO FLW-0943] u_staging.u_high.u_macro (wclk, rclk) on clkbuf_macro_3, fed by clknet_5_21__leaf_clk_regs beside the leaf clknet_leaf_40_clk_regs, whose nearest sink is 5.4 um from the pins.
   [INFO FLW-0944] clknet_5_21__leaf_clk_regs: sink slew 26.6 ps before its macro buffers and 28.2 ps after, driver BUFx12_ASAP7_75t_L now BUFx12_ASAP7_75t_L.

An ECO round that hung a buffer by the macro's pins on the leaf itself (the trial on
run L3's copy) clocked the macros a buffer later than their flip-flops and opened 43
hold misses into them. Here the tree stage's hold repair sees the final clock, and no
later round is needed for it.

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
     - 45.3%
   * - clock tree (4,899 hold buffers)
     - +27.5
     - +10.0
     - 35,316
     - 49.9%
   * - global route (158 more hold buffers)
     - +25.1
     - +10.0
     - 35,475
     - 50.0%
   * - routed, extracted by the ECO stage
     - +5.3
     - +4.4
     - 35,475
     - 50.0%

The global route had no overflow (30.4% of the tracks). Detailed routing at four
threads converged in seven iterations and 2 h 12 min (10,854, 1,641, 1,090, 48, 2, 2
and 0 violations). The ECO stage's extraction then read no flip-flop clock pin over
60 ps at TT, where run L3 had 13 at up to 79 ps:

.. code-block:: text

   [INFO FLW-0951] Routed database: setup 5.3 ps, hold 4.4 ps, 0 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).

Read at TT on the same extraction, in a session of its own, the worst flip-flop clock
pin is at 29.5 ps (``u_line_queue.g_entry[3].head_address[33]``), and the worst macro
clock pin at 46.7 ps. The same reading on the bank of run L4 gave 58.6 ps, the figure of
its sign-off run, so it measures what sign-off measures. The ECO stage adds no clock
cell here, so the final database keeps these slews.

.. list-table::
   :header-rows: 1

   * - Figure
     - run L3
     - run L5, routed
   * - flip-flop clock slew at TT
     - 79.0 ps, 13 pins over 60 ps
     - 29.5 ps, none over
   * - setup, hold (extracted by the ECO stage)
     - +13.5 ps, +2.1 ps
     - +5.3 ps, +4.4 ps routed, +5.6 ps, +6.7 ps repaired
   * - utilization, placed and after the global route
     - 50.1% (routed)
     - 45.3%, 50.0%

Setup is 8 ps less than run L3's +13.5 ps and still above the ECO stage's 5 ps margin.
Hold was under its 8 ps margin, so the stage repaired it (``ECO_REPAIR`` was 1 by
default when the run started, and is 0 again until a run completes the stage on both
partitions):

.. code-block:: text

   [INFO RSZ-0046] Found 42 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   [INFO FLW-0953] ECO (timing) added, resized or moved 38 cells and reroutes 76 nets.

Its incremental detailed route found pin access in 8 min 52 s and converged in four
iterations and 52 min (197, 135, 135 and 0 violations), with no DRT-1231. The stage
filled the database, wrote it over ``5_route.odb`` and extracted it again:

.. code-block:: text

   [INFO FLW-0951] Repaired database: setup 5.6 ps, hold 6.7 ps, 0 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).
   Error: eco.tcl, 326 Invalid method. Must be one of: configure cget -acquire -disown -delete getName ...

The session then stopped on a Tcl error after its last report, on a method called on a
net object, so ``make dre_ring-gds`` ended there although the repaired database had
been written. The stage's script had been changed by other work on the top's clock
balance while this run was going, and the line that failed was not traced. The
remaining steps of the ``dre_ring-gds`` target (``finish``, the final summary and the
picture) were run with the same commands by hand.

Hold at 6.7 ps is under the 8 ps that the stage aims for, because the repair timed the
new buffers' nets on estimates, but over the 6 ps that flat timing at the top can take.
The final database has 35,513 cells at 50.0%, setup +5.6 ps at SS and hold +6.7 ps at
FF on its final extraction (``6_final_summary.txt``), and ``runs/dre_ring_routed.png``
now shows it. Not done by the end of this run: the views from the final database and
the whole ``signoff run`` (started, not finished), so the ring partition has no
sign-off verdict from run L5.

The flip-flop clock slew of run L3 is closed in the tree stage, as the routed database
shows. What stays open is the sign-off run, the ECO stage's error after its report,
and the placed utilization (45.3% against 50%, see the physical implementation
document).

Run L5, whole sign-off run
--------------------------

The whole ``signoff run`` of the final database of run L5 (``-j 3``, 43 minutes) passed
28 checks and failed one item, the pending row that still described run L3's clock
slew::

    FAIL  clocks       10 of 11 items passed, 2141 s
            fail pending/*: nothing fails under the pending row dre_ring:clocks: remove the row
    SIGNOFF FAIL dre_ring (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The row is removed. Its figures, against run L3:

.. list-table::
   :header-rows: 1

   * - Figure
     - run L3
     - run L5
   * - setup, hold (sign-off)
     - +13.5 ps, +2.1 ps
     - +5.6 ps, +6.7 ps
   * - flip-flop clock slew at TT
     - 79.0 ps
     - 29.5 ps
   * - port register skew, SS, TT, FF
     - not recorded
     - 20.8, 16.3, 14.1 ps (at most 55.6)
   * - clock arrival at the registers, SS, TT, FF
     - not recorded
     - 276.0, 206.0, 166.8 ps
   * - static drop, VDD and VSS, fed by the top's new grid
     - 1.38%, 1.18% (old grid)
     - 1.07%, 0.81%
   * - DRC, LVS, equivalence, gate-level simulation, mutants
     - pass
     - pass (mutants 29 of 30 and 19 of 20)

The second whole run on the same database, with the row removed (``signoff run
signoff/dre_ring.toml -j 4``, 1,969 s), passed every check::

    PASS  clocks       10 of 10 items passed, 1596 s
    PASS  ir           2 of 2 items passed, 1750 s
    PASS  drc          3 of 3 items passed, 1905 s
    PASS  mutants      2 of 2 items passed, 1964 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS dre_ring: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``setup_slack_ns=0.005559``, ``hold_slack_ns=0.00668``, ``power_mw=34.478`` and
``cell_area_um2=4912.9`` among its figures (``runs/signoff.csv``). Run L5 is the ring
partition's final database, and its views (one corner a session, from the SDC without a
driving cell) were written from it for the top's run F6. The port registers' clock
arrival in those views is 143.0 to 160.9 ps at FF, 174.6 to 194.0 at TT and 228.3 to
251.2 at SS, measured from the partition's ``clk`` pin (``dre_ring_CORNER_port_clock.txt``).
The placed utilization, 45.3% against 50%, stays open (see the physical implementation
document).

Run L8, the ring rebuilt from the committed flow
------------------------------------------------

The build folder of run L5 was lost with its machine, so ``make dre_ring-gds`` rebuilt
the ring partition on a new machine at four threads, from the flow of commit
``e76c9e8`` (the flow of run L5 with the ECO stage's later changes: the resizer's wire
estimate, the retry and the flavor swap step), beside the bank's rebuild and the top's
detailed route. The router repeated run L5's iterations (10,854 violations in the
first, then 1,090 in the third, 48, 2, 2 and 0), in 2 h 10 min. The ECO stage:

.. code-block:: text

   [INFO FLW-0951] Routed database: setup 5.3 ps, hold 4.4 ps, 0 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).
   [INFO RSZ-0032] Inserted 39 hold buffers.
   [INFO FLW-0953] ECO (timing) added, resized or moved 39 cells and reroutes 78 nets.
   [INFO FLW-0951] Repaired database: setup 5.6 ps, hold 7.8 ps, 0 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).
   [INFO FLW-1072] slew misses: 0 before, 0 after 0 flavor swaps

Its incremental route (207, 142, 140 and 0 violations) met no DRT-1231. The final
database holds 35,514 cells at 50.0% of the core after routing, 1.1% of them SLVT. The
views of the final database (``make dre_ring-views``) give the port registers the same
clock arrival as run L5's, within 0.1 ps: 228.2 to 251.2 ps at SS and 143.0 to 160.9 ps
at FF. The views of the global route, from which the top's run F11 started, put them
26.6 ps later at SS (mean 263.1 against 236.5 ps) and 17.3 ps later at FF; the top's
ECO stage balances on the final views.

Its whole run (``make dre_ring-signoff``, ``signoff run signoff/dre_ring.toml -j 4``,
signoff 1.6d, 41 minutes beside the bank's ECO stage and the top's detailed route)
passed every check::

    PASS  lvs          7 of 7 items passed, 254 s
    PASS  slack        36 of 36 items passed, 1566 s
    PASS  ir           2 of 2 items passed, 1985 s
    PASS  clocks       10 of 10 items passed, 2040 s
    PASS  drc          3 of 3 items passed, 2352 s
    SIGNOFF PASS dre_ring: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``setup_slack_ns=0.005577``, ``hold_slack_ns=0.007763``, ``power_mw=34.478`` and
``cell_area_um2=4911.9``: run L5's figures within 0.1 ps of setup, and hold 1.1 ps better
(the ECO stage's hold repair now aims at 8 ps). The ring partition's sign-off thus
rebuilds from the committed files.

Run L11, a core of 1044 sites for 50% placed utilization
--------------------------------------------------------

Runs L5 and L8 placed the ring partition at 45.3% of a core of 1152 sites, whose width
was set for 50% of the routed partition, while the specification holds the target at
placement. The core is now 1044 sites (die 56.484 x 194.4 um, core 56.376 x 192.78 um,
commit ``8077f91``): 45.3% x 1152 / 1044 = 50.0%. The ring partition stays at x =
247.104 um in the top's row, so only ``u_bank2`` and ``u_bank3`` move, 5.616 um west;
the feed points of the ring's and the top's sign-off configurations were written again
with ``scripts/power_sources.py`` for the new row. A trial to placement on the last
machine (lost with it) had shown that the macros and the 854 pins fit (the north pins
end at 44.9 um).

``make dre_ring-gds FLOW_CORES=7`` on a new machine, from synthesis, beside run L12:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    49.217 %
   pass  utilization: 49.9% of the placed core against a target of 50% within 1 point

(the second line from ``scripts/check_floorplan.py`` on ``3_place.odb``, which passes
all 20 of its checks). The global route read setup +24.7 ps and hold +10.1 ps (SS) and
+9.8 ps (FF), with 5,075 hold buffers from the tree stage. The detailed route converged
in seven iterations (10,846, 1,613, 1,168, 33, 1, 1 and 0 violations) in about 25
minutes. The ECO stage:

.. code-block:: text

   [INFO FLW-0951] Routed database: setup -8.0 ps, hold -2.0 ps, 3 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).
   [INFO FLW-0953] ECO (slew, timing) added, resized or moved 22 cells and reroutes 43 nets.
   [INFO FLW-0951] Repaired database: setup 8.1 ps, hold 7.9 ps, 0 slew misses, 0 flip-flop clock pins over 60.0 ps at typical (worst 0.0 ps).

Its incremental route met no DRT-1231 (247, 147, 147 and 0 violations). The views were
written one corner a session. The whole ``signoff run`` (``make dre_ring-signoff
FLOW_CORES=7``) passed 28 checks and failed one, ``record``, on the two figures that
the narrower core changes by design::

    fail core_area_um2: 10868, recorded as 11992 (within 240)
    fail die_area_um2: 10980, recorded as 12114 (within 242)
    SIGNOFF FAIL dre_ring (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +8.1 ps, hold +7.9 ps, cell area 4,915.1 um2, power 34.4 mW at TT.
The two recorded areas in ``runs/signoff.csv`` were set to run L11's, and the whole run
on the same database gave::

    SIGNOFF PASS dre_ring: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run L11 is the ring partition's sign-off from commit ``8077f91`` on, at 49.9% placed
utilization.
