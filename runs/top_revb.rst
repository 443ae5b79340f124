Revision B trial on run F2
==========================

The revision B script was run on a copy of run F2's final database of the top, with
the partitions of runs L3, at three and four threads, to prove it before the final base
exists. F2 itself misses timing (its pending rows), so the trial is judged by what
revision B changes: the link ports' slack at both budgets, the descriptor outputs'
slack, the ``[frozen]`` figures and the added and moved cells. The detailed route of
the trial did not finish in the time given to it, so no routed database, extraction,
GDS or sign-off timing of revision B exists yet.

Link budget on the base
-----------------------

``make manta_dre_revb-link-budget`` on F2's extraction (one session per corner and SDC,
about a minute each) found that only the two ready inputs miss 611 ps::

    [INFO FLW-0982] manta_dre_revb   lnk_snp_rsp  input   slow  setup     -39.2 ps     2 of    3 endpoints missed  lnk_snp_rsp_ready to u_snoop.lnk_snp_rsp_valid$_SDFFE_PP0P_/D
    [INFO FLW-0982] manta_dre_revb   lnk_rd_req   input   slow  setup     -67.8 ps     2 of    3 endpoints missed  lnk_rd_req_ready to u_read_request.u_port_gate.cell/ENA

Each ready pin reaches its port's clock gate and valid register through its input
buffer (a BUFx2 driving 26 fF of wire, 178 ps of slew), a NOR or OR gate and a long
wire. The gate's enable is checked against the gate's own clock, 183 ps ahead of the
registers' mean at SS. The other link groups keep 76 ps or more at 611 ps, and hold
does not change, since the minimum delay stays 0. The full table is in the revision B
document.

Script faults found on the way
------------------------------

The first three attempts stopped before routing, each on a fault of the script, and
each took under three minutes. ``all_fanout`` is not a command of this OpenROAD, so the
fanout of a late input is now walked in the database. A placement estimate taken ahead
of the extraction gave ``EST-0104 inconsistent parasitics state`` in ``repair_design``,
so the link repair now runs on the extraction alone, and the placement estimate is
taken only for the descriptor repair after it. The setup repair stopped with
``ODB-0373 Attempt to connect iterm to dont_touch net`` when it cloned a gate whose
other inputs stay dont_touch, so gate cloning and pin swaps are left out.

The edit
--------

The fourth and fifth attempts made the same edit, in about five minutes:

.. code-block:: text

   [INFO FLW-0965] Link inputs over the 611 ps budget: lnk_rd_req_ready lnk_snp_rsp_ready; 20 cells in their fanout may be repaired.
   [INFO RSZ-0051] Resized 10 instances: 3 up, 0 up match, 0 down, 7 VT
   [INFO FLW-0971] lnk_rd_req_ready after the repair: setup 1.3 ps to u_read_request.u_port_gate.cell/ENA
   [INFO FLW-0971] lnk_snp_rsp_ready after the repair: setup 3.1 ps to u_snoop.lnk_snp_rsp_valid$_SDFFE_PP0P_/D
   [INFO FLW-0961] 136 descriptor pins move 79.872 um east (208 pitches of 0.384 um).
   [INFO FLW-0964] 136 descriptor port buffers move with their pins.
   [INFO FLW-0970] Design repair added 0 cells.
   [INFO FLW-0966] Revision B added 0, moved 137 and resized 7 cells, and routes 285 nets again. Moved besides the port buffers: input611

The repair upsized both ready inputs' buffers (``input611`` and ``input663`` to BUFx3)
and swapped the gates and wire buffers behind them to SLVT. No repeater was needed on
the descriptor nets on the placement estimate. The link repair reached only +1.3 and +3.1 ps on the extraction,
because ``repair_timing`` leaves an endpoint once it meets the margin, which was 0. The
script now repairs these paths to 10 ps past zero. Its edit was run once more up to
the edited database, at one thread, and stopped there:

.. code-block:: text

   [INFO RSZ-0051] Resized 14 instances: 7 up, 0 up match, 0 down, 7 VT
   [INFO FLW-0971] lnk_rd_req_ready after the repair: setup 13.2 ps to u_read_request.lnk_rd_req_valid$_SDFFE_PP0P_/D
   [INFO FLW-0971] lnk_snp_rsp_ready after the repair: setup 11.0 ps to u_snoop.lnk_snp_rsp_valid$_SDFFE_PP0P_/D
   [INFO FLW-0966] Revision B added 0, moved 138 and resized 7 cells, and routes 285 nets again. Moved besides the port buffers: input663, input611

Both edited and globally routed databases (``5_eco_retry.odb``) were judged as they
stood before detailed routing, by the budget check, by the link budget on the placement
estimate against the base on the same estimate, and by sign-off checks at one job. The
first got ``--only frozen`` (pass, 127 s) and ``--only equiv`` (pass, 43 s). The second,
from the script as it now stands, got ``frozen,equiv``, then
``sdc,constrained,exceptions``, then ``structure,placement,macros,grid`` and last
``crossings``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed, 122 s
   PASS  exceptions   3 of 3 items passed, 1227 s
   PASS  constrained  19 of 19 items passed, 1228 s
   PASS  sdc          21 of 21 items passed, 1229 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  placement    4 of 4 items passed, 158 s
   PASS  macros       11 of 11 items passed, 165 s
   PASS  crossings    12 of 12 items passed, 86 s
   pass  eco_budget/top/added_moved: 0 added and 138 moved of 25781 cells, 0.54% (at most 3%, 773 cells); 7 resized, 0 removed
   pass  eco_budget/ring/added_moved: 0 added and 0 moved, the ring partition is the base's

The first database had 137 cells moved, without ``input663``. The ``sdc`` check holds
revision B's SDC to the tighter link entry of its configuration.

The ``[frozen]`` items ports, logic, clock_tree, pin_order and outline each had 0
changes, so the order check accepts the descriptor group moved along its edge, and no
``except`` is needed. Its figures, without and with the margin: cells_added 0 and 0,
cells_removed 0 and 0, cells_resized 7 and 7, cells_moved 137 and 138, nets_rerouted
285 and 285 (the nets whose wires the script destroyed).

.. list-table::
   :header-rows: 1

   * - Ports, placement estimate
     - Base at 500 ps (ps)
     - Base at 611 ps (ps)
     - Revision B, no margin (ps)
     - Revision B, 10 ps margin (ps)
   * - ``lnk_snp_rsp_ready`` setup, SS
     - +57.9
     - -53.1
     - -6.7
     - +3.1
   * - ``lnk_rd_req_ready`` setup, SS
     - +65.6
     - -45.4
     - +13.0
     - +12.3
   * - other link groups setup, SS
     - +216.9 or more
     - +105.9 or more
     - unchanged
     - unchanged
   * - descriptor outputs setup at 555 ps, SS
     - +282.2
     - +282.2
     - +124.3
     - +124.3
   * - ``dsc_credit`` setup at 555 ps, SS
     - +206.0
     - +206.0
     - +127.3
     - +127.3
   * - ``lnk_snp_rsp_ready`` hold, FF
     - +4.8
     - +4.8
     - -4.6
     - -7.7
   * - ``lnk_rd_req_ready`` hold, FF
     - +4.5
     - +4.5
     - -5.3
     - -5.2

On F2's extraction the same base paths read -39.2 and -67.8 ps at setup and +25.9 and
+28.0 ps at hold, so the estimate is 14 ps pessimistic on the first and 22 ps
optimistic on the second, and 21 and 24 ps pessimistic on hold. The descriptor outputs
lose 158 ps on the estimate, where the inverter after each flip-flop now drives 80 um
of wire (``_20739_``, INVx1, 14.4 fF, 192 ps of slew, 148.5 ps against 35.0). The plan
allowed about 40 ps for it. They keep 124 ps on the estimate, and the routed extraction
was not read.

The route
---------

The first session of the detailed route stopped 16 minutes into its first pass, in
both attempts, with DRT-1231 on a pin that the ECO had not touched, the scan enable of
a read-request flip-flop at (307.0, 217.6) um, 100 um from the nearest moved cell::

    [ERROR DRT-1231] Pin u_read_request.g_bank\[3\].g_slot\[0\].entry\[4\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0960] Attempt 1: pin ... had no access point. 30 nets on and around ... lost their wires ..., and attempt 2 routes again in a new session.

The second session routed past that pin, and its first pass reached 80% of the die
(461 violations open) in 53 minutes at four threads, the rest being the crowded north
strip. There the kernel stopped it for want of memory (14 GB, on a machine shared with
two other detailed routes of 12 and 14 GB), and the edited database was lost with it.
The script now writes the edited database before each detailed route and removes it
only after the last, and the make target routes it again in a new session however the
previous one ended. The fifth attempt, at three threads, met the same DRT-1231, and its
second session had reached 90% of the first pass (487 violations open) after 71
minutes when this record was written.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stopped at
     - Time
   * - 1 to 3
     - script faults, before routing
     - under 3 minutes each
   * - 4
     - DRT-1231 (first session), out of memory at 80% of the first pass (second)
     - 82 minutes
   * - 5
     - edit in 5 minutes, DRT-1231 after 16 minutes (first session), 90% of the first pass (second)
     - routing after 110 minutes

Not done
--------

The trial has no routed database, so the fill, the final report and extraction, the
GDS merge, the hand-off views and the sign-off's timing, routing, DRC and LVS of
revision B were not run, and the link slack after routing is not known. The margin
of 1 to 3 ps that the trial's link repair left on the extraction is thin, and the
10 ps margin that the script now asks for was run only up to the edited database. Hold on the two ready inputs
reads 5 to 8 ps short on the placement estimate, which was 21 and 24 ps pessimistic
on the base, and was not read on an extraction after the edit. The script's own hold test
on the base's extraction, which asks for 8 ps, did not call for a repair.

Run B2, revision B on run F13 before its ECO stage
--------------------------------------------------

Run F13's ECO stage did not end (run record Top clock distribution, section "Run F13's
ECO stage again, and a DRT-1231"), so revision B was run on a copy of run F13's routed
database without ECO, with the views of runs L7 and L8 and the script of commit
``b6c84ff``, to see it through routing and sign-off once. Run F13 misses timing without
its ECO, so run B2 is judged, like run B1, by what revision B changes.

The edit added 2 cells, moved 137 (the 136 descriptor pins' buffers and one buffer of
the link repair) and resized 7, and routes 289 nets again. The 136 descriptor pins
moved 79.872 um east in their order, and every clock net kept its wires and cells
(message FLW-0968). The link repair read, on the placement estimate, -8.1 ps on
``lnk_rd_req_ready`` and +14.9 ps on ``lnk_snp_rsp_ready`` at 611 ps. The detailed
route met no DRT-1231 and converged in eight iterations (1,623, 534, 524, 36, 17, 2, 2
and 0 violations) in about 2 h 30 min at eight threads; fill and the GDS merge followed.
The project's budget check counted 2 added and 137 moved of the base's 30,156 cells
(0.46% of the 3% allowed), no cell of the ring partition or the banks added or moved,
and passed.

``make manta_dre_revb-link-budget`` on the final database of run B2, at SS and FF:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, 611 ps
     - Setup at SS, 500 ps
     - Hold at FF, both budgets
   * - ``lnk_rd_req`` input
     - -19.1 ps, 2 of 3 endpoints (``lnk_rd_req_ready`` to ``u_read_request.ready_seen``)
     - +91.9 ps
     - met
   * - ``lnk_snp_rsp`` input
     - +4.3 ps
     - met
     - met
   * - ``lnk_snp_req`` input
     - 56 ps or more
     - met
     - -19.4 ps, 51 of 51 endpoints
   * - ``lnk_rd_dat`` input
     - 56 ps or more
     - met
     - -27.3 ps, 321 of 521 endpoints
   * - the other link groups
     - 56 ps or more
     - met
     - met

The hold misses are the base's own (run F13 reads -28.8 ps at FF without ECO) and do
not change with the budget. The ``lnk_rd_req_ready`` miss at 611 ps is revision B's:
the repair reached -8.1 ps on the placement estimate, and the route read 11 ps worse.

The whole ``signoff run`` of revision B on this database (``signoff/manta_dre_revb.toml``)
was running when the session ended and the machine was shut down, and its report was
lost. Its checks that had ended then:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, structure, frozen, placement, equiv, grid, crossings, parasitics, corners, bench, coverage, power, routing, constrained, exceptions, rtl, sdc, macros, gatesim, ir
   * - fail
     - electrical (676 slew misses at SS, 0.425 ns at worst), slack (setup -61.4 ps on ``u_bank3``'s ``lin_valid`` path, hold -17.6 ps at SS and -28.5 ps at FF), clocks (150.74 ps at TT on 33 flip-flop clock pins)
   * - not ended
     - drc, lvs

The three failures are run F13's own misses without ECO (652 slew misses, setup
-61.6 ps, hold -17.7 and -28.8 ps, 150.7 ps of clock slew on 33 pins), moved by at
most 24 slew misses and 0.3 ps by the edit. The frozen check passed with the clock
tree, the logic, the pin order and the outline kept as its ``except`` rows allow; its
figures ``cells_added``, ``cells_moved``, ``cells_resized`` and ``nets_rerouted`` in
the report were not read before it was lost, so the figures above are the budget
check's. Revision B on run F13 has no verdict, and its link input ``lnk_rd_req_ready``
misses 611 ps by 19.1 ps at SS.

Run B3, revision B on run F17
-----------------------------

Run F17 is the base's first signed-off database. On run F15's base the link inputs at
611 ps had read -84.1 ps (``lnk_snp_rsp``), -73.3 ps (``lnk_rd_req``), -28.5 ps
(``lnk_rd_dat``, 94 of 521 bits) and -2.8 ps (``lnk_snp_req``) at SS before any edit.
The resizer's setup repair on placement estimates, which revision B had used, proved
not real at the top (run record Top clock distribution, section "Estimates against the
extraction at the top"), so revision B's link repair now sizes the cells from each late
input to its first register or gate by swapping their masters, larger sizes and faster
flavors, each judged on the base's extraction (``flow/common/eco_size.tcl``, commit
``9368ae8``); no size may take the design's hold below 8 ps. A trial on run F15's base
with the slow corner alone reached +8.3 to +19.0 ps on every group.

On run F17 (``make manta_dre_revb-gds``, eight threads) the edit took about six
minutes. 164 inputs missed the budget, with 1,831 cells in their fanout. 315 of them took another size or flavor, in at most 400 turns of the worst
endpoint, and then the same checks as before moved
the 136 descriptor pins and their port buffers 79.872 um east. The link inputs read,
on the base's extraction with the edit:

.. code-block:: text

   [INFO FLW-0976] 315 cells of the link inputs' fanout take another size or flavor.
   [INFO FLW-0971] lnk_rd_req_ready after the repair: setup -39.2 ps to u_read_request.u_port_gate.cell/ENA
   [INFO FLW-0971] lnk_snp_rsp_ready after the repair: setup 3.0 ps to u_snoop.lnk_snp_rsp_valid$_SDFFE_PP0P_/D
   [INFO FLW-0966] Revision B added 0, moved 387 and resized 314 cells, and routes 801 nets again.
   [INFO FLW-0968] All 1049 clock nets keep the base's driver, sinks, masters and places.

With the fast corner loaded, the hold floor stopped the sizes on ``lnk_rd_req_ready``'s
path: its input carries hold buffers for the 0 ps minimum delay at FF, and its gate
sits on a local tree about 205 ps earlier at SS than the register from which the budget
counts. The hold repair that follows found 200 endpoints under its 8 ps margin and
could add no cell, since every cell outside the link inputs' fanout is dont_touch in
that step. The detailed route of the 801 nets ended with no violation in 34 minutes.
``make manta_dre_revb-budget`` passes: 0 added and 387 moved of 32,939 cells (1.17%
of 3%), 314 resized, the banks and the ring partition where the base placed them.

``make scan-flush-manta_dre`` on revision B's final database passes all 35 chains.
Flat timing with runs L11 and L12 and revision B's SDC (``scripts/signoff_flat_timing.py
--top-run manta_dre_revb --sdc constraints/manta_dre_revb.sdc``) passes 37 of 38
items: setup -46.3 ps at SS on ``lnk_rd_req_ready``, hold +1.2 ps (SS) and +5.8 ps
(FF), boundary skew 16.6 to 47.6 ps at SS and 34.7 to 47.5 ps at FF.

The whole ``signoff run`` of run B3 (``signoff/manta_dre_revb.toml``, ten threads, about
50 minutes, 1,997 s of them in DRC) reads:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 106 s
   OPEN  electrical   11 of 13 items passed, 142 s
           fail slew/func/SS: 30 pins over; worst output853/A 0.4114 ns (at most 0.32), output845/A 0.409 ns (at most 0.32)
   OPEN  slack        29 of 30 items passed, 142 s
           fail setup/func/SS: -0.047695 ns (at least 0), lnk_rd_req_ready to u_read_request.u_port_gate.cell/ENA; 4 of 12048 endpoints miss, by 0.1133 ns in all
   PASS  lvs          7 of 7 items passed, 957 s
   PASS  drc          3 of 3 items passed, 1997 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for manta_dre_revb: run once with --record, and commit it
   SIGNOFF FAIL manta_dre_revb (not signed off): 28 passed; failed: record; open: slack, electrical; not applicable: antenna, rebuilt, faults

Lock, design, size, structure, grid, placement, equivalence (``equiv`` and ``rtl``),
bench, crossings, parasitics, corners, macros, clocks, constrained, exceptions, SDC,
coverage, gate-level simulation, power, routing, mutants, IR drop, LVS, DRC, levels and
goals pass. The ``[frozen]`` figures are ``cells_added`` 0, ``cells_moved`` 387,
``cells_resized`` 314 and ``nets_rerouted`` 1,774, with the clock tree, logic, ports,
pin order and outline kept. Hold is met (+3.1 ps at SS), the clock slew is 53.0 ps at
TT, and power and drop are the base's within 0.1 mW (224.9 mW, 0.883%). The slew
misses are all on the descriptor outputs' nets and one scan input; revision B's
``repair_design`` judged those nets on placement estimates and added no cell. The
``record`` check had no row for revision B. A second whole run with ``--record`` (six
threads) wrote one and ends ``SIGNOFF OPEN manta_dre_revb (not signed off): 28 passed;
open: slack, electrical``, with the same figures.

Run B4, revision B on run F18
-----------------------------

Run F18 is the base's signed-off database at the mended RTL (33,740 cells), with the
partition views whose delay arcs carry no double derate (commit ``a691895``).
``make manta_dre_revb-gds`` (eight threads, beside the base's whole run) found two
link inputs over the 611 ps budget on the base's extraction, ``lnk_rd_req_ready`` and
``lnk_snp_rsp_ready``, with 19 cells in their fanout, and sized 10 of them:

.. code-block:: text

   [INFO FLW-0976] 10 cells of the link inputs' fanout take another size or flavor.
   [INFO FLW-0971] lnk_rd_req_ready after the repair: setup 27.6 ps to u_read_request.u_port_gate.cell/ENA
   [INFO FLW-0971] lnk_snp_rsp_ready after the repair: setup 16.0 ps to u_snoop.lnk_snp_rsp_valid$_SDFFE_PP0P_/D
   [INFO FLW-0970] Design repair added 0 cells.
   [INFO FLW-0966] Revision B added 1, moved 141 and resized 10 cells, and routes 289 nets again.
   [INFO FLW-0968] All 1017 clock nets keep the base's driver, sinks, masters and places.

The 136 descriptor pins and their port buffers moved 79.872 um east as before. The
detailed route of the 289 nets went from 1,424 violations to 0 in seven iterations and
59 min (18.7 GB peak). The final database has 33,741 cells, 4,493.6 um2 and 3.8% SLVT
cells, and the flow's timing reads setup +7.1 ps (SS) and hold +21.8 ps (SS) and
+5.4 ps (FF) with revision B's SDC. ``make manta_dre_revb-budget`` passes: 1 added and
141 moved of 33,740 cells (0.42% of 3%), 10 resized, the banks and the ring partition
where the base placed them.

The whole ``signoff run --record`` of run B4 (four threads, beside the base's whole run
and the continuous-integration run) had not ended when this was written. It had passed
``slack`` (30 of 30 items: worst setup +7.1 ps at SS, on the half line, so every link
input meets the 611 ps budget; hold +21.2 ps at SS and +5.4 ps at FF), ``frozen``, LVS,
equivalence (``equiv`` and ``rtl``), bench, coverage, crossings, clocks, IR drop, gate
simulation, power, routing and the other checks that had ended, and ``electrical`` was
open on its pending row:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 33 pins over; worst output867/A 0.3828 ns (at most 0.32), _21508_/Y 0.3729 ns (at most 0.32)
   PASS  slack        30 of 30 items passed

The 33 pins are the inputs of the moved descriptor port buffers, the drivers of those
nets and one descriptor register's D pin. The mutant draw then passed (2 of 2 items), and DRC was still running at the stop.
A first whole run on the same database had failed ``slack`` only on its pending row,
under which nothing failed; it was stopped, and the rows ``manta_dre_revb:slack`` and
``revb_link_budget`` were removed.
