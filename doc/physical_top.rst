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

The die is 547.182 x 267.84 um (10133 sites by 992 rows, 2.04:1, 146,558 um2). Its width follows the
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
     - 10.368 west margin + 4 x 109.998 + 56.484 + 8.37 + 8.37 + 8.316 + 8.37 + 6.912 east margin (the die was set for a ring partition of 62.316 um, with 8.1 um east of it and 1.296 um east of ``u_bank3``)
     - 547.182
   * - height
     - 2.16 south margin + 196.56 banks + 68.04 strip + 1.08 north margin
     - 267.84

.. list-table::
   :header-rows: 1

   * - Instance
     - Size (um)
     - West edge (um)
     - Orientation
     - Channel to the east (um)
   * - ``u_bank0``
     - 109.998 x 196.56
     - 10.368
     - R0
     - 8.37
   * - ``u_bank1``
     - 109.998 x 196.56
     - 128.736
     - R0
     - 8.37
   * - ``u_ring``
     - 56.484 x 194.4
     - 247.104
     - R0
     - 8.316
   * - ``u_bank2``
     - 109.998 x 196.56
     - 311.904
     - R0
     - 8.37
   * - ``u_bank3``
     - 109.998 x 196.56
     - 430.272
     - R0
     - 6.912 to the die edge

Every partition is placed unmirrored on a 0.432 um grid, which keeps its M3 and M5 pins
and its cell rows on the top's tracks and sites. The banks east of the ring partition
were first mirrored, so that their line-return pins would face the ring partition. A
mirrored bank cannot keep both its M3 and its M5 pins on track, because the two layers'
track offsets differ, and with its M3 pins 6 nm off track the router found no access
point for ``u_bank2/cfg_ecc_corrected``. Unmirrored, the line-return pins of ``u_bank2``
and ``u_bank3`` lie in the east half of each bank (58 to 99 um from its west edge), so
their line buses run about 60 um further west over their own bank before the east merge.
The channels are 8.1 to 8.37 um, under the limit of 12 um. The row halo beside the
partitions is 4.32 um (1.08 um above them, where the strip's rows start at y = 197.64 um),
so the channels and the 1.08 um east margin keep no rows: a row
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
east of the descriptor group. Revision B moves the descriptor group east by 208
pitches (79.872 um), the whole number of pitches nearest to 80 um, to 404.076 to
455.916 um, which still leaves 91.3 um to the corner. Each M5 strap of the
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
straps, a VSS and a VDD strap every 5.4 um. The top repeats the rails and the M5 and M6
straps in the strip and the west margin. Its M7 straps are 0.544 um wide, with VSS 0.64
um west of VDD, and run north to south as a pair every 10.8 um over the whole die and as
a pair every 1.8 um over the partitions, where they span the partitions' pin rows (y =
3.1 to 192.7 um). Every M7 strap is joined to each partition supply pin that it crosses
by an array of V6 cuts, 3 x 2 where the strap lies wholly over the pin, drawn 0.34 um by
0.08 um apart, because the default array breaks the deck's via spacing. The M6 straps of
the strip are 8.64 um apart, against 5.4 um in the partitions, because M6 carries the
strip's horizontal buses.

The partitions draw 216 mW of the engine's 223 mW (run F2), all of it through the M7
straps above them. M7 over the partitions carries no signal, since every partition pin
is on its north edge or on the upper part of a side, so the dense straps there cost no
routing. The strip keeps the 10.8 um pitch, which leaves 88% of its M7 tracks to the
buses and to the clock spine along its south edge (y = 196 to 205 um).
``flow/manta_dre/pdn.tcl`` adds the partitions' straps in a second pass of ``pdngen``,
after the top grid, because a macro grid's M7 straps cut the top grid's M7 straps over
the instance and would leave the partitions' straps apart from the strip's. The
partitions' straps then join the top's M7 block pins, because the chip reaches the block
at its pins alone.

Sign-off draws each partition's whole current at the midpoint of each of its M6 supply
pins, so the top's drop to a partition includes the run along those pins from the
nearest M7 strap, and each M7 strap over the partition carries its share from the
nearest feed point, up to 21.6 um away. With a pair every 10.8 um, each bank pin carried
1.8 mA up to 5.4 um along 0.288 um of M6, and the top dropped 2.14% on VDD and 2.38% on
VSS (run F2). With a pair every 1.8 um the same database drops 0.75% and 0.88%
(``runs/top_power_grid.rst``).

The static drop limit of 3% is split between the levels, because their drops add: 1.5%
for each partition (their own limits) and 1.5% for the top, set in the top's sign-off
configuration.

Feed points
~~~~~~~~~~~

The engine is fed from the chip's M8 grid above it, and sign-off feeds the top at the
places where that grid reaches the top's M7 straps (``power.sources`` in
``signoff/manta_dre.toml``, written by ``scripts/power_sources.py``). The drop in the
chip's M8 and M9 and in its bumps belongs to the chip's own budget.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
     - Reason
   * - chip straps over the block
     - one VDD and one VSS strap on M8, 1.6 um wide, every 43.2 um, running east to
       west (VDD at y = 10.8 + 43.2k um, VSS at y = 32.4 + 43.2k um)
     - This is the feed of run F2, kept so that the figures before and after compare.
       The top meets its share with it, so the chip needs no denser M8 over the block.
   * - feed points of the top
     - a V7 via stack at each crossing of a chip strap with a top M7 strap of its net,
       1,456 for VDD and 1,226 for VSS
     - Every M7 strap is a supply pin of the block, over the partitions too. Each
       crossing is fed over the M7 strap's own width, so the chip strap's width does
       not enter the figure.
   * - feed points of a partition
     - each crossing of a top M7 strap with a partition M6 supply pin of its net, every
       1.8 um along each pin row (as they fall on ``u_bank0`` and ``u_ring``)
     - The V6 arrays of the partitions' macro grids stand there.

With these feed points, run F2's database with the new grid (run G1) and the
partitions' own databases give these static drops, summed by
``scripts/signoff_targets.py``.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Run
   * - top
     - 0.754% at ``u_bank2``
     - 0.876% at ``u_bank0``
     - G1
   * - bank
     - 0.426%
     - 0.406%
     - L4 database, new feed points
   * - ring partition
     - 0.941%
     - 0.867%
     - L3 database, new feed points
   * - sum through a bank
     - 1.181%
     - 1.282%
     - G1 and L4
   * - sum through the ring partition
     - 1.696%
     - 1.743%
     - G1 and L3

Clock distribution
~~~~~~~~~~~~~~~~~~

Every path between the levels runs from a register of one level to a register of the
other, and a partition's registers are clocked at the arrival at its ``clk`` pin plus its
own insertion delay. The clock is therefore distributed so that each partition and the
top's registers next to it share one clock path until shortly before the registers: a
buffered spine runs from the clock pin along the south edge of the strip to a tap above
each partition's clock pin, and each tap drives both that partition and a local tree for
the top's registers around it. Run F2 had instead a trunk for the partitions and the
tree builder's tree for the top, parted at the clock pin, and lost about 85 ps to the 5%
derates on every path across a partition port (run record Top-level routing).

Spine
^^^^^

The spine is built by ``flow/manta_dre/pre_cts.tcl`` before the tree, from positions
that it computes from the partitions' clock pins, found by query. Its stages are
BUFx12 buffers (LVT, the flavor of the flip-flops and the tree) at most 40 um apart, so
that each stage's delay is mostly the buffer's and scales between corners as the
partitions' own trees do. Its nets carry a non-default rule of double spacing at the
minimum width on M6 and M7 (``create_ndr``, ``assign_ndr``). Wider rules failed. The kit
forbids M6 and M7 widths that are even multiples of the minimum, the technology LEF asks
0.072 um beside any wider wire there, and triple width overflowed the top's global route
in the strip. At the minimum width a 40 um stage adds about 0.5 kohm of M6 to its
buffer's load. Clock nets are routed on M5 to M7 ahead of the signal nets. The spine's buffers and the stubs are legalized and then held
(``FIRM``), so that neither the tree builder nor a later legalization moves them.

.. list-table::
   :header-rows: 1

   * - Segment
     - From, to
     - Length (um)
     - Stages
   * - trunk
     - clock pin (0, 257.7) down the west margin to a row 4 um above the spine row (y = 203.8), then east to the center node C at x = 270.9, midway between the outer banks' clock pins
     - 325
     - 9
   * - west and east branch
     - C to the node W at x = 117.4 (midway between ``u_bank0`` and ``u_bank1``), and C to E at x = 424.5
     - 153.6 each
     - 4
   * - bank branches
     - W to the taps of ``u_bank0`` and ``u_bank1``, E to those of ``u_bank2`` and ``u_bank3``
     - 59.2 each
     - 2
   * - ring branch
     - C up 8 um, east along that row to x = 379.7, down to the trunk's row (4 um above the spine, east of C) and back west along it to x = 291.6, down to the tap of ``u_ring``
     - 212.8
     - 6

The four banks have branches of identical length and stage count, so they are balanced
by construction at every corner. The ring partition's tap lies 20.7 um from C, and a
branch of six stages on that run arrived 108 ps (SS) and 79 ps (FF) before the banks on
the global route of run F5, a lag of wire that a pad of gate delay matches at one corner
only. Its branch is therefore a loop with the banks' mean branch length, so that it
carries the same wire and the same stages (``FLW-1067`` reports it). No segment shares a
row with another: on the spine row itself the trunk ran beside the whole west branch
and left the west banks 41 ps after the east ones (run F6), and the loop's way back ran
beside the branch to ``u_bank2`` and left it 30 ps late (run F7). The trunk therefore runs
a row 4 um above the spine west of C, and the loop goes out 8 um above the spine and
comes back along the trunk's row east of C.

Taps and local trees
^^^^^^^^^^^^^^^^^^^^

Each tap drives two buffers. A stub buffer at the partition's clock pin drives that pin
alone. A local root buffer drives the top's registers whose nearest tap, by x, it is.
The tree builder then builds a tree below each local root, and the clock gates' trees
below the gates, with ``clock_tree_synthesis -clk_nets`` naming exactly these nets, so
that the spine is not buffered again.

In the placement of run F2, the top's ``clk`` domain has 1,153 flip-flops on the clock
net and 26 clock gates with 3,293 flip-flops behind them. By nearest tap, the ungated
flip-flops fall 60 at ``u_bank0``, 593 at ``u_bank1``, 368 at ``u_ring``, 132 at
``u_bank2`` and none at ``u_bank3``. Several gates clock registers in more than one
region (the read-data crossbar gate, for one, clocks 516 flip-flops along the whole
strip). Such a gate is cloned, one copy for each region where it has flip-flops, placed
at their center, with the same enable and test enable. The copies are equivalent to the
gate, and sign-off proves clock gates as enables.

The gates of a region hang on a gate root of their own at the tap, which the tree
builder also buffers, with the same 30 um clusters, so that no hand-built net runs from
the tap to a distant gate. A gate as a sink of the local tree would put the gate's delay
and its own tree after the local tree's last level, and in run F2 the flip-flops behind
the line-return gates were clocked about 100 ps after the other registers of the top.
With a root of their own, each gate and its registers are balanced like any other group.

Balance
^^^^^^^

Every partition's port registers and every group of the top's registers (a local tree,
or one gate's tree) is an element, and all of them are balanced to one target, the
latest element at SS. An element's arrival is the middle of its earliest and latest
register, because the skew across a boundary pin is set by the ends of both ranges. For
a partition that is the arrival at its ``clk`` pin plus the middle of its port registers'
insertion, which each partition's view carries (``<partition>_<corner>_port_clock.txt``
beside its Liberty, written by ``flow/common/port_insertion.tcl``). Each early element
gets BUFx4 pads at its root while it is more than 40 ps early, then one last pad whose
cell is chosen from eleven buffers by trial so that the larger of its SS and FF offsets
is least. A partition's pads go between its stub and its pin, a local tree's after its
local root and a gate's ahead of the gate.

The pads and the local trees are almost all gate delay, with an SS to FF ratio of about
1.8, while the banks' port-register insertion has a ratio of about 1.6 (212 to 258 ps
at SS and 130 to 163 ps at FF in run L3's views), because part of it is wire. An element
balanced exactly at SS is then about 20 ps early at FF, so the pads split the difference
and leave up to about 10 ps at both corners. That residual is part of the skew budget
below.

Balance is measured three times: after the tree on placement parasitics
(``post_cts.tcl``, up to three passes, since a last pad that overshoots makes a new
target), after global routing on its parasitics (``global_route.tcl``, two passes, because
the incremental route that places a pass's pads also moves the shared leaf nets above
them, and the second pass measures on the route so changed), and
on the routed and extracted database in the ECO stage, which then repairs setup and
hold. Runs F3 and F4 (run record Top-level clock distribution) measured the first two.

The ECO stage runs twice at the top. The first round balances the taps and repairs
slew, clock slew, setup and hold. The second repairs what remains on the extraction of
the first round's routed wires, and leaves the balance as it stands. A repair times the
nets that it touches on placement estimates, which fall far short of the top's
extraction. On run F14's final database the worst setup path read +122.7 ps on
placement estimates, -90.9 ps on the global route and -73.6 ps extracted, and a second
round whose repair ended at +5.0 ps routed to -73.1 ps. Its hold repair, by contrast,
took the routed database from -22.9 ps to +2.8 ps. The last setup misses therefore go to
a flavor swap after the second round: the logic cells of each failing path move to the
next faster threshold flavor, which keeps footprint, pins, wires and extraction, and a
swap on a path that then misses hold is taken back. On that database it took setup from
-55.0 ps to +4.9 ps with 212 swaps, and a new session on the same extraction read the
same figures.

Two more rounds follow the swap (``flow/common/eco_fix.tcl``), each judged on the
extraction of the database before it. A net over the slew limit first takes a larger
driver of the same function and flavor, tried by swapping the master in the database,
which changes no connection and keeps every net's extracted parasitics. A net of many
loads whose driver is already the largest, and any net of 32 loads or more on a
failing setup path, gets copies of its driver at the centers of its groups of loads;
any other net that no size serves gets a buffer halfway to its loads. The new nets are
judged on their placement estimates against three quarters of the limit. The cells on
each failing setup path then take larger sizes or faster flavors where that gains on
the path's endpoint, and an endpoint below 5 ps of hold gets a buffer at its pin. A
resized cell reroutes every net on it, so a load resized on a large net can slow the
whole net: on run F16, twenty loads of a 145-load net rerouted it from 265 to 355 ps of
slew. The second of the two rounds starts from the first one's routed wires, and a
last flavor swap, which routes nothing, takes what their routes left (run F17: -13.7 to
+10.4 ps with 70 swaps).

The partitions' views carry the SDC's derates in their setup and hold checks only:
their delay arcs (clock to output, and the clock tree paths) are written without the
global on-chip variation, and each cell's own derate is divided by the global one of its
side (``flow/common/partition_views.tcl``), because the top derates every arc that it
reads, the views' arcs too. A delay arc written with the partition's derates would
count them twice at setup (on run F18 the top read ``u_bank0``'s clock to
``lin_valid`` 17 ps later than with the new view) and, since a view has one table for
both, read hold later than flat timing does. The ECO stage and sign-off time the
partitions with the SDC's derates.

.. list-table:: Derived figures
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
     - Derivation
   * - spine stage
     - 32
     - 20
     - BUFx12 into 36 um of M6 (about 7 fF) and the next input (1.2 fF): 27.7 to 31.2 ps at SS and 17.8 to 19.5 ps at FF for 5.8 to 11.5 fF in the library tables, and about 2 ps of wire
   * - trunk, clock pin to C
     - 288
     - 180
     - 9 stages
   * - C to a tap
     - 192
     - 120
     - 6 stages
   * - tap arrival
     - 480
     - 300
     -
   * - stub and port-register insertion of a bank
     - 278
     - 185
     - BUFx12 at the pin, and about 250 (SS) and 165 (FF) inside, from the range of the bank's views of run L3 (207 to 299 at SS, 128 to 198 at FF); the routed partitions' recorded figures replace these
   * - insertion at the bank's port registers
     - about 760
     - about 485
     - 857 and 575 in run F2
   * - common path, same tap
     - 480
     - 300
     - the spine to the tap
   * - common path, worst setup path of run F2 (``u_bank3/lin_valid`` to the west line-return half at ``u_bank1``'s tap)
     - 288
     - 180
     - the trunk
   * - OCV cost on that path
     - 47
     - 
     - 5% of the 470 ps after C on each side, against about 85 in run F2
   * - OCV cost on a path at one tap
     - 28
     - 18
     - 5% of 278 (SS) or 183 (FF) on each side
   * - OCV cost on the worst hold path of run F2 (``u_snoop`` at ``u_bank1``'s tap to ``u_bank0``)
     - 
     - 22
     - the common path ends at W, 5% of about 223 on each side

Boundary skew is judged in flat timing on the arrivals themselves (the middle of the
early and late arrival), so the derates do not enter it. With the element arrivals
balanced, the skew at a pin is half the spread of the partition's port registers, half
the spread of the top's group, and the residual offset.

.. list-table:: Skew budget at a bank boundary
   :header-rows: 1

   * - Part
     - SS (ps)
     - FF (ps)
   * - half the banks' port-register spread (run L3: 46.5 at SS, 33.1 at FF)
     - 23
     - 17
   * - half the top's group spread (a local tree of a few hundred sinks)
     - 10
     - 7
   * - residual offset after the pads
     - 10
     - 10
   * - sum, against 55.6
     - 43
     - 34

The partitions' port-register spread is the largest part and is recorded for every
routed partition (``doc/physical_partitions.rst``). Cross-tap paths (a register of the
top at one tap, a partition at another) have the same target, so the skew does not
depend on the region that a register falls in, only the common path does.

The ``apb_pclk`` tree is small (11 flip-flops and two gates with 79 behind them) and
stays with the tree builder, its gated nets named in ``-clk_nets`` with the others. In run
F2 the leaf ``clknet_2_1__leaf_u_apb.request_clk`` reached 160.9 ps of slew at TT, over the
60 ps limit, because its BUFx12 at x = 71 um drove nine flip-flops spread from 64 to
151 um along the strip. The tree builder's sink clusters are therefore held to a
diameter of 30 um, and every clock pin to 60 ps at TT, which the ECO stage measures.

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
placement legalizes them in the rows below the north edge. The descriptor port registers stand 40 um east of their pins instead, halfway to
where revision B moves the pins. With the clock tree frozen, revision B cannot move a
register away from its clock leaf, so each revision drives 40 um of wire between the
register and its pin, and the placed check measures their distance from that point.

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
     - the M7 grid, a pair every 10.8 um and every 1.8 um over the partitions, and its vias to the partitions' pins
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
     - the partitions' ECO stage (``flow/common/eco.tcl``) with ``ECO_CLOCK_TCL = flow/manta_dre/eco_clock.tcl`` and the typical corner with the partitions' typical views
     - two rounds, each extracting in a session of its own and routing again only the nets whose pins changed or moved; the first balances the taps again on the extraction when an element is more than 12 ps off and repairs slew, clock slew, setup and hold, the second (``ECO_ROUND = 2``, ``ECO_CLOCK_BALANCE = 0``) repairs the same misses without the balance; a flavor swap of the slew drivers and of the logic on failing setup paths follows, on the extraction, without routing; then two rounds of ``flow/common/eco_fix.tcl`` (``ECO_ROUND = 3`` and ``4``), which size on the extraction and add copies of drivers and buffers only where no size serves, and a last flavor swap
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
