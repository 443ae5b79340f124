Manta-DRE integration notes
===========================

Manta-DRE is the coherent descriptor ring engine of one SmartNIC host port, and the
chip holds two of them, one per coherent host port. It is delivered as the hard macro
``manta_dre``, which contains four ``dre_bank`` partitions, one ``dre_ring`` partition
and the top's own logic, and runs ``clk`` at 900 MHz at the SS corner. Both revisions
of the block ship, and revision B differs from the base in its link budget and in the
place of the descriptor pins (section Revision B).

The partitions are signed off, ``dre_bank`` in run L12 and ``dre_ring`` in run L11, and
the base's top in run F17, whose whole sign-off run gives SIGNOFF PASS. Revision B
(run B3 on run F17) is not signed off (section What is not final). The figures below
come from run F14, the top built on the partitions of runs L11 and L12 and read after
its ECO stage, except the clock insertion and the partition boundaries, which come from
run F15, and each table names its run. Runs F15 to F17 are F14's successors on the
same placement; their later ECO rounds add, move and resize no clock cell, so run F17
keeps run F15's clock tree. Slack, power and IR drop rest on the SRAM macros'
typical-only views, so they are estimates.

Outline
-------

The outline is read from the final database of run F14, after its ECO stage. The
revision B script keeps the outline and the partitions' places.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cell
     - ``manta_dre`` (both revisions)
   * - die
     - 547.182 x 267.84 um, origin at the south-west corner
   * - area, aspect ratio
     - 146,557.2 um2, 2.04:1
   * - core
     - 0 to 547.182 um by 2.16 to 264.6 um
   * - routing layers used
     - M1 to M7, all blocked in the abstract except at the pins
   * - supply pins
     - ``VDD`` and ``VSS`` straps on M7 (section Supply pins)
   * - partitions inside
     - ``u_bank0``, ``u_bank1``, ``u_ring``, ``u_bank2``, ``u_bank3`` from west to east along the south edge, with their west edges at x = 10.368, 128.736, 247.104, 311.904 and 430.272 um, each from y = 2.16 to 196.56 um
   * - partition sizes
     - ``dre_bank`` 109.998 x 196.56 um, ``dre_ring`` 56.484 x 194.4 um

Supply pins
~~~~~~~~~~~

The chip connects to the block at its M7 straps. They run north to south, are 0.544 um
wide and stand in pairs, with ``VSS`` 0.64 um west of ``VDD``. ``VDD`` has 280 straps
and ``VSS`` 281, and every one is a block pin. Two straps near the east edge of a
partition are narrower (``VDD`` at x = 421.708 um over ``u_bank2``, 0.28 um wide, and
``VSS`` at x = 539.972 um over ``u_bank3``, 0.488 um wide). The database also marks
the ends of the M1 and M2 rails and of the top's M6 straps on the west and east edges
as supply pins, but the IR figures assume feeds on the M7 straps alone.

.. list-table:: M7 supply straps (run F14, after its ECO stage)
   :header-rows: 1

   * - Straps
     - Count
     - ``VDD`` centers (um)
     - Span in y (um)
   * - a pair every 10.8 um over the whole die
     - 51 of each net
     - x = 6.04 + 10.8k
     - 2.15 to 264.61
   * - a pair every 1.8 um over the partitions, between the pairs above
     - 229 of ``VDD``, 230 of ``VSS``
     - x = 6.04 + 1.8k, over each partition
     - 3.45 to 192.74 (``VDD``), 3.07 to 192.36 (``VSS``)

Each bank lies under 61 straps of each net (60 of ``VDD`` over ``u_bank3``), and
``u_ring`` under 31. The channels between the partitions hold only straps of the
10.8 um pairs.

Pins
----

The link and descriptor pins are on the north edge, in the order of the host-interface
neighbor. The clock, reset, APB, test and scan pins are on the west edge. The east and
south edges have no signal pins. The pins are placed by ``flow/manta_dre/floorplan.py``
at the floorplan and read back here from the final database of run F14, where they
stand as in run F2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pitch (um)
     - Pin shape (um)
     - Span (um)
   * - north
     - 824
     - M5
     - 0.384 (eight M5 tracks)
     - 0.024 wide, 0.096 deep
     - x = 60.012 to 376.044
   * - west
     - 157
     - M4
     - 0.768 (sixteen M4 tracks)
     - 0.096 deep, 0.024 high
     - y = 257.676 down to 137.868

Coordinates are pin centers.

North pin order
~~~~~~~~~~~~~~~

From west to east the groups are ``lnk_snp_req``, ``lnk_snp_rsp``, ``lnk_rd_req``,
``lnk_rd_dat`` and ``dsc``. Within a group the valid pin comes first, then the ready or
credit pin, then the tag or ring field and last the data, each field from its highest
bit down. Revision B shifts the descriptor group east by 208 pitches (79.872 um, the
whole number of pitches nearest to 80 um) in the same order. The base spans below are
read from the final database of run F14. Revision B has not been run on run F14, so
its spans are read from the final database of run B2, a trial of revision B on run F13
before its ECO stage, in which every other signal pin stands as in its base.

.. list-table:: North pin groups (base from run F14, revision B from run B2)
   :header-rows: 1

   * - Group
     - Pins
     - First pin
     - Last pin
     - Base (um)
     - Revision B (um)
   * - ``lnk_snp_req``
     - 66
     - ``lnk_snp_req_valid``
     - ``lnk_snp_req_data[0]``
     - 60.012 to 84.972
     - unchanged
   * - ``lnk_snp_rsp``
     - 18
     - ``lnk_snp_rsp_valid``
     - ``lnk_snp_rsp_data[0]``
     - 85.356 to 91.884
     - unchanged
   * - ``lnk_rd_req``
     - 82
     - ``lnk_rd_req_valid``
     - ``lnk_rd_req_data[0]``
     - 92.268 to 123.372
     - unchanged
   * - ``lnk_rd_dat``
     - 522
     - ``lnk_rd_dat_valid``
     - ``lnk_rd_dat_data[0]``
     - 123.756 to 323.820
     - unchanged
   * - ``dsc``
     - 136
     - ``dsc_valid``
     - ``dsc_data[0]``
     - 324.204 to 376.044
     - 404.076 to 455.916

The second pin of each group is its ready or credit pin (``lnk_snp_req_ready``,
``lnk_snp_rsp_ready``, ``lnk_rd_req_ready``, ``lnk_rd_dat_ready``, ``dsc_credit``). The
tag and ring fields follow it (``lnk_rd_dat_tag[7:0]``, ``dsc_ring[5:0]``). The free
north edge east of the descriptor group is 171.1 um in the base (run F14) and 91.3 um
in revision B (run B2).

West pin order
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins, north to south
     - Count
     - Span (um)
   * - ``clk``, ``rst_n``, ``apb_pclk``, ``apb_presetn``
     - 4
     - 257.676 to 255.372
   * - ``apb_paddr[11:0]``
     - 12
     - 254.604 to 246.156
   * - ``apb_penable``
     - 1
     - 245.388
   * - ``apb_prdata[31:0]``
     - 32
     - 244.620 to 220.812
   * - ``apb_pready``, ``apb_psel``, ``apb_pslverr``
     - 3
     - 220.044 to 218.508
   * - ``apb_pwdata[31:0]``
     - 32
     - 217.740 to 193.932
   * - ``apb_pwrite``, ``test_mode``, ``scan_en``
     - 3
     - 193.164 to 191.628
   * - ``scan_in[34:0]``
     - 35
     - 190.860 to 164.748
   * - ``scan_out[34:0]``
     - 35
     - 163.980 to 137.868

Every link and descriptor port is a flip-flop at the boundary, and the ready outputs
come from flip-flops. The ready inputs of the two output ports (``lnk_snp_rsp_ready``,
``lnk_rd_req_ready``) also enable their own port's valid and data flip-flops in the
same cycle (Manta-DRE interface, section Ports), so they have the longest paths inside
the block of any link input.

Clock
-----

``clk`` reaches every register of the top and of the partitions from the ``clk`` pin,
on a spine with a tap above each partition that drives both the partition and the top's
registers around it (Top-level implementation, section Clock distribution). The port
budgets count from the mean clock arrival at the block's 786 ``clk`` port registers,
so the chip must clock the neighbors' port registers at the arrival at the ``clk`` pin
plus that mean. Any difference is the chip's own and comes out of the neighbor's side
of the budget.

.. list-table:: Insertion delay at the port registers (run F15, after its ECO stage, functional mode)
   :header-rows: 1

   * - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - mean arrival at the 786 ``clk`` port registers, from the ``clk`` pin
     - 1146.0
     - 884.0
     - 731.2
   * - largest distance of a ``clk`` port register from that mean
     - 15.4
     - 18.4
     - 20.4
   * - one-hop budget (5% of 1111 ps, 55.55 ps) less that distance
     - 40.1
     - 37.1
     - 35.2
   * - mean arrival at the 81 ``apb_pclk`` port registers, from the ``apb_pclk`` pin
     - 234.1
     - 180.2
     - 150.4
   * - largest distance of an APB port register from that mean
     - 37.5
     - 30.7
     - 27.1

The specification holds the ``clk`` port registers within 5% of the period of their
mean, and the APB port registers within 5% of 10 ns. Where the chip holds its own
boundary to the same one-hop budget, the third row is what is left to the chip between
the neighbor's registers and the block's mean.

Inside the block, a partition's registers are clocked at the arrival at its ``clk`` pin
plus its own insertion delay. Flat timing with the partitions' netlists and extractions
gives the arrival from the block's ``clk`` pin at the partitions' port registers and at
the top's registers across each boundary. The skew across a boundary is the largest
difference, at one partition pin, between the latest register on one side and the
earliest on the other, and its budget is the same 55.55 ps. In run F15 it is met at
every partition at SS and FF. The figures are those of the project's flat timing at SS
and FF. No flat session at the typical corner was made for run F15. Run F17's flat
timing reads the partitions' mean insertion within 0.4 ps of these, and skew across the
boundaries of 17.3 to 48.0 ps at SS and 35.3 to 47.6 ps at FF.

.. list-table:: Partition boundaries (run F15, after its ECO stage, flat with runs L11 and L12)
   :header-rows: 1

   * - Registers
     - Mean insertion, SS (ps)
     - FF (ps)
     - Skew across the boundary, SS (ps)
     - FF (ps)
   * - ``u_bank0``, 1,247 port registers
     - 1141.0
     - 740.5
     - 40.8
     - 36.2
   * - ``u_bank1``, 1,247 port registers
     - 1143.5
     - 741.1
     - 38.7
     - 36.8
   * - ``u_ring``, 840 port registers
     - 1141.5
     - 721.7
     - 17.1
     - 35.0
   * - ``u_bank2``, 1,247 port registers
     - 1150.8
     - 749.4
     - 48.4
     - 47.8
   * - ``u_bank3``, 1,247 port registers
     - 1147.0
     - 738.9
     - 44.6
     - 37.4
   * - the top's 3,419 registers at these boundaries
     - 1147.0
     - 732.2
     -
     -

Over all five partitions the port registers arrive from 1114.1 to 1179.7 ps at SS and
714.0 to 771.7 ps at FF, and the top's registers at the boundaries from 1118.6 to
1169.0 ps and 703.9 to 756.7 ps.

A partition's own views carry its port registers' insertion from its ``clk`` pin (the
``port_clock`` files of the hand-off views), and the top's flow balances its taps
against them.

.. list-table:: Port register insertion from the partition's clk pin (views of runs L12 and L11)
   :header-rows: 1

   * - Partition
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``dre_bank`` (run L12), 1,247 registers
     - 196.6 to 253.8, mean 224.1
     - 149.8 to 198.3, mean 172.8
     - 123.5 to 166.1, mean 143.5
   * - ``dre_ring`` (run L11), 840 registers
     - 248.4 to 275.7, mean 258.8
     - 190.6 to 213.1, mean 199.2
     - 156.8 to 176.8, mean 164.5

Port budgets
------------

The budgets are set in the SDC of each mode (``constraints/manta_dre.sdc``, and
``constraints/manta_dre_revb.sdc`` for revision B), and the specification's limits stand
in the top's locked limits. An input delay is the time outside the block before the
active edge, an output delay the time outside after it, both from the mean clock
arrival. Every minimum delay is 0, so each port is also checked for hold against the
neighbor's registers at that mean.

.. list-table:: Maximum input and output delay (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, base
     - ``func``, revision B
     - ``shift``
     - Inside the block at 1111 ps
   * - ``lnk_*``
     - ``clk``
     - 500
     - 611
     - 500
     - 576 (base), 465 (revision B)
   * - ``dsc_valid``, ``dsc_ring``, ``dsc_data``, ``dsc_credit``
     - ``clk``
     - 555
     - 555
     - 555
     - 521
   * - ``apb_*`` other than ``apb_pclk`` and ``apb_presetn``
     - ``apb_pclk``
     - 5000
     - 5000
     - 5000
     -
   * - ``scan_in``, ``scan_out`` of the ``clk`` chains (every bit other than 5)
     - ``clk``
     - 111.1 (10%)
     - 111.1 (10%)
     - 4000 (40%)
     -
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``apb_pclk``
     - 1000 (10%)
     - 1000 (10%)
     - 4000 (40%)
     -

The inside figure is the period less the outside delay and the 35 ps of setup
uncertainty. The specification's limits are 500 ps for the link ports (611 ps in
revision B), 555 ps for the descriptor port and 5 ns for APB, each in the functional
mode. In ``shift`` both clocks run at 10 ns and the link, descriptor and APB ports keep
their functional delays. In ``func`` the scan pins carry nothing that is sampled and
keep a nominal 10%.

.. list-table:: Other port constraints
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 1
   * - ``rst_n``, ``apb_presetn``
     - asynchronous, every path bounded to one period of their clock, no hold check
     - the same
   * - inputs
     - driven by ``BUFx4_ASAP7_75t_L``
     - the same
   * - outputs
     - 10 fF of load
     - the same

Uncertainty is 35 ps for setup and 8 ps for hold on both clocks, and the derates are
5% early and late on cells and nets (10% on the SRAM macros). ``clk`` and ``apb_pclk``
are asynchronous to each other.

Power
-----

The power below is that of the testbench's workload run (``+test=workload``, one
descriptor per cycle sustained) in the sign-off power check of run F14, after its ECO
stage, at the typical corner in the functional mode. Each partition counts with the
power of its own whole run (run L12 for ``dre_bank``, run L11 for ``dre_ring``).
Activity comes from a run without cell delays, so glitch power is left out. The SRAM
macros' power comes from their typical-only Liberty views, so these figures are
estimates.

.. list-table:: Workload power (run F14, after its ECO stage, TT, ``func``)
   :header-rows: 1

   * - Part
     - Power (mW)
   * - ``manta_dre`` in all
     - 224.9
   * - four ``dre_bank``, 45.61 each (run L12)
     - 182.4
   * - ``dre_ring`` (run L11)
     - 34.4
   * - the top's own cells
     - 8.1
   * - of which clock
     - 3.6
   * - of which leakage
     - 0.04

Feed points and chip straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IR figures assume that the block is fed from the chip's grid above it, and the
drop in the chip's own layers and bumps belongs to the chip's budget. The chip straps
are the ones assumed since run F2. The top meets its share with them, so the chip needs
no denser M8 over the block.

.. list-table:: Feeds assumed by the static drop (run F14 and runs L11 and L12)
   :header-rows: 1

   * - Item
     - Value
   * - chip straps over the block
     - one ``VDD`` and one ``VSS`` strap on M8 every 43.2 um, running east to west (``VDD`` at y = 10.8 + 43.2k um, ``VSS`` at y = 32.4 + 43.2k um)
   * - feed points of the top
     - a via stack at each crossing of a chip strap with a top M7 strap of its net, 1,446 for ``VDD`` and 1,218 for ``VSS`` (run F14)
   * - block pins reached
     - the 280 ``VDD`` and 281 ``VSS`` M7 straps (section Supply pins)
   * - feed points of a partition in its own run
     - each crossing of a top M7 strap with a partition M6 supply pin of its net, 2,196 for each net in ``dre_bank`` (run L12) and 1,116 in ``dre_ring`` (run L11)
   * - static drop of the top
     - 0.758% on ``VDD`` at ``u_bank2`` and 0.883% on ``VSS`` at ``u_bank3``, in run F14

IR drop budget
~~~~~~~~~~~~~~

The specification allows a static drop of 3% on each rail. Because the drops of the
levels add, it is shared out as 1.5% to each partition and 1.5% to the top. Each sum
below adds a partition's worst drop to the top's worst drop on the same net.

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
     - Share of the limit used (``VDD``, ``VSS``)
     - Run
   * - ``dre_bank``
     - 1.5%
     - 0.433%
     - 0.463%
     - 29%, 31%
     - L12
   * - ``dre_ring``
     - 1.5%
     - 0.800%
     - 1.008%
     - 53%, 67%
     - L11
   * - ``manta_dre`` (top's own grid)
     - 1.5%
     - 0.758%
     - 0.883%
     - 51%, 59%
     - F14, after its ECO stage
   * - through a bank and the top
     - 3%
     - 1.192%
     - 1.347%
     - 40%, 45%
     - L12 and F14
   * - through the ring partition and the top
     - 3%
     - 1.558%
     - 1.892%
     - 52%, 63%
     - L11 and F14

The partitions' figures are from their own whole runs, fed at the points above, and
the top's from run F14 with the workload power of the table above. All of them rest on
the typical-only SRAM views, so they are estimates.

Reset rules
-----------

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the APB domain. Both are
asynchronous at the pins and synchronized inside. The neighbors must keep these rules,
which the Manta-DRE interface states in full (section Resets, and section Descriptor
port for the credits).

.. list-table::
   :header-rows: 1

   * - Rule
     - What the chip and the neighbors must do
   * - reset length
     - Each reset is held low for at least four ``apb_pclk`` cycles (40 ns) and four ``clk`` cycles, with both clocks running. At power-on both are asserted together for at least as long.
   * - both resets low together
     - The read-tag generation is cleared, so the link controller must discard every read that is outstanding while both resets are low and return no data for it. Once both are low, they stay low together for at least four ``clk`` cycles.
   * - ``rst_n`` alone
     - Reads issued before it keep their old generation. The link returns their data as usual, and the block accepts and drops it. Snoops accepted before it get no response, and the link controller completes them as misses.
   * - descriptor credits
     - The descriptor receiver is reset with ``rst_n``. It empties its buffer, cancels the credits that it owes, and returns no credit from the fall of ``rst_n`` until it has taken out a descriptor received after the reset. The block ignores ``dsc_credit`` while ``rst_n`` is low and leaves reset with 16 credits.
   * - descriptor at the fall of ``rst_n``
     - A descriptor on the port in that cycle may or may not be taken, and is discarded with the rest of the receiver's buffer.
   * - end of ``rst_n``
     - The ready outputs rise within 8 ``clk`` cycles after ``rst_n`` rises, and a transfer offered in the first cycle waits for them.
   * - APB during either reset
     - An access completes at once with ``apb_pslverr`` = 1 and has no effect. An access that starts in the first cycle after a reset ends may complete with this error, and the same access repeated then completes normally.

``apb_presetn`` alone changes nothing in the ``clk`` domain, and traffic goes on.

Scan
----

Scan is full and mux-D, with one clock domain per chain. In scan shift both
``scan_en`` and ``test_mode`` are 1 and ``clk`` and ``apb_pclk`` run at 10 ns (100 MHz).
``test_mode`` = 1 takes the reset synchronizers out of the reset paths, so both resets
act from their pins, and every clock gate passes the clock while ``scan_en`` is 1. The
35 chains each run from ``scan_in[k]`` to ``scan_out[k]`` (Manta-DRE specification,
section Clocks, resets and scan).

Every scan flip-flop has only an inverting output, so a chain inverts once for each
flip-flop on it. A chain with an odd count delivers its data inverted at ``scan_out``.
The lengths below are those that scan insertion reported for run F14 and for runs L11
and L12, and they equal those of run F13 with runs L7 and L8. ``make scan-flush``
shifted a pattern through all 35 chains of run F14's final netlist with runs L11 and
L12, and through the chains of each partition alone, and every chain passed.

.. list-table:: Scan chains (run F14 with runs L11 and L12)
   :header-rows: 1

   * - Chains
     - Clock
     - Through
     - Flip-flops
     - Output
   * - 0 to 4
     - ``clk``
     - the top
     - 869 each
     - inverted
   * - 5
     - ``apb_pclk``
     - the top
     - 88
     - not inverted
   * - 6 to 11
     - ``clk``
     - ``u_bank0`` chains 0 to 5
     - 858, 857, 858, 857, 858, 857
     - not inverted at 858, inverted at 857
   * - 12 to 17
     - ``clk``
     - ``u_bank1`` chains 0 to 5
     - as for ``u_bank0``
     - as for ``u_bank0``
   * - 18 to 22
     - ``clk``
     - ``u_ring`` chains 0 to 4
     - 1187, 1186, 1187, 1186, 1186
     - inverted at 1187, not inverted at 1186
   * - 23 to 28
     - ``clk``
     - ``u_bank2`` chains 0 to 5
     - as for ``u_bank0``
     - as for ``u_bank0``
   * - 29 to 34
     - ``clk``
     - ``u_bank3`` chains 0 to 5
     - as for ``u_bank0``
     - as for ``u_bank0``

The chains of a partition pass through the top only on their way between the west
pins and the partition's north edge. Only the functional and scan shift modes are
constrained and timed.

Hand-off views
--------------

``make handoff`` writes the views of every level and revision, and ``make
handoff-LEVEL`` those of one level (``dre_bank``, ``dre_ring``, ``manta_dre``,
``manta_dre_revb``), into ``build/handoff/LEVEL/`` (``HANDOFF_DIR=folder`` writes them
elsewhere). The views are taken from the level's final database in the flow's build
folder, ``FLOW_WORK``, and for revision B from the results folder that its ECO flow
writes. The top's sessions read the partitions' views from the folder that the top is
built with (``FLOW_WORK/manta_dre/views``, written by ``make partitions-views``).

A target stops with an error when a database, GDS, netlist, extraction, sign-off
configuration or, at the top, a partition view that it reads is missing, or when the
extraction or the netlist is older than the database, and never rebuilds one, because
the flow's rules for them would start a whole build. ``make handoff-cases`` shows both
stops on bad inputs. Every file is named after the cell, so revision B's are
``manta_dre.*`` as well, in their own folder. Each folder ends with ``SHA256SUMS``, and
the GDS's sum can be compared with the one that the level's whole sign-off run recorded
for its input.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - How it is made
   * - ``CELL.gds``
     - layout
     - A copy of the final GDS (``6_final.gds``). The top's holds the partitions' layouts. The kit's SRAM macros have no layout of their own, so their cells are empty.
   * - ``CELL.lef``
     - abstract
     - Written by ``write_abstract_lef -bloat_occupied_layers`` from the final database, in the slow corner's session.
   * - ``CELL_slow.lib``, ``CELL_typical.lib``, ``CELL_fast.lib``
     - Liberty at SS, TT and FF
     - Written by ``write_timing_model`` from the final database and extraction, one corner in each session, from the level's SDC without driving cells, by the partitions' own view script.
   * - ``CELL.v``
     - netlist
     - A copy of the final netlist (``6_final.v``) as the flow writes it, without supply pins and without physical-only cells.
   * - ``CELL_slow.spef``, ``CELL_typical.spef``, ``CELL_fast.spef``
     - parasitics
     - A copy of the final extraction (``6_final.spef``) for each corner.
   * - ``CELL_func.sdc``, ``CELL_shift.sdc``
     - constraints of each mode
     - Each mode of the level's sign-off configuration is read as sign-off reads it (``SIGNOFF_MODE`` set) on the final database with all three corners, and written out by ``write_sdc``.
   * - ``CELL_slow_port_clock.txt``, and the same at typical and fast
     - port register insertion
     - Written by the view script in each Liberty session: the count of the registers that the ports reach and their clock insertion from the clock pins (least, mean and largest).

The kit has one set of RC rules, so the three SPEF files hold the same extraction,
which is the one that the flow's final stage makes. For runs L11 and L12 it matches the
parasitics of the partition's whole sign-off run byte for byte but for the date line.
For run F14 this has not been compared.

The Liberty views are written in the flow's own constraint mode, in which the
functional clock periods hold and ``scan_en`` and ``test_mode`` are free. That mode
checks ``scan_en`` and ``test_mode`` for hold alone at the top, so they have hold arcs
only, and ``rst_n`` and ``apb_presetn``, which have no hold check, have setup arcs only.
Each view is written in a session with its corner alone, because with several corners
loaded every view gets the slow corner's clock-to-output. Without the driving cells,
no input arc carries a driver's delay. The arcs count from the ``clk`` and
``apb_pclk`` pins, so they include the clock insertion.

The setup and hold checks carry the level's on-chip variation derates (0.95 early and
1.05 late, with 0.90 and 1.10 on the typical-only SRAMs), since a reading level does
not derate a cell's checks. The delay arcs (clock to output and the clock tree paths)
carry none of the global derates, and the SRAMs inside them only the part beyond the
global one (0.90/0.95 and 1.10/1.05), because the reading level derates every delay
arc, a view's too: its own 5% then brings each arc to the level's values once. A
parent that applies no derate to a macro's arcs would read the delay arcs 5% early
at setup.

The views' setup and hold checks are single values, with no input slew index. Every
data input of a partition's view therefore carries a ``max_transition`` of 100 ps,
which the parent must keep at the pin at every corner, and its setup check is
characterized with a 100 ps edge at the pin, its hold check with a sharp edge: within
the limit, each check is the stricter of the two ends. The top's flow and sign-off read
the limit from the view like any cell pin's. A parent that drove a partition input
with a slower edge would be timed too kindly on the view: the first routed top of the
current flow drove some with edges of almost 1.9 ns at SS before the limit was in the
views (run record Top-level clock distribution, section Partition input edges).

The committed SDC files compute the port budgets in the session, from the mean clock
arrival on the layout, with a procedure that the sign-off tool provides. The hand-off SDC files hold
the result as plain commands: each port delay names the register nearest the mean at
all three corners as its reference pin, and clocks are propagated. They name
instances of the final netlist, so they serve a flat run with that netlist and its
SPEF, and are written again with every new database. Times are in ps and capacitances
in fF, the units of the kit's Liberty.

Revision B
----------

Revision B is a script on the base's final routed database of the top, and its sign-off
configuration holds the base's limits with the link budget tightened to 611 ps
(Revision B, section What may change).

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Revision B
   * - link input and output delay, ``func``
     - 500 ps
     - 611 ps, which leaves 465 ps inside
   * - descriptor pins
     - 324.204 to 376.044 um
     - 404.076 to 455.916 um in run B2, same order and pitch
   * - descriptor port buffers
     - at their pins
     - moved with their pins, with at most one repeater added on each net
   * - descriptor port flip-flops
     - as placed
     - where the base placed them
   * - logic from a link input that misses 611 ps
     - as built
     - resized and buffered up to its first register or clock gate
   * - clock tree
     - the base's
     - unchanged, no clock cell added, removed, moved or resized
   * - banks, ring partition and its pins, outline, other pins
     - the base's
     - unchanged
   * - function
     - the RTL
     - the base's RTL, to be proved equivalent by its sign-off
   * - views
     - ``make handoff-manta_dre``
     - ``make handoff-manta_dre_revb``

Both revisions have the cell name ``manta_dre``, so a chip instantiates one of them.
Revision B was built on run F17 (run B3). Its budget check counts 0 cells added and
387 moved of the top's 32,939 (1.17% against 3%) and 314 resized, with the banks and
the ring partition where the base placed them, and every clock net keeps the base's
driver, sinks, masters and places. Its link inputs miss the 611 ps budget at SS by
47.7 ps (``lnk_rd_req_ready``), 36.3 ps (``lnk_snp_rsp_ready``) and less on two more
endpoints, and 30 pins of the moved descriptor outputs miss the slew limit; hold is
met. Its scan chains flush, and its flat timing misses only the same setup. Before it,
revision B had been built only as a trial (run B2) on
run F13 before its ECO stage, and routed with no router violation. Its budget check
counts 2 cells added and 137 moved of the top's 30,156 (0.46% against 3%) and 7
resized, with the banks and the ring partition where the base placed them and no cell
of the ring partition added or moved. Its whole sign-off run has no verdict. Of its
checks, the frozen clock tree and equivalence pass, and its setup, hold, slew and clock
slew misses are close to those of its base (676 slew misses at SS against 652). At 611
ps the link input ``lnk_rd_req_ready`` misses setup at SS by 19.1 ps, and
``lnk_snp_rsp_ready`` meets it by 4.3 ps.

Run F14 was timed against the 611 ps link budget before any revision B edit. At SS the
link inputs then read -103.6 ps (``lnk_rd_req``), -89.3 ps (``lnk_snp_rsp``) and -53.5
ps (``lnk_rd_dat``, 153 of its 521 input bits), where the 500 ps budget leaves them +7.4,
+21.7 and +57.5 ps. Run B3's whole sign-off run gives revision B's own power and IR
drop (run record Revision B, section "Run B3").

What is not final
-----------------

The base is signed off in run F17, and revision B is not. Run F17's whole sign-off run
gives SIGNOFF PASS with 29 checks (setup +10.4 ps and hold +3.0 ps at SS, no slew
miss, DRC and LVS clean), and its flat timing passes in both modes at SS and FF. That
run was made with ``--record``, which wrote its figures to the project's record, and a
second whole run, which compares with them, gives SIGNOFF PASS with 30 checks. Run F17 was built in steps on run F15's routed
database, and ``make signoff`` from a clean checkout has not been run. Its power and
drop are run F15's (224.8 mW, 0.758% and 0.883%).

Revision B (run B3) misses:

- setup at SS on 4 link endpoints at 611 ps, by 47.7 ps on ``lnk_rd_req_ready`` into
  the read request port's clock gate and 36.3 ps on ``lnk_snp_rsp_ready``, 113.3 ps in
  all; these capture elements sit on local trees 135 to 205 ps earlier at SS than the
  register from which the budget counts, and their inputs carry hold buffers for the
  0 ps minimum delay, so the chip would have to give these inputs about 50 ps more, or
  revision B its own clock tree;
- slew at SS on 30 pins (0.411 ns at worst against 0.32 ns) on the descriptor outputs'
  nets, which the 80 um move lengthened.

Every slack, power and IR figure rests on the SRAM macros' typical-only views.
