Partition implementation
------------------------

The bank partition ``dre_bank`` and the ring partition ``dre_ring`` are hardened with
OpenROAD-flow-scripts on ASAP7, each once, and placed by the top as macros. Both are
synthesized, floorplanned and placed at full size with the clock at 1.111 ns from the
first run. Flip-flops are scan flip-flops and clock gates are integrated clock gate cells
from the first placement on, so that placed timing already carries the scan multiplexer,
the clock gates, the derates and the uncertainty. The flow of each partition is
``flow/dre_bank`` or ``flow/dre_ring`` with the shared scripts of ``flow/common``, and
runs under ``build/flow/dre_bank`` and ``build/flow/dre_ring``.

Floorplans
~~~~~~~~~~

The bank is 196.56 um high and the ring partition 194.4 um, and both stand in the
partition row under the top's strip. The core leaves out one site at the west and east edges, so that the rails end
inside the die and the supply pins are the M6 straps alone. It also leaves out two rows
at the south edge, so that the lowest rail keeps its vias, and four rows at the north
edge, so that no M5 strap reaches the north pins. The core is therefore 195.48 um high
in the bank and 192.78 um in the ring partition.
Macros stand flush with the west and east core edges, because a row segment of less
than about 14 um between a macro and the edge gets no tap cell. At the south edge the
bank's data macros start at 2.16 um, the first point of the macro grid, and the two rows
under them run the full width, so they keep their taps.

Utilization counts standard cells, taps and macros over the core. The targets, 52% for
the bank and 50% for the ring partition, apply to the placed partition
(``3_place.odb``), before the clock tree and the hold repair, and
``scripts/check_floorplan.py`` holds the placed figure within 1 point of its target. On
a routed database, which carries the tree and the repairs on top, the script only
requires that the figure is not more than 1 point under the target. The routed figures
are recorded beside the placed ones (see the results below).

.. list-table::
   :header-rows: 1

   * - Partition
     - Die (um)
     - Core (um)
     - Core (um2)
     - Macros (um2)
     - Target
   * - ``dre_bank``
     - 109.998 x 196.56
     - 109.89 x 195.48
     - 21,481
     - 6,857.9
     - 52%
   * - ``dre_ring``
     - 56.484 x 194.4
     - 56.376 x 192.78
     - 11,993
     - 1,030.0
     - 50%

The bank keeps the 110 um width of its slot in the top's row, so its height is set
for the target. The first placement, 176.58 um of core, came out at 57.1%, that is
0.571 x 109.89 x 176.58 = 11,080 um2 of cells, taps and macros. At 52% this needs
11,080 / (0.52 x 109.89) = 193.9 um of core. The die was 194.4 um (720 rows), the next
multiple of the 2.16 um macro grid, which gave 192.78 um of core and 52.3% for the
same cells. The present bank RTL places at 53.4% on that core, 11,313 um2, so
the die is now 196.56 um (728 rows), one step of the macro grid higher, which gives
195.48 um of core and 52.7% for the same cells. The next step would take the top's die
over its area limit.

The ring partition keeps the earlier height of 194.4 um. Its first core width was set for 50% from its
synthesized area (``scripts/floorplan_size.py``): 27,708 cells of 3,698.4 um2, 428.7
um2 for the scan flip-flops, 1,030.0 um2 of macros and about 64 um2 of taps gave 54.2
um, 1004 sites. The clock tree and the hold buffers add about a seventh to that area,
and the routed partition of run L2 (RTL 6f4b2d4, 28,585 cells) stood at 57.3%. Its
routed area, 0.573 x 54.216 x 192.78 = 5,989 um2, sets the width now: 5,989 / (0.50 x
192.78) = 62.1 um, 1152 sites. The plan's 37 um assumed 19,000 cells at 0.12 um2 each.
At that width the partition placed at 45.3% (runs L5 and L8), and the specification
holds the target at placement, so the core is now 1044 sites (56.376 um): 45.3% x 1152
/ 1044 = 50.0%. Run L11 placed at 49.9% with it.

Macro placement
~~~~~~~~~~~~~~~

Macros are found by their master name and placed by ``flow/<level>/macros.tcl`` in the
floorplan. Every macro is on the row grid vertically and the site grid horizontally, at a
multiple of 2.16 um in y, which keeps its M4 pins on the M4 tracks. All fakeram and
fakeregfile pins are on the macro's west edge, on M4, so a macro whose pins must face
east is mirrored (MY).

In the bank, the four data macros (``fakeram7_64x256``, ways 0 to 3) stand in two
columns against the west and east edges, from the south edge up. The west column is
mirrored, so that both columns face the 43 um channel between them, where the way select
and the SEC-DED decoder sit. The four tag macros (``fakeram_32x46``) form a block of two
columns back to back, 14 um below the north edge and under the snoop and control pins:
ways 0 and 1 face west, ways 2 and 3 face east, and the compare logic sits on both sides.
The check-bit macro (``fakeram7_128x64``) is centered below the tag block, above the
channel between the data columns.

In the ring partition, the two staging macros (``fakeregfile_128x64``) stand against the
west and east edges 18 um below the north edge, just under the band of side pins, facing
the middle. The two context macros (``fakeregfile_64x64``) stand straight under them in
the same columns.

Rows are cut 3.0 um beside and 1.08 um above and below every macro
(``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``). The cut rows keep standard cells out
of the macros' pin side, where the M4 pin escapes and, later, the hold buffers of the
macro inputs need room.

Pin plan
~~~~~~~~

Pins are placed by ``flow/<level>/pins.tcl``, which takes each group by its bus name
and places it in order, highest bit first, on the tracks of its layer. On the north edge
the pattern repeats every 0.144 um, the common multiple of the M3 and M5 pitches, with
one M3 pin (at 0.009 um in the step) and one M5 pin (at 0.060 um), so every pin has free
tracks beside it on its own layer. Side pins are on M4 only, every 0.096 um (two
tracks), because the supply pins are on M6.

The bank has all 1,262 pins on its north edge, from west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
   * - ``fil_valid``, ``fil_buffer``, ``fil_data``
     - 516
   * - ``snp_valid``, ``snp_id``, ``snp_line``, ``rsp_valid``, ``rsp_hit``, ``rsp_pending``, ``rsp_id``
     - 62
   * - ``scan_en``, ``scan_in``, ``rst_n``, ``clk``, ``scan_out``, ``cfg_*``
     - 20
   * - ``ftq_*``, then ``rdq_*``
     - 101
   * - ``lin_valid``, ``lin_held``, ``lin_ring``, ``lin_line``, ``lin_data``, ``lin_ack``
     - 563

Read data enters the west half and lines leave from the east half. The top mirrors
``u_bank2`` and ``u_bank3``, so the line pins of every bank face the ring partition.

The ring partition has its 562 line pins and its clock, reset and scan pins (13) on the
north edge, under the top's line-return register. Register access (88) and fetch
requests (55) are on the upper west edge, and the descriptor group (136) on the upper
east edge, toward the descriptor port.

Power grid
~~~~~~~~~~

``flow/common/pdn.tcl`` builds the grid of both partitions. M1 and M2 rails follow the
rows. M5 straps (0.12 um, VDD and VSS 0.072 um apart) and M6 straps (0.288 um, 0.096 um
apart) repeat every 5.4 um, and the M6 straps are the partition's supply pins, which the
top joins from M7. Over every macro, a macro grid adds M5 straps every 2.7 um that cross
all of the macro's M4 supply bars and connect to them and to the M6 straps above.
Signals route on M2 to M6.

The bank sets the macro straps 1.08 um apart (``MACRO_STRAP_PITCH``). Its tag macros
are 6.08 um wide, so the common pitch gave each only two or three M5 straps, and run L3
dropped 2.11% at them against 1.5%. The bank also repairs slew 10% inside the limit
(``SLEW_MARGIN``), because run L3's extraction read 5 pins up to 0.331 ns after the
flow had met 0.32 ns on the global route's estimate. Run L4 was the first with both,
and closed the drop (0.95%) and the slew.

Scan chains
~~~~~~~~~~~

Synthesis maps every flip-flop to ``DFFHQNx1`` to ``x3`` (``DFFHQx4``, which has no scan
twin, is excluded). Before the floorplan's first timing repair,
``flow/common/scan_swap.tcl`` replaces each by the ``SDFHx`` cell of the same strength and
threshold voltage, with ``SE`` on ``scan_en``. Both cells have only ``QN`` with the same
function, so the functional logic is unchanged, and the chains invert at every stage. No
flip-flop of either partition has an asynchronous reset.

``flow/common/scan_stitch.tcl`` stitches the chains after a first, coarse placement,
at every level. Each level lists its chain ports by clock domain in ``SCAN_CHAIN_PORTS``
(``clk {0 1 2 3 4 5}`` in the bank, ``clk {0 1 2 3 4}`` in the ring partition).
Flip-flops are grouped by the clock port that reaches them through buffers and clock
gates, and a flip-flop of a domain that has no chain stops the flow. The chains of a
domain cut its flip-flops into equal slices along the edge that holds their ports, in
the order of the ports. On the north edge of a partition, a chain runs down the west
half of its slice and back up the east half. It is connected from its ``scan_in[k]``
port to its ``scan_out[k]`` port, replacing the tie cell that drove ``scan_out[k]`` in the
RTL. A chain never ends on the first stage of a synchronizer. The chains and their order
are written to ``reports/.../scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Partition
     - Chains
     - Scan flip-flops
     - Flip-flops per chain
   * - ``dre_bank``
     - 6
     - 5,145
     - 857 to 858
   * - ``dre_ring``
     - 5
     - 5,881
     - 1,176 to 1,177

Clock gates are ``ICGx2_ASAP7_75t_L`` cells, which synthesis puts in place of every
``dre_clock_gate`` (``ENA`` from ``enable``, ``SE`` from ``scan_enable``), so that no latch
reaches the netlist.

Constraints
~~~~~~~~~~~

``constraints/dre_bank.sdc`` and ``constraints/dre_ring.sdc`` serve the flow and the
sign-off modes ``func`` and ``shift``. The clock ``clk`` is 1.111 ns in ``func`` and
10 ns in ``shift``, with 35 ps of setup and 8 ps of hold uncertainty. ``scan_en`` is held
at 0 in ``func`` and at 1 in ``shift``. The flow leaves it free, so that the shift paths
from ``QN`` to ``SI`` get hold repair with the functional ones, and gives it an input
delay of 0, so that its fanout tree is built against the whole period. Cells and nets
are derated by 5% early and late, and the SRAM macros, whose views are typical only, by
10%. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 10 fF, the input of the
top's first repeater and its wire. The SDC is in ps and fF.

Port budgets
~~~~~~~~~~~~

Every partition port is a flip-flop inside the partition, and every connection between
levels is one flop-to-flop hop through a flip-flop of the top. An input is therefore
timed from the top's flip-flop, across the top's wire, to the pin and on to the port
flip-flop, and an output the other way. The budgets count from the mean clock arrival at
the partition's registers (``at_mean_arrival`` in the SDC), so the partition's own clock
latency does not enter them, and the SDC is read again after the clock tree.

The longest wire in the top runs across half the 522 um outline and down through the
68 um strip, about 330 um. With a ``BUFx4`` every 100 um on the platform's wire estimate
(32 ohm and 0.173 fF per um), one segment takes 26 + 1.28 x 17.3 + 0.5 x 0.0323 x 17.3 x
100 = 76 ps at SS, so the wire takes 250 ps, and 263 ps with the 5% late derate. A top
flip-flop adds 57 ps of clock-to-output or 30 ps of setup. Inside the partition, a port
flip-flop within 40 um of its pin needs about 40 ps of wire and 30 ps of setup (input),
or 57 ps of clock-to-output and 40 ps of wire (output).

.. list-table::
   :header-rows: 1

   * - Budget (ps)
     - Input
     - Output
   * - period less setup uncertainty
     - 1,076
     - 1,076
   * - outside estimate
     - 320
     - 293
   * - inside estimate
     - 70
     - 97
   * - spare
     - 686
     - 686
   * - delay given to the top (outside estimate and two thirds of the spare)
     - 780
     - 750
   * - left inside the partition
     - 296
     - 326

The top gets two thirds of the spare because its wires run through a crowded strip with
repeaters on the sites that are free, and its estimate is the least certain. The minimum
input delay is 20 ps, the top flip-flop's clock-to-output at FF less a margin, and the
minimum output delay is 0. ``scan_en`` has 0 both ways, as above.

The inside estimate holds for a port flip-flop near its pin. Global placement pulls
the bank's output registers toward the fill buffers and the SEC-DED decoder that feed
them, and in run L4 it left 525 of them more than 40 um from their pins, up to 140 um.
``u_line_out.low_data[139]`` stood 107 um from ``lin_data[139]``, and its path through
an ``SDFHx1``, an ``INVx1`` and two ``BUFx2`` took 324 of its 326 ps. Moving the
registers to within 30 um of their pins crowded the rows above the tag macros with the
fill data's wires to them, and the global route kept 643 overflows (run L5). The
registers therefore stay where placement puts them, and after global placement the path
from each output register to its pin is sized for its wire
(``flow/dre_bank/output_paths.tcl``, ``POST_GLOBAL_PLACE_TCL``): the register becomes
an ``SDFHx3``, each inverter an ``INVx4`` and each buffer a ``BUFx4``, all LVT, where
they were weaker. The ring partition's output paths are left as synthesized.

Clock tree
~~~~~~~~~~

Each partition has one clock, ``clk``, with a tree of ``BUFx12_ASAP7_75t_L`` buffers
built by the stock tree builder after placement. Clock wires are estimated as M5 wires
(``set_wire_rc -clock -layer M5`` in ``flow/common/parasitics.tcl``), because the
platform's default clock estimate of 51 ohm/um is almost three times the resistance
of M5, where the tree is routed, and would make the builder insert far more delay than
the routed tree has.

The tree builder puts macros on a tree of their own, balanced apart from the
registers. The SRAM clock pins are therefore taken off the clock net before the tree
(``flow/common/pre_cts.tcl``) and hung on the register tree after it
(``flow/common/post_cts.tcl``). For each macro the script finds the leaf whose
flip-flop lies nearest the macro's clock pins, among the leaves that reach ``clk``
through buffers alone, so that no macro is behind a clock gate. The macro then gets a
leaf buffer of its own (``clkbuf_macro_<n>``, a ``BUFx12``), placed beside that leaf's
buffer and fed by the same net, and its clock pins move to the new buffer's net. The
macro is clocked at the depth of the flip-flops that write and read it, and its clock
pins, 25 fF each, load only its own buffer.

In run L3 the pins had been connected to the leaf itself, which the tree had sized for
its flip-flops alone, and the ring's staging macro took the 14 flip-flops of its leaf to
79 ps of clock slew at TT against 60. In a trial of the tree stage on run L4's placed
bank, a buffer placed by the macro's pins instead of beside the leaf left the wire to
the pins, up to 50 um for the west data macros, on the feeding net and took its slew
from 47 to 68 ps. The driver of each feeding net is
then sized for its new load: it is changed to ``BUFx16f`` and then ``BUFx24`` until the
slew at its sinks at the slow corner is again within 3 ps of what the tree built.

The SDC is read again after the tree with ``::clock_tree_built`` set, so that the port
budgets count from the registers' mean clock arrival, and only then are setup and hold
repaired (``SKIP_CTS_REPAIR_TIMING = 1``). The skew and insertion delay of each
corner are written to ``4_clock_skew_<corner>.txt`` and ``4_clock_latency_<corner>.txt``
in the level's reports.

Hold and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired at both corners with a margin of 10 ps (``HOLD_SLACK_MARGIN``). Flat
timing at the top reads hold inside a partition 4 to 6 ps worse than the partition
alone, and the flow's parasitics before the final extraction are estimates, which
takes the rest. The fakeram inputs need about 50 ps of hold at every corner, which the
repair meets with buffers in the rows beside each macro's pin edge, kept free of other
cells by the 3 um row halo. Every scan flip-flop's ``SI`` pin is a hold endpoint in
the flow, because ``scan_en`` is free there, so the repair may insert more buffers
than the resizer's default share of the cells allows, and is given 40%.

SLVT cells are not used by synthesis and come only from the repair's threshold swaps,
which the limit of 25% of the cells per level bounds. The share is written with each
stage's summary.

Routing
~~~~~~~

Signals route on M2 to M6 and the clock on M4 to M6. The global route is judged
first: its overflow, its per-layer usage and the congestion map
(``<level>_congestion.png`` in the level's work folder), and the worst paths after its
repair. Detailed routing follows with the stock iteration limit, then filler cells.
ASAP7's technology LEF has no antenna rules, so the antenna check and repair in the
stock route step find nothing to do.

Repair on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/common/eco.tcl`` (``make <level>-eco``, part of ``make <level>-gds``) runs in
two sessions, and in one or two more where the router needs them. The first extracts
the routed database and writes only the SPEF, because a database written after
extraction loses most of the router's patches, and a detailed route that starts from it
diverges. The second reads that SPEF at the slow, fast and typical corners and measures
slew, flip-flop clock pin slew at the typical corner (60 ps), setup and hold. With
``ECO_REPAIR=1`` it then takes the fillers out and repairs what misses:
slew by ``repair_design``, a clock leaf that also drives macro clock pins by a buffer of
their own beside them (a leaf of flip-flops alone by a stronger driver), setup and hold
by ``repair_timing``. Unchanged cells are locked while the new and resized ones are
legalized, only nets whose pins changed or whose cells were added, resized or moved
lose their wires, and those are routed globally and in detail, filled again and written
over ``5_route.odb``, keeping the previous database as ``5_route_before_eco.odb``. A
database that meets every margin is left as it is.

Setup is repaired to 5 ps and hold to 8 ps past zero. Sign-off read the bank's worst
output 4 ps worse than the flow's own extraction in run L4 (-0.4 ps against +3.8 ps),
flat timing at the top takes up to 6 ps of hold from a partition, and the repair's new
wires are timed on estimates until they are routed. Hold was 0.3 ps on the bank and
2.1 ps on the ring partition after their routes of runs L4 and L3, so the stage repairs
both.

The incremental detailed route can stop with DRT-1231, a pin without an access point,
on a net that kept its wires (on the bank's copy of run L3, at the ``SE`` pin of a fill
buffer flip-flop). The stage then destroys the wires of that pin's net and of every net
on the cells within 1 um and one row of the pin's cell, writes the database as
``5_eco_retry.odb`` and ends. ``flow/flow.mk`` starts a new session on that database
(``ECO_STEP=route``), which routes again, so that the router starts from the written
database and not from whatever the failed attempt left in memory. The third attempt
that stops ends the stage with an error. A retry session keeps ``5_eco_retry.odb`` until
its route has ended, so that a session stopped from outside can be followed by another.
The bank's ECO of run L6 met a real DRT-1231 (at ``u_data_array.raw_data[123]``'s
``SE`` pin) after two iterations; the second session routed clean in six iterations and
69 minutes. On the ring partition (run L5) the route converged in four iterations and
52 minutes without one. ``ECO_REPAIR`` is 1 by default.

The resizer times the nets that it adds or changes on its own wire estimate, and with
none it takes a new buffer's net as free of wire: the bank's first ECO round of run L6
turned 2 slew misses into 21, up to 485 ps at SS, because each of its 11 slew buffers
drove the far part of a long net. The stage therefore makes the placement estimate and
reads the extraction over it before any repair, so that unchanged nets keep their
extracted wires and the repaired ones are estimated.

A slew miss that the routed repair leaves is mended without routing: after the stage's
route, a session extracts the database and ``flow/common/eco_swap.tcl`` swaps the driver
of each net still over the limit to the next faster flavor of the same cell (RVT to
LVT, LVT to SLVT, twice at most). The flavors share footprint and pins, so the wires
stay as they are. On the bank's second round of run L6 this took the last three misses
(one net, 334 ps against 320) to none.

Supply feed and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The top feeds each partition through its M6 supply pins from the top's M7 straps,
which run north to south every 10.8 um, VSS and VDD 0.64 um apart, with vias at every
crossing. Sign-off's static IR analysis is fed at those crossings
(``power.sources`` in ``signoff/<level>.toml``), as they fall on ``u_bank0`` and
``u_ring`` in the top's floorplan, and not at every strap, which would hide the drop
along the M6 straps between two M7 straps. Power comes from the top bench's workload
run, with the partition's activity taken from ``dut.u_bank0`` or ``dut.u_ring``, and
each macro adds the power that the specification gives it. The limit is 1.5% of the
supply for each partition, the top taking the other 1.5%.

Views for the top
~~~~~~~~~~~~~~~~~

``make <level>-views`` writes the partition's abstract (LEF) and its Liberty views at
the slow, typical and fast corners from the final database (``6_final.odb``) into
``build/flow/manta_dre/views``, where the top's flow reads them. Each corner is written
in an OpenROAD session of its own, with that corner's libraries alone, because with
several corners loaded every view gets the slow corner's clock-to-output, which hides
hold misses at the top. The views are written from the level's SDC without its
``set_driving_cell`` lines, because ``write_timing_model`` would add the driver's delay
(about 25 ps) to every arc, and on the final extraction (``6_final.spef``), read again
after the SDC's loads.

In the same loop, ``flow/common/port_clocks.tcl`` measures at each corner the clock
insertion delay from the partition's ``clk`` pin to the clock pins of its port
registers, the flip-flops that reach a port through buffers and inverters alone
(``scan_en`` and ``clk`` aside), and of all its flip-flops. The delay of each pin is
taken midway between its early and late arrival, as the port budgets count it, and the
figures go to ``port_clocks_<corner>.txt`` in the level's reports. The view session
itself writes the port registers' range and mean beside each Liberty
(``<partition>_<corner>_port_clock.txt``, by ``flow/common/port_insertion.tcl``), and the
top's clock distribution is balanced against those.

The figures below were measured on the routed databases of runs L6 (bank) and L5
(ring) with the extraction that the ECO stage read (``5_eco_before.spef``), before its
repair. That repair adds hold and slew buffers on data nets and leaves the clock tree
as it is, so the final databases clock their registers the same way. Insertion delay
in ps, from the ``clk`` pin:

.. list-table::
   :header-rows: 1

   * - Partition, corner
     - Port registers
     - Min
     - Mean
     - Max
     - Spread
     - Mean of all flip-flops
   * - ``dre_bank``, SS
     - 1,246
     - 235.6
     - 261.2
     - 295.8
     - 60.2
     - 264.6
   * - ``dre_bank``, TT
     - 1,246
     - 173.7
     - 194.6
     - 225.1
     - 51.4
     - 197.1
   * - ``dre_bank``, FF
     - 1,246
     - 138.8
     - 157.5
     - 186.3
     - 47.5
     - 159.2
   * - ``dre_ring``, SS
     - 843
     - 254.7
     - 263.0
     - 292.1
     - 37.4
     - 275.6
   * - ``dre_ring``, TT
     - 843
     - 189.4
     - 196.3
     - 218.8
     - 29.4
     - 205.7
   * - ``dre_ring``, FF
     - 843
     - 152.3
     - 158.4
     - 177.8
     - 25.5
     - 166.4

Both spreads at SS are over 30 ps, and gated branches of the tree set them. In the bank
the earliest and the latest port registers are the two halves of the line output
register, each behind its own clock gate (``u_line_out.u_low_gate`` and
``u_high_gate``): ``low_data`` is clocked from 235.6 ps and ``high_data`` up to
295.8 ps at SS. The tree builder balances the two gated branches against each other only
coarsely, and the 512 ``lin_data`` registers are 41% of the bank's port registers. In
the ring partition the line input registers (``line_data_q``) are the earliest, the
fetch request registers (``u_fetch``) reach 277.6 ps, and one line queue entry
register (``u_line_queue.g_entry[1].entry_data[287]``), which a port reaches through
buffers alone, is clocked behind its entry's clock gate at 292.1 ps.

Settings by stage
~~~~~~~~~~~~~~~~~

The settings shared by both partitions are in ``flow/common/settings.mk``, and the sizes
in each level's ``config.mk``. ``flow/flow.mk`` runs the stages with four threads, each
target after the one before it:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make <level>-place``
     - synthesis, floorplan and placement (``3_place.odb``)
   * - ``make <level>-cts``
     - clock tree and repair (``4_cts.odb``), with its summary
   * - ``make <level>-route``
     - global route and its congestion map, detailed route and fill (``5_route.odb``)
   * - ``make <level>-eco``
     - repair of the routed database, where it misses setup or hold
   * - ``make <level>-gds``
     - final database, extraction, GDS, the final summary and a picture
       (``6_final.odb``, ``6_final.gds``)
   * - ``make <level>-views``
     - abstract and Liberty views for the top
   * - ``make <level>-signoff``
     - the whole sign-off run, into ``build/signoff/<level>``

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Reason
   * - synthesis
     - ``SYNTH_HDL_FRONTEND = slang``, flat
     - The RTL is SystemVerilog. A flat netlist keeps the register names that the
       scan and timing scripts read.
   * - synthesis
     - ``CORNER = WC``, ``ABC_CLOCK_PERIOD_IN_PS = 1111``
     - Gates are mapped against the slow corner at the real period.
   * - synthesis
     - ``ADDER_MAP_FILE`` empty
     - The platform's ``FAx1`` and ``HAxp5`` chains are slow at this period.
   * - synthesis
     - ``ASAP7_USE_VT = LVT RVT SLVT``, SLVT out of synthesis
     - LVT comes first, so flip-flops and clock buffers are LVT. SLVT is kept for
       repair, to stay under 25% of the cells.
   * - synthesis
     - ``DONT_USE_CELLS`` on make's command line, with ``DFFHQx4``
     - The platform overwrites the list, and ``DFFHQx4`` has no scan twin.
   * - synthesis
     - ``SYNTH_CANONICALIZE_TCL`` maps ``dre_clock_gate`` to ``ICGx2_ASAP7_75t_L``
     - The RTL clock gate is a latch and an AND gate.
   * - floorplan on
     - ``CORNERS = slow fast`` with the macros in both
     - Repair sees both corners, as sign-off does.
   * - floorplan
     - ``PRE_FLOORPLAN_TCL`` swaps the scan flip-flops
     - Placement and every repair see the scan cells.
   * - floorplan
     - ``FOOTPRINT_TCL`` places the pins, ``MACRO_PLACEMENT_TCL`` the macros
     - The pin and macro plans above. A pin plan in ``FOOTPRINT_TCL`` also keeps the
       stock pin placer from moving the pins, and the macro placer skips fixed macros.
   * - floorplan
     - ``MACRO_ROWS_HALO_X = 3.0``, ``MACRO_ROWS_HALO_Y = 1.08``
     - Keep-outs at the macros' pin side.
   * - floorplan
     - ``PDN_TCL``, ``MAX_ROUTING_LAYER = M6``
     - The grid above. Partitions route on M1 to M6.
   * - placement
     - ``POST_GLOBAL_PLACE_SKIP_IO_TCL`` stitches the chains
     - The chains follow a first placement, and the timing-driven placement that
       follows sees them.
   * - placement (bank)
     - ``POST_GLOBAL_PLACE_TCL`` sizes the output register paths
     - The registers stand up to 140 um from their pins, where the port budget
       assumes 40 um.
   * - placement
     - ``PLACE_DENSITY = 0.55``
     - Slightly under the platform's 0.60, so that the cells keep room near them for
       the clock tree, the hold buffers and repair.
   * - every stage
     - ``SKIP_REPORT_METRICS = 1``
     - The stock reports take minutes a stage at this size. ``report_stage.tcl`` writes
       the figures that are read.
   * - every stage
     - ``LAYER_PARASITICS_FILE`` sets clock wires to M5
     - The platform's clock wire estimate is far too resistive.
   * - clock tree
     - ``CTS_BUF_LIST = BUFx12_ASAP7_75t_L``
     - Strong buffers keep the insertion delay and the clock slew low.
   * - clock tree
     - ``PRE_CTS_TCL`` and ``POST_CTS_TCL`` move the SRAM clock pins
     - Each SRAM is clocked from a leaf buffer of its own, at the depth of the register
       tree's leaves.
   * - clock tree
     - ``SKIP_CTS_REPAIR_TIMING = 1``, ``POST_CTS_TCL``
     - The SDC is read again once the tree exists, so that the port budgets count
       from the mean clock arrival, and timing is repaired only then.
   * - clock tree on
     - ``HOLD_SLACK_MARGIN = 10``
     - Flat timing reads hold inside a partition up to 6 ps worse.
   * - routed database
     - ``ECO_REPAIR`` (``flow/flow.mk``, 1 by default), margins of 5 ps (setup) and
       8 ps (hold)
     - Misses of the final extraction are repaired on the routed database.
   * - layout
     - ``GDS_ALLOW_EMPTY = fake.*``
     - The fakeram and fakeregfile macros have no layout.

Placed results
~~~~~~~~~~~~~~

Both partitions were placed at full size (ORFS stages 1 to 3, a database after each
stage) and timed at both corners with placement parasitics, ideal clocks, scan flip-flops,
clock gates, derates and uncertainty. ``make dre_bank-report`` writes the summary, the
worst paths and a picture, ``make dre_bank-congestion`` a trial global route, and
``scripts/timing_paths.py`` groups the paths by the units they join. Cells exclude taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dre_bank``
     - ``dre_ring``
   * - cells at synthesis (macros aside)
     - 27,931
     - 27,708
   * - scan flip-flops, clock gates
     - 5,145, 8
     - 5,881, 12
   * - placed cells
     - 29,641
     - 27,773
   * - placed cell area (um2)
     - 4,177.8
     - 4,145.6
   * - utilization
     - 52.4%
     - 50.1%
   * - SLVT cells
     - 0
     - 0
   * - worst setup slack at SS (ps)
     - -24.2
     - +21.9
   * - total negative setup slack at SS (ps)
     - -44.9
     - 0
   * - worst setup slack at FF (ps)
     - +149.2
     - +148.2
   * - trial global route usage, overflow
     - 32.7%, 0
     - 36.1%, 0

The first placement, with the bank 178.2 um high, came out at 57.1% and -33.4 ps. At
194.4 um the bank's worst paths still run from the line output register
(``u_line_out.low_data``) to ``lin_data``, at -24.2 ps, through the x1 flip-flop and an
x1 inverter that drive about 10 fF of wire before the repair buffer, with two endpoints
below zero. This is a sizing fault, for the timing repair after the clock tree. The ring
partition's worst path is now its fetch request output (``u_fetch.ftq_line``), at
+21.9 ps.

.. list-table::
   :header-rows: 1

   * - Picture
     - File
   * - ``dre_bank``, placed
     - ``build/flow/dre_bank/dre_bank_placed.png``
   * - ``dre_ring``, placed
     - ``build/flow/dre_ring/dre_ring_placed.png``

The early sign-off (``make dre_bank-early``, ``make dre_ring-early``) passes its lock,
taps, sdc, constrained and exceptions checks on both placed databases. The SRAM figures
rest on typical-only views, so the placed slacks are estimates.

Clock tree and route results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both partitions of the released RTL were built from synthesis through the clock tree
and the global route. Timing after the tree is on placement parasitics with the tree
propagated, at each corner alone. Utilization counts cells, taps and macros over the
core, and the SLVT share counts logic cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dre_bank``
     - ``dre_ring``
   * - cells after the tree (taps aside)
     - 34,381
     - 35,304
   * - hold buffers after the tree, after global route
     - 3,843, 919
     - 5,202, 136
   * - cell area after the tree (um2)
     - 4,643.6
     - 4,905.0
   * - utilization after the tree
     - 54.6%
     - 57.3%
   * - SLVT cells
     - 249 (0.7%)
     - 315 (0.9%)
   * - clock arrival at SS, registers and macros (ps)
     - 206 to 294
     - 274 to 369
   * - clock arrival at FF (ps)
     - 119 to 186
     - 165 to 224
   * - worst setup at SS after the tree (ps)
     - +3.3
     - +0.7
   * - worst hold at SS and FF after the tree (ps)
     - +11.3, +9.1
     - +10.5, +9.9
   * - global route usage, overflow
     - 34.7%, 0
     - 39.2%, 0
   * - worst setup after the global route's repair (ps)
     - +0.7
     - +1.4
   * - detailed route violations after the first iteration
     - 12,183
     - 10,609
   * - detailed route violations at the end
     - not reached
     - 0, after four iterations
   * - worst setup and hold on the routed, extracted database (ps)
     - not reached
     - -22.5, +3.0

Detailed routing converges slowly on both partitions. Its first iteration takes 35
to 45 minutes on four threads and leaves 10,000 to 12,000 violations, nearly all on
M2 (end-of-line keep-outs and shorts at the cell pins). The bank's route of the
released RTL was stopped in its second iteration. The ring partition's converged
to no violation in four iterations, and its extracted database misses setup by
22.5 ps and keeps only 3.0 ps of hold, which the ECO stage is there to repair.

Not yet run on the released RTL: the bank's detailed route to the end, the ECO
repair, the final extraction, GDS, the final views, static IR drop and the sign-off
run's logic, timing, layout and deck checks. The views that the top reads now come
from the global route.

Results of runs L6 (bank) and L5 (ring)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both partitions were built from synthesis on the frozen RTL (commit 985243c) with the
flow described above: the bank's output paths sized after global placement, a leaf
buffer of its own for every SRAM, and the ECO stage repairing to 5 ps of setup and
8 ps of hold (``ECO_REPAIR=1``, the default when they started). Timing after the tree and the global route is on the flow's estimates,
the rest on extracted wires. The SRAM views are typical only, so every slack is an
estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dre_bank`` (L6)
     - ``dre_ring`` (L5)
   * - utilization placed, target
     - 52.7%, 52%
     - 45.3%, 50% (misses by 4.7 points)
   * - utilization after the global route
     - 55.2%
     - 50.0%
   * - hold buffers after the tree, after global route
     - 3,763, 708
     - 4,899, 158
   * - worst setup and hold (FF) after the tree (ps)
     - +29.1, +9.5
     - +27.5, +10.0
   * - worst setup and hold (FF) after the global route (ps)
     - +26.9, +9.6
     - +25.1, +10.0
   * - global route usage, overflow
     - 33.1%, 0
     - 30.4%, 0
   * - detailed route, iterations and time at four threads
     - 7, 2 h 21 min
     - 7, 2 h 12 min
   * - routed and extracted: setup, hold (ps)
     - +17.8, +4.0
     - +5.3, +4.4
   * - routed and extracted: slew misses, flip-flop clock pins over 60 ps at TT
     - 2, 0
     - 0, 0
   * - ECO repair
     - 11 slew and 32 hold buffers, 84 nets routed again (route not finished)
     - 20 hold buffers, 76 nets routed again in 52 min
   * - repaired and extracted: setup, hold (ps)
     - not reached
     - +5.6, +6.7
   * - flip-flop clock slew at TT (run L3 and L4 before: 79.0 and 58.6 ps)
     - 27.0 ps
     - 29.5 ps

The ring partition was widened to 1152 sites in run L3 so that its routed database
stands at 50%, and it does (50.0% after the global route), but its placed figure, to
which the target applies, is 4.7 points under it. Narrowing it back to about 1004 sites
would change the outline that the top's floorplan holds, and was not done. The bank
meets its target at placement and stands 3.2 points above it after the tree and the hold
repair.
