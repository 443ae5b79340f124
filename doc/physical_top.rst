Top-level implementation
------------------------

The top ``manta_dre`` is implemented with the four banks and the ring partition as
hardened macros. Its own logic (link port registers, crossbars, snoop and read-request
merge, registers and reset synchronizers) is placed in a strip north of the partitions
and in a narrow margin on the west side. The floorplan is computed by
``flow/manta_dre/floorplan.py`` from the synthesized database, so that partition sizes
and port lists are taken from the design rather than typed in.

Outline and partition row
~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 547.182 x 265.68 um (10133 sites by 984 rows, 2.06:1). Its width follows the
partition row and its height the partitions and the strip above them. The core has the
same width. It starts 2.16 um above the south edge, so that its lowest rail keeps its
vias, and stops 1.08 um below the north edge, so that no strap runs under the north
pins. The partitions stand in one row on the south edge of the core, at y = 2.16 um.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Arithmetic
     - Value (um)
   * - width
     - 10.368 west margin + 4 x 109.998 + 62.316 + 8.37 + 8.37 + 8.1 + 8.37 + 1.296 east margin
     - 547.182
   * - height
     - 2.16 south margin + 194.4 partitions + 68.04 strip + 1.08 north margin
     - 265.68

.. list-table::
   :header-rows: 1

   * - Instance
     - Size (um)
     - West edge (um)
     - Orientation
     - Channel to the east (um)
   * - ``u_bank0``
     - 109.998 x 194.4
     - 10.368
     - R0
     - 8.37
   * - ``u_bank1``
     - 109.998 x 194.4
     - 128.736
     - R0
     - 8.37
   * - ``u_ring``
     - 62.316 x 194.4
     - 247.104
     - R0
     - 8.1
   * - ``u_bank2``
     - 109.998 x 194.4
     - 317.52
     - R0
     - 8.37
   * - ``u_bank3``
     - 109.998 x 194.4
     - 435.888
     - R0
     - 1.296 to the die edge

Every partition is placed unmirrored on a 0.432 um grid, which keeps its M3 and M5 pins
and its cell rows on the top's tracks and sites. The banks east of the ring partition
were first mirrored, so that their line-return pins would face the ring partition. A
mirrored bank cannot keep both its M3 and its M5 pins on track, because the two layers'
track offsets differ, and with its M3 pins 6 nm off track the router found no access
point for ``u_bank2/cfg_ecc_corrected``. Unmirrored, the line-return pins of ``u_bank2``
and ``u_bank3`` lie in the east half of each bank (58 to 99 um from its west edge), so
their line buses run about 60 um further west over their own bank before the east merge.
The channels are 8.1 to 8.37 um, under the limit of 12 um. The row halo around the
partitions is 4.32 um, so the channels and the 1.08 um east margin keep no rows: a row
that narrow holds its two endcaps and little else, and logic placed there would crowd
the mouths of the north channels.

The strip above the row is 68.04 um high (from 196.56 um to the core's north edge at
264.6 um). The west margin, 10.4 um wide, is meant for the APB slave and its side of the
register crossing, beside the west pins.

Pin plan
~~~~~~~~

The link and descriptor pins are on the north edge, on M5, in the order of the
host-interface neighbor: ``lnk_snp_req``, ``lnk_snp_rsp``, ``lnk_rd_req``, ``lnk_rd_dat``,
``dsc`` from west to east. Within a group the valid and ready (or credit) pins come first,
then the tag or ring field, then the data from the highest bit down.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - First pin (um)
     - Last pin (um)
   * - ``lnk_snp_req``
     - 66
     - 60.012
     - 84.972
   * - ``lnk_snp_rsp``
     - 18
     - 85.356
     - 91.884
   * - ``lnk_rd_req``
     - 82
     - 92.268
     - 123.372
   * - ``lnk_rd_dat``
     - 522
     - 123.756
     - 323.820
   * - ``dsc``
     - 136
     - 324.204
     - 376.044

The pitch is 0.384 um, eight M5 tracks, so the 824 pins span 823 x 0.384 = 316.0 um from
the first M5 track past 60 um. That leaves 547.182 - 376.044 = 171.1 um of free edge
east of the descriptor group. Revision B moves the descriptor group 80 um east to
404.204 to 456.044 um, which still leaves 91.1 um to the corner. Each M5 strap of the
strip stands midway between two pins, VDD and VSS in neighboring gaps and a pair every
4.608 um (twelve gaps), so that no pin's track runs into a strap.

The clock, reset, APB, test and scan pins (157) are on the west edge, on M4, every
0.768 um (16 tracks) from 257.7 um down to 137.9 um, in this order: ``clk``, ``rst_n``,
``apb_pclk``, ``apb_presetn``, the APB bus, ``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out``.

Strip arithmetic
~~~~~~~~~~~~~~~~

All partition pins are on their north edges (the ring partition's also on the upper part
of its sides), and the partitions block M1 to M6, so every horizontal connection between
them runs in the strip on M4 and M6 (M2 is taken by the cell rows). The worst cut is the
channel between ``u_ring`` and ``u_bank2``.

.. list-table::
   :header-rows: 1

   * - Nets across the cut
     - Wires
   * - read data to ``u_bank2`` and ``u_bank3`` (``fil_data``, ``fil_buffer``, two ``fil_valid``)
     - 517
   * - line return from the east banks, merged east of the cut, with two ``lin_ack``
     - 564
   * - descriptors from ``u_ring`` to the port register, and the credit
     - 136
   * - snoops and responses of the east banks
     - 74
   * - read requests and credits of the east banks
     - 98
   * - fetch requests and credits of the east banks
     - 54
   * - error injection and counters, resets, scan enable and twelve scan chains
     - 35
   * - total
     - 1478

The strip holds 68.04 / 0.048 = 1417 M4 tracks and 68.04 / 0.064 = 1063 M6 tracks, 2480
in all. With a quarter of them lost to straps, vias and local wiring, 1860 are usable,
so the cut is 79% full, and the revision B descriptor route (136 wires further east)
fits beside it. The count assumes that the line-return OR of ``u_bank2`` and ``u_bank3`` is
placed east of the cut. If synthesis leaves the four-way select in one place near the
ring partition, both east buses cross and the cut rises to about 2040 wires, over the
usable limit. ``scripts/check_floorplan.py`` counts the nets that span each channel in the
placed database and holds them to the usable tracks. The first placement with the
partitions' placed abstracts gives these counts, which are estimates until the first
global route.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets across
     - Usable tracks
   * - ``u_bank0`` to ``u_bank1``
     - 1667
     - 1860
   * - ``u_bank1`` to ``u_ring``
     - 1846
     - 1860
   * - ``u_ring`` to ``u_bank2``
     - 1645
     - 1860
   * - ``u_bank2`` to ``u_bank3``
     - 1262
     - 1860

The line-return select is split into a west half over ``u_bank0`` and ``u_bank1`` and an
east half over ``u_bank2`` and ``u_bank3``, so each pair merges on its own side and one
line bus from each side reaches the ring partition. Every cut is then under its usable
tracks. The cut west of the ring partition is the fullest, with 1846 nets against 1860
usable tracks (99%), so the trial global route below is the real test of the strip.

Power grid
~~~~~~~~~~

Each partition has M1 and M2 rails, M5 and M6 straps and its supply pins on its M6
straps. The top repeats the rails and the M5 and M6 straps in the strip and the west
margin, and adds M7 straps of 0.544 um every 10.8 um over the whole die. The M7 straps are
the top's supply pins and are joined to the partitions' M6 pins by a macro grid. The V6
cuts are drawn 0.34 um by 0.08 um apart, because the default array breaks the deck's via
spacing. The M6 straps of the strip are 8.64 um apart, against 5.4 um in the partitions,
because M6 carries the strip's horizontal buses.

The static drop limit of 3% is split between the levels, because their drops add: 1.5%
for each partition (their own limits) and 1.5% for the top, set in the top's sign-off
configuration.

The engine is fed from the chip's M8 grid above it. The drop is judged with a VDD and a
VSS strap of that grid every 43.2 um (VDD at y = 10.8 + 43.2k um, VSS 21.6 um above),
each joined by a via stack to every M7 strap of its net that it crosses, 300 feed
points for each net. The drop in the chip's M8 and M9 and in its bumps belongs to the
chip's own budget. The partitions' currents reach them through the same M7 straps, so
the top's drop is read at the partitions' M6 pins as well as at its own cells.

Clock tree
~~~~~~~~~~

A partition's registers are clocked at the arrival at its ``clk`` pin plus the
insertion delay of its timing view, and every path between the levels runs from a
register of one to a register of the other through the top. The partitions' registers
must therefore be clocked with the top's own, which the tree builder does not do: with
the partitions on its macro tree it balanced them through their views' insertion
delay with several hundred delay buffers and clocked the top's registers at 5.4 ns.

The partitions' clock pins are taken off the clock net before the tree is built
(``flow/manta_dre/pre_cts.tcl``), and the tree builder clocks only the top's own
registers and clock gates. After it, ``flow/manta_dre/post_cts.tcl`` builds a trunk for
the partitions from the clock pin: BUFx12 repeaters at most 80 um apart run to the ring
partition in the middle of the row, and from there to a node midway between the two banks
of each side, with a branch to each bank. The partitions nearer the middle then get
BUFx4 delay buffers at their clock pins, one in each round, until all of them are within
12 ps of the latest. Last, BUFx12 buffers go ahead of the top's register tree at the
clock pin until the partitions' registers are clocked within 12 ps of the mean of the
top's own. Each offset is the partition's pin arrival plus the mean of its view's minimum
and maximum insertion, less the top's mean, and is measured at the slow corner and
reported at both (``FLW-0952`` in the clock tree log).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (ps)
     - Fast (ps)
   * - mean clock arrival at the top's registers
     - 660
     - 409
   * - partitions' clock pins
     - 370 to 431
     - 222 to 272
   * - partitions' registers less the top's mean
     - -14.5 to -7.5
     - -7.3 to +2.4

These figures are from the last pass, on placement parasitics and the views written from
the partitions' clock tree databases. The top's arrival is set by the 480 um from the
clock pin to the outer banks and by the partitions' own insertion. The port budgets count from it, but every input's minimum
delay of 0 is then referred to a register whose clock path shares nothing with the port
register's, so both are derated in full and each input needs about 60 ps of hold delay
at the fast corner. Two thirds of the top's hold buffers are on input paths.

Clock wires are estimated as M5 (``set_wire_rc -clock -layer M5``), because the
platform's estimate of 51 ohm/um is far above the upper layers'. The trunk as globally
routed came out two to three times slower than that estimate (see Results).

Constraints
~~~~~~~~~~~

``constraints/manta_dre.sdc`` serves the modes ``func`` and ``shift``, chosen by
``SIGNOFF_MODE``. Without it (in the flow) the clocks are those of ``func`` and
``scan_en`` and ``test_mode`` are left free, so that the shift paths get hold repair next
to the functional ones. Times are in ps and capacitances in fF.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - ``clk``
     - 1111 in ``func``, 10000 in ``shift``
     - 900 MHz, and a scan shift of 100 MHz
   * - ``apb_pclk``
     - 10000
     - 100 MHz, asynchronous to ``clk``
   * - uncertainty
     - 35 setup, 8 hold
     - on every clock
   * - derates
     - 5% early and late on cells and nets, 10% on the SRAMs
     - the SRAMs have typical views only; at this level they sit inside the partitions' views
   * - link ports
     - input and output 500, minimum 0
     - the link controller uses 500 of the 1111, which leaves 1111 - 500 - 35 = 576 inside
   * - descriptor port
     - 555, minimum 0
     - leaves 1111 - 555 - 35 = 521 inside
   * - APB
     - 5000 against ``apb_pclk``
     - half the APB period
   * - scan chains
     - 40% of the chain's clock period in ``shift``, 10% in ``func`` and in the flow
     - leaves the rest for the wire from the west pins to the farthest bank; outside shift the scan pins carry functional data that nothing samples, and at 40% of 1111 ps the 480 um from ``u_bank3`` to the west pins missed by 156 ps at global route
   * - ``scan_en``, ``test_mode`` into the ``apb_pclk`` domain
     - no setup check in the flow's own mode
     - the flow leaves both pins free and would time them as a crossing from ``clk``; sign-off holds them constant in each mode
   * - ``scan_en``, ``test_mode``
     - input delay 0
     - static in each mode, so the fanout trees get the whole period
   * - ``rst_n``, ``apb_presetn``
     - ``set_max_delay`` of one period of their clock, no hold check
     - asynchronous pins into ``dre_sync``
   * - ``clk`` to ``apb_pclk`` and back
     - ``set_max_delay`` 1111, no hold check
     - held data must settle before its synchronized toggle is seen two edges later
   * - ``u_bank*/rdq_buffer[2]``
     - case analysis 0
     - with four fill buffers the bank ties this bit low, and its view has no arc to it, so the read-request registers that it feeds would be unconstrained
   * - drivers and loads
     - ``BUFx4_ASAP7_75t_L`` on every input, 10 fF on every output
     -

The port budgets count from the mean clock arrival at the registers (``at_mean_arrival``
in ``/opt/signoff/sdc.tcl``), so they follow the built tree.

Link ports at 611 ps
~~~~~~~~~~~~~~~~~~~~

Revision B tightens the link budget to 611 ps, which leaves 1111 - 611 - 35 = 465 ps
inside the engine. The link ports are designed to meet it in the base layout: every
link port is a flip-flop at the boundary, and the flip-flops stand at their pins.

Global placement alone pulls these flip-flops toward the crossbars they feed, the read
data registers to a median of about 50 um and up to 176 um from their pins. After global
placement ``flow/manta_dre/port_flops.tcl`` therefore moves each link and descriptor port
register, with any buffer between it and its pin, back under its pin, and detailed
placement legalizes them in the rows below the north edge. In the placement below
the 776 link and descriptor ports all have their flip-flop within 30 um of the pin,
which is what the placed check allows.

An input path is then the port buffer, a few um of wire and the flip-flop's setup, and
an output path the register's clock to output, an inverter and the port buffer. The
placement was timed at the slow corner with placement parasitics, ideal clocks and no
timing repair yet. The figures are estimates, and they rest on the partitions' placed
abstracts.

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack at the base budget (ps)
     - Path inside the engine (ps)
     - Slack at 611 ps (ps)
   * - link data and valid inputs to their registers
     - 498.9 (500 ps budget)
     - 77
     - 388
   * - link outputs from their registers
     - 258.4 (500 ps budget)
     - 318
     - 147
   * - ``lnk_snp_rsp_ready``
     - 31.2 (500 ps budget)
     - 545
     - -80
   * - ``lnk_rd_req_ready``
     - -47.3 (500 ps budget)
     - 623
     - -158
   * - descriptor outputs
     - 249.3 (555 ps budget)
     - 272
     -
   * - ``dsc_credit``
     - 471.7 (555 ps budget)
     - 49
     -

The registered link ports meet 611 ps. The RTL registers both ready inputs for its
queues, but each ready pin also enables its own port register, so
``lnk_rd_req_ready`` reaches the 80 data bits of ``lnk_rd_req_data`` through a NOR gate,
a buffer tree of 31 loads and a select in front of each flip-flop. Six of those
endpoints are below zero at the base budget, the worst at -47.3 ps, and revision B's
611 ps misses by 158 ps. To reach 611 ps, the port register's enable must not depend on
the pin in the same cycle, which is a change to the RTL.

Results
~~~~~~~

The last pass synthesized the top from the current RTL, placed it against views written
from the partitions' clock tree databases of the same RTL, and carried it through the
clock tree and global and detailed routing. Timing at the clock tree is on placement parasitics, at
global route on the route's own. Cells exclude taps, fill and the partitions, and
utilization counts the partitions as macros. The views with a clock tree are estimates
of the routed partitions, whose views were not yet written.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the clock tree
     - After global route
   * - cells
     - 24,832
     - 24,832
   * - scan flip-flops, clock tree cells
     - 4,433, 737
     - 4,433, 737
   * - cell area (um2)
     - 3,412.9
     - 3,412.9
   * - utilization of the core
     - 70.4%
     - 70.4%
   * - SLVT cells
     - 162 (0.7%)
     - 162 (0.7%)
   * - worst setup slack at SS (ps)
     - +4.0
     - -376.0
   * - total negative setup slack at SS (ps)
     - 0
     - -293,817
   * - worst hold slack at FF (ps)
     - +9.8
     - -181.7
   * - global route usage, overflow
     -
     - 25.5%, 0

The hold buffers at the clock tree number 3,560. On the global route's parasitics the
partitions' clock trunk is far slower than its estimate (68 to 119 ps a stage against 35
to 45), and the partitions' registers are then clocked 110 to 160 ps after the top's
(the ring partition 21 ps). That one offset gives both the worst setup path, from
``u_bank0/lin_valid`` into the east line-return clock gate, and the worst hold paths, into
the banks' inputs. The global router laid the trunk in the full strip with detours and
partly on M2 and M3. The trunk must therefore be balanced again on the global route's
parasitics, before the repairs of that stage, and its nets kept on the upper layers.
Until then the top does not meet timing, and its run records (``runs/top_clock_tree.rst``,
``runs/top_route.rst``) give the figures.

The top's own chains are five ``clk`` chains and one ``apb_pclk`` chain, stitched by
location in placement.

Settings by stage
~~~~~~~~~~~~~~~~~

The top shares the partitions' settings in ``flow/common/settings.mk`` and sets its own in
``flow/manta_dre/config.mk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Reason
   * - synthesis
     - ``SYNTH_BLACKBOXES = dre_bank dre_ring``
     - the partitions are hardened, and the top links to their views
   * - synthesis
     - slang, flat, mapped at the WC corner to 1111 ps, no adder map, SLVT kept out
     - shared with the partitions
   * - floorplan
     - ``DIE_AREA``, ``CORE_AREA``, the Python plan in ``FOOTPRINT_TCL`` and ``MACRO_PLACEMENT_TCL``
     - outline, pins and partitions as above
   * - floorplan
     - ``PRE_FLOORPLAN_TCL`` swaps flip-flops for scan flip-flops
     - before the floorplan's first repair, so that timing sees the final flops
   * - floorplan
     - ``MACRO_ROWS_HALO_X = 4.32``
     - no rows in the channels or the east margin
   * - floorplan
     - ``PDN_TCL = flow/manta_dre/pdn.tcl``
     - the M7 grid and the partition connections
   * - floorplan
     - ``MAX_ROUTING_LAYER = M7``
     - the top routes on M1 to M7, the partitions on M1 to M6
   * - placement
     - ``flow/common/scan_stitch.tcl`` with ``SCAN_CHAIN_PORTS = clk {0 1 2 3 4} apb_pclk {5}``
     - stitches the top's own chains by location, in bands from south to north beside their west pins, each running east and back; chains 6 to 34 already run through the partitions
   * - placement
     - ``POST_GLOBAL_PLACE_TCL = flow/manta_dre/port_flops.tcl``
     - puts the link and descriptor port registers back at their pins before repair and legalization
   * - placement
     - ``PLACE_DENSITY = 0.35``
     - the strip is sized for wires, and a low density spreads the crossbar logic along its buses
   * - placement
     - ``GPL_ROUTABILITY_DRIVEN = 0``
     - the strip's demand comes from the buses that cross it, which cell inflation cannot move; with it on, placement looped for over 30 rounds at about 14% of its tiles over, so the strip is judged at global route

   * - clock tree
     - ``PRE_CTS_TCL = flow/manta_dre/pre_cts.tcl``, ``POST_CTS_TCL = flow/manta_dre/post_cts.tcl``
     - the partitions' clock pins leave the net before the tree and hang on their own trunk after it, as above
   * - clock tree
     - ``SKIP_CTS_REPAIR_TIMING = 1``, the SDC read again in ``post_cts.tcl``
     - the port budgets count from the mean clock arrival once the tree exists, so timing is repaired only then
   * - clock tree
     - ``repair_timing -max_buffer_percent 40`` in ``post_cts.tcl``
     - the input hold paths need more buffers than the default cap allows
   * - clock tree
     - ``CTS_BUF_LIST = BUFx12_ASAP7_75t_L``, clock wires estimated as M5, ``HOLD_SLACK_MARGIN = 10``
     - shared with the partitions
   * - every stage
     - ``SKIP_REPORT_METRICS = 1``
     - the stock metrics report took minutes at each stage
   * - route
     - ``DETAILED_ROUTE_END_ITERATION = 16``
     - run F2's first attempt held 7 violations for two iterations, and the stock 64 iterations would take hours; the second cleared them in the sixth
   * - route
     - ``flow/manta_dre/eco.tcl`` after detailed routing
     - renames nets that share a cell's name, extracts in a session of its own, times the routed database on that extraction at each corner and, with ``ECO_REPAIR=1``, repairs any setup or hold miss left there, routing again only the nets whose pins changed or moved
   * - layout
     - ``ADDITIONAL_GDS`` of both partitions
     - their layouts are merged into the top's GDS

The partition views are written by each partition's own ``-views`` target from its
final database, one corner (slow, typical, fast) in each session, from the partition's
SDC without its driving cells. Until the partitions are routed, ``make
manta_dre-views-early`` writes the same views from their clock tree or global route
databases (``EARLY_VIEW_SOURCE=4_cts`` or ``5_1_grt``), timed on the placement's or the
global route's estimate, and a run takes them with
``PARTITION_VIEWS=build/flow/manta_dre/views_4_cts TOP_VIEWS=manta_dre-views-early``.
