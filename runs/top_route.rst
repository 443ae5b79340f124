Top-level routing
=================

Global route
------------

The first global route of the top (run C3, before the last RTL) found no access point
for one pin of a mirrored bank and stopped::

    [ERROR DRT-0073] No access point for u_bank2/cfg_ecc_corrected (dre_bank).

A mirrored bank keeps its M5 pins on the top's tracks but not its M3 pins, which land
6 nm off track. The banks east of the ring partition are now placed unmirrored, like the
others, and every pin then had an access point. With that floorplan the strip routed
without overflow after four extra rounds, in both runs that reached it:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, run C3
     - Usage, run F1
   * - M2
     - 34.3%
     - 33.9%
   * - M3
     - 22.4%
     - 22.4%
   * - M4
     - 36.5%
     - 36.0%
   * - M5
     - 17.8%
     - 18.1%
   * - M6
     - 34.1%
     - 34.2%
   * - M7
     - 2.0%
     - 2.8%
   * - all, overflow
     - 25.5%, 0
     - 25.5%, 0

The layer totals average over the whole strip and the margins. The congestion map of
run F1 (``top_congestion.png``, the partitions drawn as full) shows where the demand
is: the strip runs at 80 to 100% of its tracks from above ``u_bank1`` to above
``u_bank2``, highest over the ring partition where the line-return buses of both sides
meet the read-data bus, and falls off toward both ends. No gcell overflows, so the
strip's height of 68 um holds the buses, with little to spare at the middle. The
channels' mouths stay below the strip's own level.

.. image:: top_congestion.png
   :width: 100%

Timing at global route
----------------------

The clock tree stage ended clean on placement parasitics (run F1: setup +4.0 ps at the
slow corner, hold +9.8 ps at the fast corner). On the global route's parasitics the top
missed setup by 376 ps and hold by 146 ps::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -375.956 |   -19736.7 |  -333268.5 |   2104 | u_line_return.u_east.u_half_gate.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1909 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -146.122 | -36187.965 | u_bank1/rdq_credit

The setup repair stopped at -156 ps on ``scan_out[32]``, which then had 40% of the
1111 ps period outside the engine for the 480 um from ``u_bank3`` to the west pins. The
scan pins are read only in shift, so the 40% now holds in shift alone, and the
functional mode keeps a nominal 10%. The worst functional path runs from ``u_bank0/lin_valid`` across the
strip into the 146-load select of the east line-return half, 375 ps late on the trial
pass's global route::

    1    1.5   13.0  443.7 1123.2 v u_bank0/lin_valid (dre_bank)
  146  103.6  141.0  130.9 1694.7 ^ place8003/Y (BUFx10_ASAP7_75t_L)
    1   14.7  128.8  246.3 1941.0 ^ _15958_/Y (AND2x2_ASAP7_75t_R)
                            -374.9   slack (VIOLATED)

Hold repair on global route parasitics advanced ten steps in seven minutes, so run F1
was routed again without the repairs of the global route stage, to reach detailed
routing and the final extraction in the time left.

The cause is the partitions' clock trunk. Timed on the global route, its stages took 68
to 119 ps against the 35 to 45 ps estimated on M5 at the clock tree stage, and the
partitions' registers were clocked 110 to 160 ps after the top's (``u_ring`` 21 ps)::

    [INFO FLW-0952] u_bank0  slow  clk pin  665.9, view insertion  187.5 to  249.2, registers  884.2, top registers  724.2, offset +160.0 ps
    [INFO FLW-0952] u_ring   slow  clk pin  463.0, view insertion  252.5 to  312.3, registers  745.5, top registers  724.2, offset  +21.2 ps
         1   26.3   39.4  118.9  474.8 ^ partition_clock_trunk_6/Y (BUFx12_ASAP7_75t_L)

A stage's load on the global route was 21 to 26 fF for 80 um, against about 15 fF of M4
or M5 wire, so the router laid the trunk with detours through the full strip, and partly
on M2 and M3 (about a seventh of the trunk's guides by length, on layers of 36 to 46
ohm/um). Two changes follow: the trunk is balanced again on the global route's parasitics, ahead
of that stage's repairs, and its nets are kept on M5 to M7, where M6 has two thirds of its
tracks free and M7 nearly all.

The first was tried on run F1's global route, with the clock tree stage's delay rounds
and each round's buffers legalized and routed again incrementally. It diverged: after
16 rounds the partitions' clock pins were at 1,240 to 1,329 ps (slow) and their
registers 294 to 319 ps after the top's, with setup at -601.9 ps and hold at -363.8 ps.
Each incremental route of a padded branch made the latest partition later again, so the
rounds chased it. The balancing on the routed estimate needs a fixed target (the top's
registers) and the trunk's nets routed first on the upper layers, and has not been
written yet.

Detailed route
--------------

Run F1 went on to detailed routing from the unrepaired global route. Its first
iteration reported 1,952 violations at 20% and 4,415 at 30%, counts that the later
iterations normally repair, and it was stopped there because its timing could not pass
without the trunk balanced on the route. The scripted timing fix on the routed database
(``flow/manta_dre/eco.tcl``), fill, the final report, the GDS and the whole sign-off run
of the top have not been run. The GDS also needs the partitions' final layouts.

Sign-off
--------

The whole sign-off run of the top has not been run, because the last pass has no final
database or GDS. An early run on its clock tree database (``signoff run --early`` on ``4_cts.odb``)
passes lock, taps, sdc, constrained and exceptions with the constraints
as they now stand. In it, the scan pins first had a functional budget of 0, which the
sdc check refused::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 32 more: [0, 0] ns as written at SS (max above 0)

so the functional mode keeps a nominal 10% of the period at the scan pins. On the
placed database the structure and crossings checks pass: 34 constant outputs and 14
unread inputs, all listed, and 12 of 12 crossing items after the entries were brought to
the reset synchronizers of the current RTL. Each check that needs the final database
stands in ``signoff/pending``.

Run F2: the frozen RTL, the trunk balanced on the global route
--------------------------------------------------------------

Run F2 took the frozen RTL (commit 985243c) with the partitions of runs L3: the ring
partition 62.316 um wide, so the die is 547.182 x 265.68 um (2.06:1), and timing
views written from the partitions' global routes. The clock nets were kept on M5 to
M7 (``MIN_CLK_ROUTING_LAYER``), and the flow's own mode no longer timed the setup of
``scan_en`` and ``test_mode`` against the 1.111 ns period. That path had been the
worst of the first global route (``u_bank3/scan_en``, -212.6 ps), although sign-off
holds the pin constant in the functional mode and times it at 10 ns in shift.

The clock tree stage balanced the trunk on placement parasitics as before (partition
offsets -7.8 to +0.8 ps, top registers at 701.9 ps) and ended at +25.3 ps of setup and
+9.9 ps of hold. On the global route's parasitics the partitions were late again, by
55 ps (``u_ring``) to 201 ps (``u_bank1``), although the trunk now lay on M5 to M7. A
script on the routed estimate showed why. Each 80 um stage of the trunk runs along the
south edge of the strip, the densest part of the route (the picture below), and the
router took 26 fF for it against the 15 fF estimated, so each stage's input slew grew
to 61 to 90 ps and each stage took about 20 ps more::

    INST partition_clock_trunk_2 BUFx12_ASAP7_75t_L at 101.844 199.53
    Pi model C2=3.5 Rpi=1.2 C1=22.6, Ceff=11.2
    ------- input_net_transition = 61.3
    Delay = 41.0

``u_bank1`` hangs ten stages from the clock pin, ``u_ring`` five, so the error grows
with the distance along the trunk. The global route stage now balances the trunk again
on the route's parasitics, before any repair (``flow/manta_dre/global_route.tcl``).
The early partitions are padded to the first round's latest, a fixed target, so that a
branch that the incremental route makes later is not chased, and the top's registers are
then led by buffers at the clock pin. Each round's buffers are legalized and routed
before the next measurement. Two rounds sufficed:

.. code-block:: text

   [INFO FLW-0952] u_bank1  slow  clk pin  606.2, ..., registers  871.2, top registers  722.4, offset +148.8 ps
   [INFO FLW-0952] u_bank1  slow  clk pin  600.1, ..., registers  865.1, top registers  858.4, offset   +6.8 ps
   [INFO FLW-0952] u_ring   slow  clk pin  594.0, ..., registers  870.5, top registers  858.4, offset  +12.1 ps

All five partitions ended 5.5 to 13.9 ps after the top's registers. The top's registers
are now clocked at 858 ps, 136 ps later than before, which the port budgets follow
from the mean arrival. Setup repair then took the worst path from -117.7 ps to
-10.2 ps. Three paths were left short. Two run from ``u_snoop.ready_seen`` through 16
cells into the read-request output register (``lnk_rd_req_data[9]`` and ``[37]``),
whose clock arrives 111 ps before the launching flip-flop's (797 against 908 ps), and
the third (-1.4 ps) runs from ``u_bank0`` into the east line-return clock gate
(``u_line_return.u_east.u_half_gate``), whose enable comes from all four banks'
``lin_valid`` through the round-robin choice.
Hold repair on the route's estimate mended 10 of its 1,371 endpoints in three minutes,
so this stage now repairs setup alone. The route had no overflow (26.2% of the tracks
after ten extra rounds).

.. image:: top_congestion_f2.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Partition offsets, SS (ps)
     - Cells
   * - clock tree
     - +25.3
     - +9.9
     - -7.8 to +0.8
     - 25,127
   * - global route, before balancing
     - not repaired
     - not repaired
     - +45.0 to +197.5
     - 25,127
   * - global route, balanced and setup repaired
     - -10.2
     - -53.1 (total -7.9 ns)
     - +5.5 to +13.9
     - 25,781

Detailed route, GDS and the whole run
-------------------------------------

The detailed route of run F2 was started again from this global route at 12 threads,
with the router now stopped after 16 iterations (``DETAILED_ROUTE_END_ITERATION``), since
the first attempt had held 7 violations for two iterations and the stock limit of 64
would have spent hours on them. This time the sixth iteration cleared them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14080.
   [INFO DRT-0199]   Number of violations = 2412.
   [INFO DRT-0199]   Number of violations = 1811.
   [INFO DRT-0199]   Number of violations = 52.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:29:45, elapsed time = 01:38:50, memory = 14235.96 (MB), peak = 17710.65 (MB)
   [INFO ANT-0002] Found 0 net violations.

The first whole run stopped on the final netlist. The clock tree stage had given each
trunk buffer's output net the buffer's own name, which the sign-off netlist reader
rejects:

.. code-block:: text

   ERROR: Cannot add cell `\partition_clock_trunk_1' because a signal with the same
   name was already created

The tree stage now names these nets with ``_out``, and the ECO stage renames any net
that shares a cell's name, which it did for the 14 trunk nets of this database. The
ECO stage ran as a report (``ECO_REPAIR=0``), because the partitions' incremental
detailed route does not complete yet (see the bank's record), and the database went on
to fill, GDS and the whole run.

The whole ``signoff run`` on this database took 3 hours 5 minutes at 4 cores, most of
it in the DRC, which ran the deck on 297 windows of the top's GDS with the partitions'
layouts merged. Its lines:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 849 s
   FAIL  electrical   1 of 13 items passed, 1463 s
           fail slew/func/SS: 721 pins over; worst place9651/Y 0.4761 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst place9366/Y 92.46 fF (at most 92.16)
   OPEN  slack        23 of 30 items passed, 1471 s
           fail setup/func/SS: -0.071648 ns (at least 0), u_bank3/lin_valid to u_line_return.u_west.half_line[21]$_DFF_P_/D; 220 of 12026 endpoints miss
           fail hold/func/FF: -0.085456 ns (at least 0), u_snoop.snp_line[24]$_DFF_P_/QN to u_bank0/snp_line[24]; 1039 of 11973 endpoints miss
   FAIL  clocks       14 of 16 items passed, 2003 s
           fail slew/func/TT: 160.87 ps (at most 60), u_apb.request_wdata[19]$_DFF_P_/CLK; 43 of 4433 pins over
   FAIL  ir           0 of 2 items passed, 2643 s
           fail drop/VDD: 2.1393 % (at most 1.5), 15 mV at u_bank0 (65.354, 99.557)
           fail drop/VSS: 2.3811 % (at most 1.5), 16.7 mV at u_bank1 (183.735, 97.713)
   PASS  lvs          7 of 7 items passed, 2793 s
   PASS  gatesim      24 of 24 items passed, 3106 s
   PASS  mutants      2 of 2 items passed, 6386 s
   PASS  drc          3 of 3 items passed, 11070 s
   OPEN  levels       0 of 2 items passed, 0 s
   SIGNOFF FAIL manta_dre (not signed off): 24 passed; failed: ir, clocks, electrical; open: slack, levels

Lock, design, size, structure, placement, grid, parasitics, corners, crossings,
coverage, power, the bench, exceptions, constrained, sdc, routing, rtl, macros and
goals passed as well. The IR drop, clock and electrical checks failed rather than
stayed open because their pending rows, which described the global route, had been
taken out before the run; they stand in the pending list again with these figures.

The slack misses come from the clock, not from the logic. The partitions' trunk
(``partition_clock_trunk_*``, stages of 60 to 110 ps along the strip) was balanced on
the global route's parasitics against a chain of 18 ``register_clock_lead`` buffers
(about 21 ps each) in front of the top's own tree. After detailed routing the trunk
reached the banks' clock pins 24 to 31 ps later and the top's registers 33 ps earlier,
so the banks' registers are now clocked 48 to 57 ps after the top's at SS. The lead
chain is gate delay and the trunk largely wire, so the fast corner scales them apart:
77 to 91 ps at FF. Paths from the banks lose that much setup and paths into them gain
it as a hold requirement. The report on the final views, with the routed trunk:

.. code-block:: text

   [INFO FLW-0952] u_bank1  slow  clk pin  628.8, view insertion  206.6 to  299.1, registers  881.7, top registers  825.1, offset  +56.5 ps
   [INFO FLW-0952] u_bank1  fast  clk pin  434.5, view insertion  127.6 to  198.1, registers  597.3, top registers  506.6, offset  +90.8 ps
   [INFO FLW-0952] u_ring   slow  clk pin  589.9, view insertion  222.6 to  279.8, registers  841.1, top registers  825.1, offset  +15.9 ps

The slew misses were already in the global route stage's own report (``place9122/Y``
at 414 ps), after its ``repair_design`` had ended with none left on its estimate,
ahead of the incremental route and the setup repair. The clock slew misses sit on the
gated APB request clock (``clknet_2_1__leaf_u_apb.request_clk``, 160.9 ps at TT); the
other 42 pins over the limit were not traced. The IR drop is highest over the banks,
whose 216 mW reach them through the top's M7 straps.

Flat timing in sta (``make signoff-flat-timing``) on the three levels' netlists and
parasitics from the whole runs confirms the clock skew across the partition ports:

.. list-table::
   :header-rows: 1

   * - Item, functional mode
     - SS
     - FF
   * - setup
     - -134.2 ps (``u_snoop.snp_line[27]`` to ``u_bank3/snp_line_q[27]``)
     - met
   * - hold
     - -58.4 ps (scan path into ``u_line_return.u_east``)
     - -89.0 ps (``u_snoop.snp_line[24]`` to ``u_bank0/snp_line_q[24]``)
   * - boundary skew, banks (at most 55.6 ps)
     - 85.0 to 95.3 ps
     - 93.3 to 108.5 ps
   * - boundary skew, ring
     - 70.7 ps
     - 44.6 ps
   * - insertion delay, banks' port flops and top's flops
     - 857 to 867 and 834 ps
     - 568 to 583 and 515 ps

The SLVT share (``make signoff-targets``) is 2.7% at the top and 1.0% over the whole
design (2,058 of 202,136 cells). The summed IR drop misses: 4.25% VDD and 3.61% VSS
through a bank, 3.52% and 3.56% through the ring, against 3%. The floorplan check on the final databases passed at every level, and
the scan flush passed through all 35 chains of the routed top with the partitions'
final netlists (1,283 shift cycles, 1,122 s of simulation).

What the next top run needs, in order: a trunk whose delay scales with the corner like
the top's tree, so that one balance holds at SS and FF (fewer and shorter wire stages,
and the balancing moved onto the tree's buffers rather than a chain in front of it);
the balance and the setup and hold repair on the extracted routed database, which
waits for the ECO stage's incremental route; ``repair_design`` after the global route's
incremental routing; a wider grid over the banks, or feed points closer to them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Bank offsets, SS and FF (ps)
   * - global route, balanced and setup repaired
     - -10.2
     - -53.1
     - +5.5 to +13.9, +47 to +55
   * - routed, final views (ECO stage's report)
     - -71.6
     - -85.5
     - +48 to +57, +77 to +91
   * - whole sign-off run
     - -71.6
     - -85.5
     - not reported
   * - flat timing
     - -134.2
     - -89.0
     - boundary skew 85 to 95, 93 to 109
