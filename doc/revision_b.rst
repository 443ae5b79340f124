Revision B
==========

Revision B of the top ``manta_dre`` tightens the link input and output delay from
500 ps to 611 ps and moves the descriptor pins (``dsc_*``) east along the north edge,
in the same order and at the same pitch. It is built by a script on the base's final
routed database, so the base's RTL, synthesis, floorplan, clock tree and partitions
stay as they are, and both revisions keep the cell name ``manta_dre``.

What may change
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B
   * - link budget, ``func``
     - 611 ps outside the engine, which leaves 1111 - 611 - 35 = 465 ps inside
   * - descriptor pins
     - 208 pitches of 0.384 um east (79.872 um), order and pitch unchanged
   * - descriptor port buffers
     - moved with their pins, at most one repeater added on each port's net
   * - logic from a link input that misses 611 ps
     - resized and buffered up to its first register or clock gate
   * - descriptor port flip-flops
     - where the base placed them
   * - clock nets, their drivers and sinks
     - unchanged, checked by the script and by the sign-off's ``clock_tree``
   * - banks, ring partition and its pins, outline, other pins
     - unchanged
   * - function
     - the base's RTL, proved by the sign-off's ``equiv`` against the base's netlist

The shift is the whole number of pin pitches nearest to 80 um. The M5 straps of the
strip stand between pin slots at a pitch of twelve slots, so a shift of whole slots
keeps every pin's track clear of the straps. Exactly 80 um is no whole number of M5
tracks (0.048 um), and the two nearest, 79.968 and 80.016 um, would put the pins on
tracks that the straps cover.

The descriptor flip-flops stay beside their clock leaves, because a flip-flop moved
80 um from its unchanged leaf would add clock latency and slew that no clock cell may
now repair. The port buffer on each descriptor net moves to the new pin instead, and
the wire between the flip-flop's driver and the buffer grows by the shift.

At most 3% of the top's own cells (its logic cells, without taps, fill and the
partitions, 25,781 in run F2, so 773 cells) may be added or moved. The ring partition
is left alone, so its count is 0.

Constraints
-----------

``constraints/manta_dre_revb.sdc`` is the base's SDC with one change: the maximum link
input and output delay is 611 ps in the functional mode and in the flow's own mode,
whose clocks are the functional ones, against the same reference register as the base
(``at_mean_arrival clk``). The minimum stays 0, and scan shift keeps the base's 500 ps
against its 10 ns clock. It is a copy rather than a file that sources the base's,
because the view scripts read a copy of the level's SDC from another folder, without
its driving cells, and a sourced file would be missed there. The sign-off
configuration holds the SDC to the new budget with a tighter ``[[timing.port]]`` entry
for ``lnk_*`` in ``func``.

Link budget before the ECO
--------------------------

``eco/link_budget.tcl`` times the link and descriptor ports of a final database on its
own extraction, one corner a session, with the base's SDC and with revision B's, and
prints the worst slack of each port group and the count of endpoints that miss. Setup
is read at SS and hold at FF. On the final database of run F2:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at 500 ps (ps)
     - Setup at 611 ps (ps)
     - Hold (ps)
   * - ``lnk_snp_req`` inputs
     - +187.5
     - +76.5
     - +29.0
   * - ``lnk_snp_req_ready``
     - +368.5
     - +257.5
     - +76.0
   * - ``lnk_snp_rsp_ready``
     - +71.8
     - -39.2
     - +25.9
   * - ``lnk_snp_rsp`` outputs
     - +320.3
     - +209.3
     - +40.2
   * - ``lnk_rd_req_ready``
     - +43.2
     - -67.8
     - +28.0
   * - ``lnk_rd_req`` outputs
     - +289.1
     - +178.1
     - +37.6
   * - ``lnk_rd_dat`` inputs
     - +188.0
     - +77.0
     - +16.9
   * - ``lnk_rd_dat_ready``
     - +325.8
     - +214.8
     - +80.1
   * - ``dsc_credit``
     - +184.3
     - +184.3
     - +26.1
   * - descriptor outputs
     - +318.3
     - +318.3
     - +32.0

Hold is the same at both budgets, because the minimum delay stays 0. Only the two
ready inputs miss 611 ps. Each ready pin enables its own port register and, through a
gate and a long wire, the port's clock gate (``u_read_request.u_port_gate``,
``u_snoop.u_port_gate``), whose enable is checked against the gate's own clock, 183
and 210 ps ahead of the registers' mean at SS. The script repairs that logic. The
registered link ports meet 611 ps with 76 ps or more to spare.

The ECO script
--------------

``eco/manta_dre_revb.tcl`` runs in the flow's environment (``make
manta_dre_revb-eco``) on the base's final database and its extraction. In order:

#. It reads the base's extraction at SS and FF and revision B's SDC, and records every
   clock net with its driver, its sinks and their masters and places.
#. It removes the fill and starts an incremental global route.
#. It finds the link inputs that miss 611 ps and the logic from each up to its first
   register, clock gate or partition. Every other cell and net, and every clock net
   with its cells, is dont_touch while ``repair_timing -setup`` repairs them to 10 ps
   past zero, and hold is repaired on the same cells if the setup repair took it under
   8 ps.
#. It moves the descriptor pins by 208 pitches with ``place_pin`` on their layer and
   shape, and each port buffer (the cell on the port's net) by the same distance.
#. On the placement estimate it runs ``repair_design`` with only the port buffers,
   their drivers and loads and their nets free, and stops if any descriptor net has
   more than one repeater.
#. It locks every unchanged cell and legalizes the new, resized and moved cells.
#. It destroys the wires of every net whose pins or cells changed, ends the
   incremental global route, writes the edited database and routes in detail. If the
   router stops with DRT-1231, the nets on and around the cell of that pin lose their
   wires too, and a new session routes again, three attempts in all. A session that
   ends in any other way leaves the edited database, which the next one routes.
#. It places the fill, connects the supplies, compares the clock nets with the record
   and stops on any difference, and writes ``6_1_fill.odb`` with its SDC.

``make manta_dre_revb-gds`` then runs the flow's final report (netlist, extraction and
``6_final.odb``), merges the GDS with the partitions' layouts as the base does, writes
the stage summary and runs the hand-off of revision B (``make handoff-manta_dre_revb``:
GDS, LEF, Liberty and SPEF of each corner, netlist and the SDC of each mode).

Make targets
------------

The base's final database is ``REVB_BASE`` (by default the base's ``6_final.odb``
under ``FLOW_WORK``), and revision B builds in ``$(FLOW_WORK)/manta_dre_revb``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``manta_dre_revb-link-budget``
     - the table above, for the database ``BUDGET_ODB`` (default ``REVB_BASE``)
   * - ``manta_dre_revb-eco``
     - the ECO script, with its retries of the detailed route
   * - ``manta_dre_revb-gds``
     - the ECO, the final report, the GDS, the summary and the views
   * - ``manta_dre_revb-views``
     - the hand-off of revision B alone, from its final database
   * - ``manta_dre_revb-budget``
     - added and moved cells against the base (``scripts/eco_budget.py``), at most 3%
   * - ``check-eco-budget-case``
     - the budget check on its bad case, ``tests/cases/eco_budget_bad.json``, which must fail
   * - ``manta_dre_revb-signoff``
     - the whole ``signoff run`` of ``signoff/manta_dre_revb.toml``

Sign-off
--------

``signoff/manta_dre_revb.toml`` includes the top's locked limits unchanged and reads
revision B's SDC in both modes. Its ``[frozen]`` table starts from the base's final
database and keeps the ports, the logic, the clock tree, the north pins' order and the
outline. The order check accepts the descriptor group moved along its edge. Pin
shapes and placement are not kept, because the descriptor pins and their buffers move,
and ``scripts/eco_budget.py`` counts the added and moved cells instead. The ``[files]``
entries point at revision B's build folder, and the synthesized netlist is the base's,
since the RTL is unchanged. A trial build elsewhere takes ``-D work=folder``.

The trial of the script on run F2, with its figures and what it left unchecked, is in
the run record Revision B trial on run F2.
