Top-level clock distribution
============================

Run F2's partitions were clocked on a trunk of their own and the top's registers on the
tree builder's tree, parted at the clock pin. The runs below build the spine, taps and
local trees of ``doc/physical_top.rst`` (Clock distribution) on the same RTL (985243c)
and the same partition views (runs L3), so that the structure is judged alone. The
views now carry the port registers' insertion, written from the same L3 databases by
``flow/common/port_insertion.tcl``.

.. list-table:: Port register insertion of the views (ps, from the partition's ``clk`` pin)
   :header-rows: 1

   * - Partition
     - SS
     - TT
     - FF
   * - ``dre_bank`` (run L3), 1,247 registers
     - 211.7 to 258.2
     - 160.0 to 196.1
     - 130.3 to 163.4
   * - ``dre_ring`` (run L3), 840 registers
     - 226.8 to 262.3
     - 173.4 to 201.3
     - 141.9 to 166.3

Run F3, clock tree and global route
-----------------------------------

The spine came out as planned::

    [INFO FLW-1054] spine: 9 trunk stages to x = 270.9 um, 4 to each side node, 2 to each tap, row at y = 199.9 um
    [INFO FLW-1058] registers nearest each tap: u_bank0 2 u_ring 2404 u_bank2 929 u_bank1 594 u_bank3 443; local trees at u_bank1 u_ring u_bank2 u_bank3
    [INFO FLW-1055] 26 clock gates, 17 copies for further regions

Only two of the top's registers lie nearest ``u_bank0``'s tap, so that tap drives its
partition alone and the two registers join ``u_bank1``'s tree. A first attempt gave the
two a local tree of their own, which was all pad buffers and became the latest element.

After the tree the four banks were within 9.9 ps of each other at SS, as their identical
branches predict, and the ring partition 40 ps early. The top's groups were 50 to 142 ps
early, since a local tree of a few hundred sinks has less insertion than a spine branch
plus a partition. The pads then brought all 52 elements within 13.2 ps at SS and 9.0 ps
at FF, with 255 pad buffers::

    [INFO FLW-1063] after the tree: 52 elements, target u_bank3, largest offset slow 141.6 fast 87.3 ps
    [INFO FLW-1063] balanced: 52 elements, target u_registers.u_access_gate.cell, largest offset slow 13.2 fast 9.0 ps

On the global route's parasitics every element moved later, and unevenly::

    [INFO FLW-1063] on the global route: 52 elements, target u_line_return.u_east.u_half_gate.cell_u_bank2, largest offset slow 87.3 fast 69.9 ps
    [INFO FLW-1063] balanced on the global route: 52 elements, target u_line_return.u_east.u_half_gate.cell, largest offset slow 24.8 fast 17.7 ps

The arrivals along the spine show why. The trunk's stages took 32 to 49 ps at SS (37.5
on average) against 32 estimated, and the west branch's four stages took 191 ps against
168 for the east branch, so the west banks arrived about 20 ps after the east ones
although their branches are identical. Each local root and gate root had also been
moved by the tree builder toward the center of its sinks, up to 90 um from its tap
(``clock_local_u_ring`` from x = 293.6 to 234.2 um), so that the tap's net ran that far
on the route. The spine, stubs and roots are now legalized and held (``FIRM``) before the
tree is built, and the spine's nets carry a rule of double width and spacing, which
run F3 did not have.

.. list-table:: Run F3 against run F2
   :header-rows: 1

   * - Figure
     - Run F2
     - Run F3
   * - clock insertion at the banks' port registers, SS and FF (ps)
     - 857 and 575 (sign-off)
     - 775 and 472 (tree), about 915 and 565 (global route)
   * - largest element offset after balance, SS and FF (ps)
     - 23 to 33 (banks' mean against the top's, sign-off)
     - 13.2 and 9.0 (tree), 24.8 and 17.7 (global route)
   * - hold buffers at the tree
     - 5,351
     - 5,561
   * - setup, SS, global route (ps)
     - -10.2
     - -0.3
   * - hold, SS and FF, global route (ps)
     - -53.1 (FF)
     - +4.2 and -28.9
   * - global route overflow, usage
     - 0, 26.2%
     - 0, 26.4%
   * - SLVT cells
     - 0.7% (global route)
     - 3.1% (global route)

The hold buffers did not fall. Of the 5,561, 1,929 are on the ``lnk_rd_dat_data`` inputs
(1,502 in run F2): an input's reference register is the register nearest the mean
arrival, which now sits in another element, and the common path then ends at the tap or
at the spine's center. Between the top's own registers the common path also ends earlier
than in the tree builder's single tree, while the crossings between the levels gained.
These counts come from tracing each hold buffer back to its source in the database.

Not done in run F3: detailed routing, extraction and flat timing, so the boundary skew
at sign-off and the routed balance are not measured. The run used the power grid of
run F2.

Run F4, held roots and passes
-----------------------------

Run F4 took the new power grid (run G1's ``pdn.tcl``), a rule of double width and
spacing on the spine's nets, the roots held at their taps (``FIRM``), and a balance that
runs again, up to three passes, when a last pad overshoots. Held at the tap, the local
trees came out later than the partitions, where the tree builder had pulled the roots
toward their sinks in run F3::

    [INFO FLW-1063] after the tree: 52 elements, target u_bank1, largest offset slow 123.5 fast 76.0 ps
    [INFO FLW-1063] balanced: 52 elements, target local_u_bank3, largest offset slow 22.5 fast 22.1 ps
    [INFO FLW-1063] on the global route: 52 elements, target local_u_bank1, largest offset slow 120.8 fast 85.5 ps
    [INFO FLW-1066] balance pass 0: latest element local_u_ring, the earliest 49.4 ps before it at SS
    [INFO FLW-1066] balance pass 1: latest element u_snoop.u_port_gate.cell_u_bank1, the earliest 51.7 ps before it at SS
    [INFO FLW-1066] balance pass 2: latest element local_u_bank3, the earliest 33.4 ps before it at SS

The banks' spread on the global route fell from 27 ps (run F3) to 17 ps, which the
rule on the spine may explain; the run does not separate it from the other changes. The
passes on the global route did not converge: the last pads are chosen by trial on
parasitics that the incremental route then changes, so each pass overshot and made a new
target. With the pads it added, the setup repair on the global route started from -212
ps (run F3: -34 ps), and the run was stopped there. Hold buffers at the tree: 5,401.

The roots are therefore left to the tree builder again, the global route keeps a single
pass, and the tree stage keeps up to three passes, where the trials are timed on the
same placement parasitics that follow them. Run F5 repeats run F4 with these settings.

.. list-table:: Balance by run (largest offset of an element from the latest, SS and FF, ps)
   :header-rows: 1

   * - Stage
     - Run F3
     - Run F4
   * - after the tree, before pads
     - 141.6 and 87.3
     - 123.5 and 76.0
   * - after the tree's pads
     - 13.2 and 9.0
     - 22.5 and 22.1
   * - global route, before pads
     - 87.3 and 69.9
     - 120.8 and 85.5
   * - global route, after pads
     - 24.8 and 17.7
     - 33.4 and 26.0

Run F5, the committed settings
------------------------------

Run F5 is run F4's database from synthesis with the settings as committed: the new
grid, the spine's rule of double width and spacing, the spine and stubs held, the roots
left to the tree builder, up to three passes at the tree and one on the global route::

    [INFO FLW-1063] after the tree: 52 elements, target u_bank3, largest offset slow 146.0 fast 89.3 ps
    [INFO FLW-1066] balance pass 0: latest element u_read_request.g_bank\[1\].g_slot\[2\].u_entry_gate.cell, the earliest 13.0 ps before it at SS
    [INFO FLW-1066] balance pass 2: latest element u_read_request.g_bank\[3\].g_slot\[3\].u_entry_gate.cell, the earliest 14.8 ps before it at SS
    [INFO FLW-1063] balanced: 52 elements, target u_read_request.g_bank\[3\].g_slot\[3\].u_entry_gate.cell, largest offset slow 14.8 fast 8.1 ps
    [INFO FLW-1063] on the global route: 52 elements, target u_read_request.g_bank\[0\].g_slot\[3\].u_entry_gate.cell_u_bank1, largest offset slow 107.8 fast 79.4 ps
    [INFO FLW-1063] balanced on the global route: 52 elements, target u_read_request.g_bank\[0\].g_slot\[1\].u_entry_gate.cell_u_bank1, largest offset slow 19.1 fast 26.2 ps

On the global route before its pads, the four banks arrived within 14.7 ps of each other
(914.7 to 929.4 ps at SS), against 27 ps in run F3 without the rule, so the rule does
make the identical branches behave alike. The ring partition's branch was again the
earliest, 108 ps at SS and 79 ps at FF, and most of the pads on the global route go to
it and to the elements around it. After one pass the largest offset is 19.1 ps at SS
and 26.2 ps at FF, the fast corner now the worse, because the ring partition's pads are
gate delay and its lag on the route is partly wire. Hold buffers at the tree: 5,523.

The global route stage then repaired and reported (``5_1_grt_summary.txt``): setup
-37.0 ps at SS (-158 ps in all), hold -6.4 ps at SS and -29.1 ps at FF, 3.0% SLVT, no
overflow, the elements within 19.2 ps (SS) and 19.3 ps (FF). The worst setup path
is the ``rst_n`` pin into ``u_snoop.lnk_snp_req_ready`` under its one-period
``set_max_delay``, so the miss is on the reset input's path; the other paths of the
report were not read before this record was written.

The next step is the ring partition's branch: it has the same six stages on a 20.7 um
run, which the placement estimate balances by construction but the route does not. A
branch with wire like the banks' (a detour of about 190 um, or stages of the banks'
length) would keep that balance on the route at both corners. Not done in run F5:
detailed route, extraction and flat timing.

Run F6, the ring partition's loop, on final partition views
-----------------------------------------------------------

Run F6 builds the top from synthesis (flow of commit ``77bbe81``, folder
``/var/cache/manta-dre/top6``, the top's steps at eight threads) with two changes against
run F5. The ring partition's branch is a loop of the banks' mean branch length, 212.8
um, out along a row 4 um above the spine and back to its tap. And the partitions' views
are those of their current databases, one corner a session, from the SDC without a
driving cell: the ring partition's final database (run L5, SIGNOFF PASS) and the bank's
routed database of run L6 before its ECO repair, whose extraction the ECO stage had
written (the repair adds 43 cells and changes no clock cell, and its final views
replace these before the top's ECO stage)::

    [INFO FLW-1067] branch to u_ring: 6 stages on a loop of 212.8 um turning at x = 383.7 um
    [INFO FLW-1054] spine: 9 trunk stages to x = 270.9 um, 4 to each side node, 2 to each tap, row at y = 199.9 um
    [INFO FLW-1063] after the tree: 55 elements, target u_bank3, largest offset slow 145.8 fast 90.7 ps
    [INFO FLW-1063] balanced: 55 elements, target u_bank0, largest offset slow 15.5 fast 23.5 ps
    [INFO FLW-1063] on the global route: 55 elements, target u_line_return.u_west.u_half_gate.cell, largest offset slow 63.1 fast 34.9 ps
    [INFO FLW-1063] balanced on the global route: 55 elements, target u_read_request.g_bank\[1\].g_slot\[1\].u_entry_gate.cell_u_bank1, largest offset slow 19.5 fast 23.5 ps
    [INFO FLW-1063] after repair on the global route: 55 elements, target u_read_request.g_bank\[1\].g_slot\[1\].u_entry_gate.cell_u_bank1, largest offset slow 18.8 fast 22.7 ps

On the global route before its pads, the ring partition arrived 63.1 ps (SS) and 33.7 ps
(FF) before the latest element, against 108 and 79 ps in run F5, so the loop took out
about two thirds of its lag. The banks now part by side: ``u_bank0`` and ``u_bank1`` at
949.3 and 953.2 ps (SS), ``u_bank2`` and ``u_bank3`` at 927.2 and 912.1 ps, where run F5
had them within 14.7 ps. The cause of that 41 ps between the west and east branches was
not traced in this run. After the pads every element lies within 19.5 ps at SS and
23.5 ps at FF; at FF the top's gate trees are the early ones, so the pads chosen at SS
leave a spread of gate delay against wire at the fast corner.

.. list-table:: Global route, runs F5 and F6
   :header-rows: 1

   * - Figure
     - Run F5
     - Run F6
   * - largest offset before the route's pads, SS and FF
     - 107.8 and 79.4 ps
     - 63.1 and 34.9 ps
   * - after pads and repair, SS and FF
     - 19.2 and 19.3 ps
     - 18.8 and 22.7 ps
   * - setup at SS, worst and total
     - -37.0 and -158 ps
     - -62.2 and -1,089 ps
   * - hold at SS and FF
     - -6.4 and -29.1 ps
     - -6.9 and -22.5 ps
   * - hold buffers at the tree
     - 5,523
     - 5,746
   * - overflow
     - 0
     - 0 (26.4% of the tracks)

Setup is worse, and on one cone of the top's own logic: the 45 failing paths of the
report all start at ``u_snoop.ready_seen``, near the link ports on the north edge at
x = 86 um, and end at the link read-request data register ``u_read_request.lnk_rd_req_data``.
The worst has 1,067 ps of logic and wire: the cone's select logic sits 100 to 230 um
east of both registers (``place8123`` at x = 311 um), and the launching register, on the
local tree of ``u_bank1``, is clocked 113 ps after the capturing one, of which 72 ps
is common path. The hold buffers did not fall. The run goes on to detailed route with
these figures, since the miss is on one cone that the routed ECO stage repairs with
the real wires.

Run F7, the trunk on a row of its own
-------------------------------------

In run F6 the spine's stages were read at SS on the global route, at the input of each
buffer: from the center node, the west branch's four stages took 45.0, 45.9 and 60.0 ps
and the east branch's 48.1, 41.0 and 42.8 ps, and the branches to the taps left ``W``
58 ps after its last input against 47 ps at ``E``. The trunk ran the same row from the
clock pin to the center, beside the whole west branch, with its stages among the west
branch's. Run F7 takes run F6's placed database (the same placement and views) and
builds the tree and the global route again with the trunk on a row 4 um above the spine
(``trunk_rise``; the flow of commit ``efc147f`` without its change to the loop)::

    [INFO FLW-1063] after the tree: 55 elements, target u_bank3, largest offset slow 146.0 fast 90.9 ps
    [INFO FLW-1063] balanced: 55 elements, target u_bank1, largest offset slow 15.1 fast 20.2 ps
    [INFO FLW-1063] on the global route: 55 elements, target u_read_request.g_bank\[2\].g_slot\[0\].u_entry_gate.cell, largest offset slow 77.0 fast 51.7 ps
    [INFO FLW-1063] balanced on the global route: 55 elements, target u_read_request.g_bank\[3\].g_slot\[3\].u_entry_gate.cell, largest offset slow 17.2 fast 10.8 ps

The west and east branches are now alike: their last stages' inputs at 513.6 and 514.6
ps, and the first tap stage of all four banks at 561.9 to 564.2 ps. The banks part
later, at the stubs: 635.1, 639.9 and 639.8 ps for ``u_bank0``, ``u_bank1`` and
``u_bank3``, and 670.3 ps for ``u_bank2``, whose two tap stages (x = 395.0 and 365.4 um)
lie where the ring partition's loop turns (x = 383.7 um) and comes back along the spine
row. The ring partition's stub input is at 608.0 ps. So the loop is moved off the spine
row as well: out along a row 8 um above it and back along the trunk's row, which lies
west of the center only. Run F7 was not routed in detail, since run F6 was routing and
a third route would not fit in memory.

.. list-table:: Global route, runs F6 and F7 (same placement)
   :header-rows: 1

   * - Figure
     - Run F6
     - Run F7
   * - largest offset after the tree's pads, SS and FF
     - 15.5 and 23.5 ps
     - 15.1 and 20.2 ps
   * - largest offset before the route's pads, SS and FF
     - 63.1 and 34.9 ps
     - 77.0 and 51.7 ps
   * - after the route's pads, SS and FF
     - 19.5 and 23.5 ps
     - 17.2 and 10.8 ps
   * - setup at SS, worst and total
     - -62.2 and -1,089 ps
     - -27.2 and -174.5 ps
   * - hold at SS and FF
     - -6.9 and -22.5 ps
     - -3.8 and -22.8 ps
   * - hold buffers at the tree
     - 5,746
     - 5,602

The worst setup path is the same cone in both (``u_snoop.ready_seen`` to
``u_read_request.lnk_rd_req_data``), and its launching register is again clocked about
114 ps after the capturing one.

Run F8, the ring partition's loop off the spine row
---------------------------------------------------

Run F8 takes run F6's placed database again, with the flow of commit ``a143da4``: the
trunk on its own row and the ring partition's loop out along a row 8 um above the spine
and back along the trunk's row::

    [INFO FLW-1067] branch to u_ring: 6 stages on a loop of 212.8 um turning at x = 379.7 um
    [INFO FLW-1063] after the tree: 55 elements, target u_bank3, largest offset slow 145.7 fast 90.8 ps
    [INFO FLW-1063] balanced: 55 elements, target u_bank0, largest offset slow 15.6 fast 23.7 ps
    [INFO FLW-1063] on the global route: 55 elements, target u_registers.u_access_gate.cell, largest offset slow 54.5 fast 39.6 ps
    [INFO FLW-1063] balanced on the global route: 55 elements, target u_bank1, largest offset slow 25.5 fast 25.7 ps

Read at SS on the global route, the spine's stubs now take the clock at 611.8, 624.9,
610.6 and 601.2 ps for the four banks and 587.1 ps for the ring partition, and the west
and east branches' last inputs at 491.6 and 478.2 ps. With identical geometry the banks
still spread 24 ps, and by other margins in each run (runs F6, F7 and F8: 41, 35 and 24
ps at the stubs), so the global router's choices on the spine's nets, not the plan,
decide the rest; the pads take it out. The ring partition's branch, at 14 to 38 ps
before the banks' stubs, no longer stands out from them.

.. list-table:: Global route, runs F6 to F8 (same placement)
   :header-rows: 1

   * - Figure
     - Run F6
     - Run F7
     - Run F8
   * - largest offset before the route's pads, SS and FF
     - 63.1 and 34.9 ps
     - 77.0 and 51.7 ps
     - 54.5 and 39.6 ps
   * - after the route's pads and repair, SS and FF
     - 18.8 and 22.7 ps
     - 17.2 and 10.8 ps
     - 25.5 and 25.7 ps
   * - setup at SS, worst
     - -62.2 ps
     - -27.2 ps
     - +19.9 ps
   * - hold at SS and FF, worst
     - -6.9 and -22.5 ps
     - -3.8 and -22.8 ps
     - +8.2 and -11.4 ps (-57.7 ps in all)

Run F8 is the first global route of the spine with setup met and hold within 11.4 ps
at FF. Run F6's detailed route was stopped in its second iteration (16,739 violations
after the first, 6,355 at 80% of the second after 75 minutes at eight threads), since
its clock is the superseded one and it would not have ended in this working session;
run F6 was therefore never routed in detail. Run F9 builds the top from synthesis with
run F8's flow on the partitions' final views.

Run F9, from synthesis on the final partition views
---------------------------------------------------

Run F9 builds the top from synthesis with the flow of commit ``f928d0f`` (run F8's clock)
on the partitions' final views: the bank's from its final database after its first ECO
round (run L6, whose port registers' insertion is the same as before the ECO to within
0.2 ps) and the ring partition's from run L5 (folder ``/var/cache/manta-dre/top9``). After
the tree, setup is +27.7 ps and hold +14.2 ps (SS) and +9.7 ps (FF), with 5,835 hold
buffers, and the elements lie within 14.6 and 21.8 ps. The global route then went wrong
in its balance::

    [INFO FLW-1063] on the global route: 56 elements, target u_line_return.u_return_gate.cell, largest offset slow 77.4 fast 57.8 ps
    [INFO FLW-1066] balance pass 0: latest element u_read_request.g_bank\[0\].g_slot\[0\].u_entry_gate.cell_u_bank1, the earliest 55.7 ps before it at SS
    [INFO FLW-1063] balanced on the global route: 56 elements, target u_read_request.g_bank\[0\].g_slot\[0\].u_entry_gate.cell_u_bank1, largest offset slow 55.7 fast 29.9 ps

The gate copy ``u_read_request.g_bank[0].g_slot[0].u_entry_gate.cell_u_bank1`` was 68.2 ps
before the latest element and got a coarse pad and a last pad; after the route's
refresh it stood at 1001.9 ps, 14 ps after the old target and 21.5 ps after the next
element (``u_registers.u_access_gate.cell``), so every other element was now early by up
to 55.7 ps. The last pad's cell is chosen by trial on the parasitics from before the
refresh, and this time the refresh moved it by more than the tolerance. The stage
ended at setup -18.1 ps and hold -46.6 ps (SS) and -72.2 ps (FF, -5,818 ps in all), so
run F9 was not routed.

The balance was then given a correction: where, after the refresh, the latest element
is a padded one more than the tolerance after the next, its last pad is chosen again on
the refreshed parasitics against that next element (``FLW-1068``, commit ``06b5517``).
Run F9c repeated run F9's global route from its tree database with it, and came out
the same to the tenth of a picosecond, without ``FLW-1068``: the guess was wrong. After
the refresh the six latest elements lie within 5.9 ps of each other (1001.9 ps down to
996.0 ps for ``u_bank1``), so no single pad overshot. The elements left early are three
copies of the entry gates of ``g_bank[1]`` at ``u_bank1`` (946.1 to 947.1 ps), which were
32.4 ps early before the pass and got a last pad by trial; they came out 55 ps early
after the refresh, while the gates around them came out late. So the trial on the
parasitics from before the refresh misjudges some pads by tens of picoseconds. The
correction stays in the script, since it does no harm, but it has not yet acted in any
run. The next step is to measure the early elements again after the refresh and pad
them in a second, bounded round, which run F4's several passes did without the spine's
present rows.

Run F10, a second balance pass on the global route
--------------------------------------------------

Run F10 repeats run F9's global route from its tree database (folder
``/var/cache/manta-dre/top10``) with two changes to the balance (commit ``a7a40c5``):
each last pad's cell now logs the offset that its trial expects (``FLW-1069``), and a
second pass runs while an element is over 12 ps early after the first. The log shows
that the guess recorded for run F9c was wrong as well: the trials did not misjudge.
The three gate copies of ``g_bank[1]`` at ``u_bank1`` were already 42 ps early when
their last pad was chosen, and no cell of the list could make that up::

    [INFO FLW-1069] last pad of u_read_request.g_bank\[1\].g_slot\[1\].u_entry_gate.cell_u_bank1: BUFx4_ASAP7_75t_R, expected offset slow -42.2 fast -41.3 ps from u_line_return.u_return_gate.cell
    [INFO FLW-1069] last pad of u_line_return.u_west.u_half_gate.cell_u_bank1: BUFx4_ASAP7_75t_R, expected offset slow -34.7 fast -36.4 ps from u_line_return.u_return_gate.cell

They were 32.4 ps early when the pass chose which elements to trim, and the refresh that
routed the trim pads moved them by a further 10 to 20 ps. They hang, with the other gate
copies at ``u_bank1``, from the leaf nets of that tap's local tree (for example
``clknet_1_1__leaf_clock_gates_u_bank1_out``, eight loads from 140.9 to 175.7 um), and
the incremental route that legalizes and routes the new pads routes those shared nets
again. A pad chosen for one element cannot foresee that. The second pass measures on the
route as changed, and brings the elements together::

    [INFO FLW-1066] balance pass 0: latest element u_read_request.g_bank\[0\].g_slot\[0\].u_entry_gate.cell_u_bank1, the earliest 55.7 ps before it at SS
    [INFO FLW-1066] balance pass 1: latest element u_read_request.g_bank\[3\].g_slot\[3\].u_entry_gate.cell_u_bank2, the earliest 29.4 ps before it at SS
    [INFO FLW-1063] after repair on the global route: 56 elements, target u_read_request.g_bank\[3\].g_slot\[3\].u_entry_gate.cell_u_bank2, largest offset slow 29.9 fast 13.9 ps

Only one element stays more than 16.5 ps early at SS:
``u_read_request.g_bank[1].g_slot[2].u_entry_gate.cell``, 29.9 ps (13.9 ps at FF). The
second pass's trims were chosen against a target 10 to 20 ps later at FF than at SS, so
that most of the other elements sit 0 to 15 ps early at SS and up to 11 ps late at FF.

.. list-table:: Global route, runs F9 and F10 (same tree database)
   :header-rows: 1

   * - Figure
     - Run F9
     - Run F10
   * - largest offset after the balance, SS and FF
     - 55.7 and 29.9 ps
     - 29.9 and 13.9 ps
   * - setup at SS, worst
     - -18.1 ps
     - +8.0 ps
   * - hold at SS, worst and total
     - -46.6 ps
     - -34.1 ps, -254.7 ps
   * - hold at FF, worst and total
     - -72.2 ps, -5,818 ps
     - -66.0 ps, -5,824.6 ps
   * - stage time at eight threads
     - 47 min
     - 49 min

Setup is met on the route's estimate, with no overflow on any layer, so run F10 went on to
its detailed route. Hold at FF barely moved with the balance; its misses are left to the
ECO stage, which repairs hold on the extraction.

The detailed route started at twelve threads (commit ``b6c2583``). Its first iteration
ended at 18,991 violations after 30 minutes (run F6: 16,739; run F2: 14,080), and its
second had reached 12,956 at 40% of the iteration when the machine that ran it was shut
down, about 50 minutes in. The build folder went with it, so run F10 has no routed
database and no log beyond these lines; its figures above are the global route's, read
from the stage log before the shutdown. The top must be rebuilt from synthesis on
partitions rebuilt from the committed flow.

Run F11, the top rebuilt with a third balance pass
--------------------------------------------------

The build folder of run F10 was lost with its machine, so run F11 rebuilt every level
from the committed flow on a new machine. The partitions (``make dre_bank-gds`` and
``make dre_ring-gds``, four threads each) repeat runs L6 and L5 so far: 3,763 and 708 hold
buffers at the bank's tree and global route, and first router iterations of 12,368
(bank) and 10,854 (ring) violations, as in those runs. The top started ahead of them,
from views of their global routes (``make manta_dre-views-early
EARLY_VIEW_SOURCE=5_1_grt``, then ``make manta_dre-route`` with
``PARTITION_VIEWS=build/flow/manta_dre/views_5_1_grt TOP_VIEWS=``), so its tree and its
global route are timed on those views; its ECO stage reads the final ones. Its global
route runs up to three balance passes (commit ``f06c6db``).

The views of the global routes give the port registers a spread of 55.2 ps at SS in the
bank (218.2 to 273.4 ps from the clock pin) and 20.3 ps in the ring (256.7 to 277.0 ps).

.. code-block:: text

   [INFO FLW-1063] balanced: 55 elements, target u_read_request.g_bank\[2\].g_slot\[0\].u_entry_gate.cell, largest offset slow 16.5 fast 13.7 ps
   [INFO RSZ-0032] Inserted 5774 hold buffers.
   [INFO FLW-1063] on the global route: 55 elements, target u_line_return.u_east.u_half_gate.cell_u_bank3, largest offset slow 47.7 fast 36.2 ps
   [INFO FLW-1066] balance pass 0: latest element u_read_request.u_port_gate.cell, the earliest 30.4 ps before it at SS
   [INFO FLW-1066] balance pass 1: latest element u_line_return.u_west.u_half_gate.cell, the earliest 20.0 ps before it at SS
   [INFO FLW-1066] balance pass 2: latest element u_read_request.g_bank\[0\].g_slot\[0\].u_entry_gate.cell, the earliest 15.0 ps before it at SS
   [INFO FLW-1063] after repair on the global route: 55 elements, target u_read_request.g_bank\[0\].g_slot\[0\].u_entry_gate.cell, largest offset slow 15.0 fast 10.6 ps

Each pass narrowed the spread (30.4, 20.0 and 15.0 ps), and every element ended within
15.0 ps at SS and 10.6 ps at FF. The partitions' port registers sit 937 to 945 ps after
the clock pin at SS and 571 to 575 ps at FF. The global route has no overflow (M4 the
fullest at 38.2%); its congestion picture (``runs/top_congestion.png``, now of this run)
shows the north strip as before.

.. list-table:: Global route, runs F10 and F11
   :header-rows: 1

   * - Figure
     - Run F10 (final views)
     - Run F11 (views of the global routes)
   * - largest offset after the balance, SS and FF
     - 29.9 and 13.9 ps
     - 15.0 and 10.6 ps
   * - setup at SS, worst
     - +8.0 ps
     - +1.8 ps
   * - hold at SS, worst
     - -34.1 ps
     - +1.7 ps
   * - hold at FF, worst and total
     - -66.0 ps, -5,824.6 ps
     - -17.3 ps, -943.1 ps
   * - setup at FF, worst
     - +161.9 ps
     - +202.6 ps
   * - hold buffers at the tree
     - 5,835 (run F9's tree)
     - 5,774
   * - cells, utilization, SLVT
     - 26,019, 70.7%, 1.7%
     - 25,273, 70.6%, 1.5%
   * - stage time at eight threads
     - 49 min
     - 39 min

The two runs differ in the partition views as well as in the third pass, so the table
does not apportion the gain between them. The hold misses left at FF (1,229 setup
endpoints were repaired, hold was not) start mostly in the APB block's scan shift paths
and its inputs; the ECO stage repairs them on the extraction.

The detailed route of run F11 (twelve threads) ran beside the partitions' detailed
routes and ECO stages, and converged more slowly than run F2's:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16907.
   [INFO DRT-0267] cpu time = 05:24:29, elapsed time = 00:39:33, memory = 12698.03 (MB), peak = 16165.80 (MB)
   [INFO DRT-0199]   Number of violations = 3762.
   [INFO DRT-0199]   Number of violations = 2910.
   [INFO DRT-0199]   Number of violations = 695.
   [INFO DRT-0199]   Number of violations = 491.
   [INFO DRT-0267] cpu time = 01:01:29, elapsed time = 00:10:52, memory = 13027.55 (MB), peak = 18115.18 (MB)
       Completing 50% with 472 violations.
   Command terminated by signal 9

Run F2's fourth iteration had left 52 violations; this one left 695, and the fifth 491.
In the sixth iteration, 2 h 50 min in, the kernel's out-of-memory killer stopped the
router (18.1 GB peak; ``Out of memory: Killed process ... (openroad.bin)``), when a
check build of the repository had started beside it while the bank's ECO retry and the
ring's whole run were also running. The top's detailed route needs the machine to
itself, as the flow's comment on ``TOP_ROUTE_CORES`` says; this run broke that rule. It
has no routed database, so the routed clock balance, the ECO stage on a routed top and
the whole run are still not measured. Which rules the remaining violations break was
not read (the router writes its report only at the end).

The detailed route was started again from run F11's global route in a new session, with
the bank's ECO retry (four threads) its only neighbor for the first hour. It repeated
the first iterations exactly and then stalled:

.. code-block:: text

   16907 3762 2910 695 491 418 385 368 350 344 332 326 314 308 299 293   (iterations 0 to 15)
   [INFO DRT-0199]   Number of violations = 281.
   [INFO DRT-0267] cpu time = 30:28:05, elapsed time = 03:43:05, memory = 12595.20 (MB), peak = 24249.79 (MB)

The flow stops the router after 16 iterations. Its report (``5_route_drc.rpt``) holds
279 Rect Only violations (216 on M5, 60 on M4, 3 on M2) and 2 of metal spacing, and 267
of the 281 lie on the clock spine's nets (``clock_trunk_*`` 84, ``clock_branch_*`` 102,
``clock_east_*`` 39, ``clock_west_*`` 36, ``clk`` 6), each a marker of about 25 nm
square at a via landing. The spine's non-default rule doubled width and spacing on every layer,
so the short M4 and M5 segments between the spine's M6 and M7 runs and its buffers were
double-width wires, whose via landings the router could not make rectangular; run F2,
which had no such rule, routed clean. The rule now applies to M6 and M7 only, where the
spine runs (``flow/manta_dre/pre_cts.tcl``). The peak memory, 24.2 GB, is above the 18
GB that the flow's comment gives.

Run F11 on the routed database, without the ECO stage
-----------------------------------------------------

The ECO stage routes its changes with the router and fails while any violation remains,
so it cannot repair run F11's routed database (281 violations). Its reading
(``ECO_REPAIR=0``) on the extraction, with the final views of runs L7 and L8 that the
stage reads in place of the global-route views on which run F11 was built, was the first
on a routed top of the current flow. It first stopped with FLW-1060: the clock balance
looked up the typical corner's port-register insertion among the slow views, and now
takes it from the typical ones. Then::

    [INFO FLW-1062] u_bank0    partition slow  916.7 ( -29.9) fast  576.6 ( -11.1)
    [INFO FLW-1062] u_bank1    partition slow  911.9 ( -34.7) fast  571.8 ( -15.9)
    [INFO FLW-1062] u_ring     partition slow  895.9 ( -50.7) fast  558.6 ( -29.2)
    [INFO FLW-1063] routed: 55 elements, target u_read_request.g_bank\[2\].g_slot\[3\].u_entry_gate.cell, largest offset slow 50.7 fast 29.2 ps
    [INFO FLW-0951] Routed database: setup -36.2 ps, hold -27.3 ps, 838 slew misses, 38 flip-flop clock pins over 60.0 ps at typical (worst 188.2 ps).

The partitions come out early. Part of it is the views: from the global route's views
to the final ones, the middle of the port-register range moved 8.8 ps earlier for the
bank (245.8 to 237.0 ps at SS) and 27.2 ps for the ring (266.9 to 239.7 ps). The rest,
about 21 to 26 ps, is the routed wires, which lengthen the top's own local and gate
trees more than the partitions' short stubs. The top's own elements lie within 24 ps
of each other. The stage's balance on the extraction (``eco_clock_balance``) is there
for this, but did not run.

``finish`` then wrote the final database and GDS of the routed database as it stood
(run directly with the flow's ``do-finish`` and ``do-gds``, because ``make
manta_dre-gds`` saw the final views newer than run F11's synthesis and began to rebuild
the top; it was stopped in the global route, before it overwrote the routed database).
``signoff run --only timing,layout`` on it (six threads, 1,052 s):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 202 s
   OPEN  slack        23 of 30 items passed, 202 s
   OPEN  clocks       14 of 16 items passed, 540 s
   FAIL  routing      5 of 10 items passed, 988 s
   FAIL  ir           2 of 3 items passed, 1052 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F11, routed, no ECO
   * - setup, SS
     - -36.2 ps, 49 endpoints (``u_snoop.bank_seen[1]`` to ``u_read_request.lnk_rd_req_data[7]``)
   * - hold, SS, TT and FF
     - -10.4, -21.3 and -26.9 ps; 35, 155 and 398 endpoints (``u_read_data.fil_data`` to ``data_line`` scan inputs)
   * - slew over 0.32 ns
     - 837 pins at SS (worst ``place8513/Y`` 0.512 ns), 132 at TT, 118 at FF
   * - flip-flop clock slew at TT
     - 188.2 ps on 38 pins (``u_apb.request_wdata[27]``)
   * - port register skew, ``clk``, SS, TT and FF
     - 38.2, 32.3 and 28.7 ps (at most 55.6)
   * - insertion delay at the ``clk`` pin, SS, TT and FF
     - 938.7, 711.8 and 581.1 ps (mean of the port registers)
   * - static drop, VDD and VSS
     - 0.756% and 0.878% (at most 1.5%)
   * - router violations
     - 281 (the spine's Rect Only markers above)
   * - power (the workload, typical)
     - 224.2 mW

The static drop passes at the top for the first time on a routed top, with the grid of
run G1, and the sign-off command failed its check only because the pending row still
listed it; the row is removed. ``scripts/signoff_targets.py`` on runs F11, L7 and L8
gives the summed drop 1.18% (VDD) and 1.25% (VSS) through a bank and 1.83% and 1.69%
through the ring, against 3%, and SLVT 0.94% over the design.

The worst of the 38 clock pins over 60 ps is on a leaf of the APB block's gated request
clock: ``clkbuf_2_0__f_u_apb.request_clk`` (BUFx12) drives nine flip-flops of
``u_apb.request_wdata`` spread over 101.5 um of one row, as in run F2 (87 um). The tree
stage's 30 um sink clusters did not split it. The other 37 pins were not traced. Setup, hold and slew are what the ECO stage repairs, and were not
repaired here.

Flat timing of run F11, before any ECO
--------------------------------------

``scripts/signoff_flat_timing.py --runs`` on the sign-off folders of runs F11 (timing and
layout above), L7 and L8, two threads in each of four sessions (seven minutes): 23
passed, 15 failed.

.. code-block:: text

   FAIL  flat_timing/setup/func/SS: -208.9 ps, u_snoop.snp_line[24]$_DFF_P_/QN to u_bank3/snp_line_q[24]$_DFF_P_/D
   FAIL  flat_timing/hold/func/SS: -10.4 ps, u_read_data.fil_data[245]$_DFF_P_/QN to u_read_data.data_line[234]$_DFF_P_/SI
   FAIL  flat_timing/hold/func/FF: -37.1 ps, lnk_rd_dat_data[228] to u_read_data.data_line[228]$_DFF_P_/D
   FAIL  flat_timing/boundary_skew/func/SS/u_bank1: 73.2 ps (at most 55.6) between u_registers.cfg_inject_valid[1]$_SDFF_PN0_/CLK and u_bank1/cfg_inject_valid_q$_SDFF_PN0_/CLK at u_bank1/cfg_inject_valid; insertion delay 907.4 ps at 1247 port flops, 934.1 ps at ...
   FAIL  flat_timing/boundary_skew/func/SS/u_ring: 66.9 ps (at most 55.6) between u_registers.state[0]$_DFF_P_/CLK and u_ring/u_config.cfg_done$_SDFF_PN0_/CLK at u_ring/cfg_done; insertion delay 894.3 ps at 840 port flops, 938.6 ps at 845 flops of the top
   pass  flat_timing/boundary_skew/func/FF/u_bank1: 42.0 ps (at most 55.6) ...

.. list-table::
   :header-rows: 1

   * - Boundary skew (at most 55.6 ps)
     - SS, run F2
     - SS, run F11
     - FF, run F2
     - FF, run F11
   * - ``u_bank0`` to ``u_bank3``
     - 85.0 to 95.3 ps
     - 63.8 to 73.2 ps
     - 93.3 to 108.5 ps
     - 36.8 to 42.0 ps
   * - ``u_ring``
     - 70.7 ps
     - 66.9 ps
     - not recorded
     - 35.2 ps

At FF every boundary now passes. At SS the partitions' port registers are clocked 21 to
27 ps (banks) and 44 ps (ring) before the top's registers, the offsets that the ECO
stage's reading showed and that its balance on the extraction was to remove; with that
offset removed, half of the banks' own 60 ps port-register range (about 30 ps, an
estimate not measured here) would still remain at SS.
The setup miss (-208.9 ps, on the snoop line into ``u_bank3``) is far larger than the
top's own reading on the partitions' views (-36.2 ps), as it was in run F2 (-134.2 ps
on the same kind of path). In the routed database, bit 24 leaves ``u_snoop`` at x = 80
um through an INVx4 and one BUFx5 (``place8288``, at x = 86 um) that drives the pins of
``u_bank1``, ``u_bank2`` and ``u_bank3`` at x = 172, 361 and 479 um, about 400 um of wire
on one small buffer, unrepaired because no ECO ran. The partitions' views read this path
much more kindly than the flat netlist because their setup and hold constraints on input
pins are scalars: ``dre_bank_slow.lib`` gives ``snp_line[24]`` a setup of -135.3 ps
(rise) and -143.3 ps (fall) against ``clk`` whatever the pin's slew, so the top's own
timing does not see what a slow edge costs the bank's first cells inside the pin; flat
timing does. The top therefore needs the slew at every partition input held well inside
its limit (the ECO stage's slew repair, 10% inside 0.32 ns), and flat timing stays the
judge of these paths. The FF hold miss is on a link input port, which the ECO stage
repairs.

Partition input edges (runs F11 and F12)
----------------------------------------

The slew at every data input pin of the five partitions, at SS, read by ``make
manta_dre-partition-inputs`` (``flow/manta_dre/partition_inputs.tcl``) on run F11's
final database (its extraction) and on run F12's global route (the route's estimate),
with the views of runs L7 and L8, 3,152 connected pins in each:

.. list-table::
   :header-rows: 1

   * - Slew at the partition pin
     - F11 routed
     - F12 global route
   * - under 100 ps
     - 523
     - 556
   * - 100 to 320 ps
     - 770
     - 783
   * - 320 ps and over
     - 1,859
     - 1,813
   * - worst
     - 1,882 ps (``u_bank3/snp_line[30]``)
     - 2,273 ps (``u_bank3/snp_line[19]``)

The drivers of these nets stay within the cells' 320 ps (run F12's worst driver output
is 376 ps at global route); the edge degrades along several hundred um of wire to the
far partitions, and the views' input pins had no ``max_transition``, so neither the
flow's slew repair nor the sign-off's electrical check judged them. Inside the
partitions those edges meet the first cells after each pin, which the partitions'
scalar setup and hold values (characterized with no input slew) leave out: this is the
gap between run F11's -36.2 ps on the views and -208.9 ps flat.

Fix (commit ``7f03713``): the view script gives every data input a ``max_transition``
of 100 ps and writes the view twice, once with sharp input edges and once with 100 ps
edges; the setup checks come from the second, the hold checks from the first. Each
check is then the worse of the two ends of the range that the top may drive. The
views of runs L7 and L8 written again:

.. code-block:: text

   [INFO FLW-0975] dre_bank slow: 631 data inputs limited to 100 ps, 631 setup checks at that edge
   [INFO FLW-0975] dre_ring slow: 628 data inputs limited to 100 ps, 626 setup checks at that edge

Against the earlier views, the slow setup checks are 10.5 to 30.0 ps (mean 24.2 ps,
bank) and 7.1 to 30.0 ps (mean 23.4 ps, ring) stricter; the hold checks are unchanged,
which also shows that the earlier views were characterized at sharp edges. The two
inputs of the ring without a setup check have none in either view.

Run F12 was globally routed and its detailed route started on the earlier views; its
ECO stage reads the new ones, so that the stage's slew repair buffers these nets on the
routed database. Run F13 rebuilds the top from synthesis on the new views, so that the
placement's repair keeps them from the start.

Run F12, the spine's rule on M6 and M7 only
-------------------------------------------

Run F12 rebuilt the top from synthesis on the final views of runs L7 and L8 (the views
before the input limits), with the spine's non-default rule on M6 and M7 only (commit
``41ef2fb``). After the tree: setup +26.6 ps, hold +20.6 ps (SS) and +9.8 ps (FF),
24,754 cells. On the global route the balance left every element within 20.7 ps (SS)
and 22.3 ps (FF); setup +9.2 ps, hold -23.0 ps (SS) and -28.0 ps (FF) before the ECO
stage, no overflow, 25,591 cells, SLVT 4.2%.

Its detailed route, started again in a new session from the global route at twelve
threads with nothing else on the machine for its first half hour, converged where run
F11's had stalled:

.. code-block:: text

   15042 2748 1797 113 16 4 2 2 0   (iterations 0 to 8)
   [INFO DRT-0267] cpu time = 18:10:24, elapsed time = 01:58:47, memory = 12763.32 (MB), peak = 17627.63 (MB)
   Total wire length = 1058477 um.
   Total number of vias = 378254.

This is the first routed top of the current clock distribution with no router
violation, in 1 h 59 min against run F11's 3 h 43 min to its iteration limit, at a peak
of 17.6 GB against 24.2 GB. Besides the rule, run F12 differs from run F11 in the
partitions' views (final instead of global-route views) and so in its placement and
tree; no router violation lies on the spine's M4 and M5 landings any more, where 267 of
run F11's 281 did.

Run F13, the top on the views with input limits
-----------------------------------------------

Run F13 rebuilt the top from synthesis on the views of runs L7 and L8 written again
with the 100 ps input limits (commit ``7f03713``), at three threads beside run F12's
detailed route. The placement's and the tree stage's repairs now buffer the nets into
the partitions:

.. list-table::
   :header-rows: 1

   * - Stage
     - F12
     - F13
   * - cells after the tree
     - 24,754
     - 28,336
   * - setup, hold SS, hold FF after the tree (ps)
     - +26.6, +20.6, +9.8
     - +27.2, +14.4, +9.9
   * - global route balance (largest offset, SS and FF)
     - 20.7 and 22.3 ps
     - 22.9 and 23.0 ps
   * - global route repair
     - not recorded
     - 1,535 buffers on 1,116 nets (slew), 46 cells resized
   * - setup, hold SS, hold FF at global route (ps)
     - +9.2, -23.0, -28.0
     - +24.6, -11.3, -38.0
   * - cells, SLVT share at global route
     - 25,591, 4.2%
     - 30,156, 1.1%
   * - partition input slew at SS, worst (``make manta_dre-partition-inputs``)
     - 2,273 ps; 1,813 pins at 320 ps or more
     - 153.0 ps; 14 pins over 100 ps

Eighteen slew misses remain on the global route (``5_1_grt_electrical.txt``), 14 of
them at bank inputs of the fill data bus (153.0 ps worst) and four at 320 ps inputs of
top cells (348.5 ps worst), for the ECO stage. Its detailed route, at twelve threads
from when run F12's ended, shared the machine with run F12's ECO stage for its first
1 h 43 min and with a check build of the repository for 50 minutes of them:

.. code-block:: text

   17194 3506 2515 148 11 1 1 0   (iterations 0 to 7)
   [INFO DRT-0267] cpu time = 19:39:28, elapsed time = 01:56:47, memory = 13233.25 (MB), peak = 18335.66 (MB)
   Total wire length = 1103853 um.
   Total number of vias = 446535.

The second routed top of this clock distribution with no router violation, with 4.3%
more wire and 18% more vias than run F12 for its 4,565 more cells.

Run F12's ECO stage
-------------------

Run F12's ECO stage read the routed database with the new views (limits on the
partitions' inputs), the first reading of a routed top of this clock distribution with
its own extraction:

.. code-block:: text

   [INFO FLW-1063] routed: 53 elements, target u_read_request.g_bank\[0\].g_slot\[3\].u_entry_gate.cell, largest offset slow 24.8 fast 23.7 ps
   [INFO FLW-0951] Routed database: setup -42.3 ps, hold -28.7 ps, 3185 slew misses, 22 flip-flop clock pins over 60.0 ps at typical (worst 192.1 ps).
   [INFO FLW-1063] balanced on the routed database: 53 elements, target u_line_return.u_east.u_half_gate.cell_u_ring, largest offset slow 14.7 fast 18.5 ps
   [INFO RSZ-0034] Found 1420 slew violations.
   [INFO RSZ-0038] Inserted 3528 buffers in 1420 nets.
   [INFO FLW-0963] Clock net clknet_2_3__leaf_u_apb.request_clk: 11 sinks in 2 groups of at most 40.0 um, 1 of them on copies of its driver clkbuf_2_3__f_u_apb.request_clk.
   [INFO FLW-0963] Clock net clknet_leaf_8_u_line_return.u_east.half_clk: 26 sinks in 2 groups of at most 40.0 um, 1 of them on copies of its driver clkbuf_leaf_8_u_line_return.u_east.half_clk.
   [INFO FLW-0957] Clock net clknet_4_3__leaf_clock_local_u_bank2_out: driver clkbuf_4_3__f_clock_local_u_bank2_out resized from BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L.
   [INFO FLW-0957] Clock net clknet_leaf_6_clock_local_u_bank1_out: driver clkbuf_leaf_6_clock_local_u_bank1_out resized from BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L.
   [INFO RSZ-0046] Found 1703 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 152 hold buffers.
   [INFO FLW-0953] ECO (slew, clock slew, timing, clock balance) added, resized or moved 6049 cells and reroutes 9390 nets.

On the extraction every element of the clock distribution was within 24.8 ps (SS) and
23.7 ps (FF) of the latest, and the balance brought that to 14.7 and 18.5 ps. The 3,185
slew misses include the partitions' input pins under their new limit (2,596 of them
were at 100 ps or more on the global route; the routed figure was not read), and the
repair's 3,528 buffers on 1,420 nets made this ECO larger than the placement's whole
repair. Its incremental global route (``global_route -end_incremental`` over 9,390
nets) then ran single-threaded in FastRoute's maze routing
(``grt::FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental`` in a
stack sample) for 1 h 29 min without a line of output, and it was stopped to leave the
session time for a measurement: the routed database stays as the router left it. An
ECO that buffers thousands of nets is the wrong place for this repair; run F13 makes it
in the placement, where the routes are still to come.
