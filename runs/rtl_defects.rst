Seven port-level defects of the RTL of 985243c
===============================================

Seven defects of the RTL of ``985243c`` were seen at the top-level ports, each against
a rule of the interface or the specification. Each now has a phase in one of the
sign-off's bench runs, and the same check runs alone under its own name. On the RTL of
``985243c`` every check fails for its defect, and on the RTL of commits ``02320a3`` and
``b724ea0`` every one passes (``make bench``, bench built at -O0).

.. list-table::
   :header-rows: 1

   * - Check (sign-off run)
     - Failure on ``985243c``
     - Cause
     - Mend
   * - ``restart_stale`` (``out_of_order``)
     - ``ring 5 delivered a descriptor that was never written``
     - the fill of a refetch held across disable, clear and enable, snooped by the
       clearing write, was forwarded and extracted
     - a snooped buffer's copy is neither forwarded nor installed, and the line is read
       again
   * - ``ring_reuse`` (``registers``)
     - ``ring 9 delivered 0 of 32 descriptors``
     - a refetch took its ring from the tag entry written at install
     - a ring request that finds its line in a buffer takes its own ring, and one that
       finds it held under another ring reads it again into the same way
   * - ``refetch_fair`` (``snoop_burst``)
     - ``no read request ... with reason 0 within 600 cycles``
     - the refetch pointer moved past a set after each refetch and took its lowest way
     - round robin over every set and way
   * - ``fetch_starve`` (``many_rings``)
     - ``no READ of the new ring's line 0 within 600 cycles``
     - a refetch took each freed buffer one edge before the waiting ring request
     - the request waits aside in a register while others pass, and refetches are held
       back once it has waited 63 cycles
   * - ``reset_tags`` (``reset_clk``)
     - ``read tag 00 reused while a read with it is outstanding``
     - a 3-bit generation alone separated the tags across resets
     - a table of the tags at the link that ``rst_n`` alone does not clear, and a tag
       is not sent while its older read is outstanding
   * - ``reset_apb_fall`` (``reset_apb``)
     - ``APB write of CTRL completed without pslverr ... rst_n fell 8.0 ns after that edge``
     - the ``clk`` side acknowledged for up to three edges after the fall, and the
       acknowledge could reach ``apb_pclk`` before the reset level
     - the APB side samples the pin at the completing edge

The sustained rate
------------------

The first form of the bank mends held every refetch back while a ring request waited
for a buffer. The workload run then read 0.9951 to 0.9995 at seeds 0 to 8 (1.0000 on
``985243c``). Probes in a copy of the bench showed that the mends never acted inside
the measured window. During start-up, ring requests waited for buffers 11 to 18 times
a bank, and with refetches held back from the first cycle of each wait, 11 lines a bank
were still pending when the window opened. A bank turns about 134 refetches in the
window against 128 needed, so the pile never cleared (refetch wait 168 to 174 cycles
against 8). Holding refetches back only after a request has waited 63 cycles gave
1.0000 at seeds 0 to 8. Thresholds of 64 and 128 did too, 16 did not, and at 256
``fetch_starve`` failed.

.. list-table:: Bench figures, descriptors per cycle
   :header-rows: 1

   * - Run
     - ``985243c``
     - first form
     - commit ``b724ea0``
   * - ``workload``
     - 1.0000
     - 0.9995
     - 1.0000
   * - ``rate_small``
     - 0.9747
     - 0.9771
     - 0.9731
   * - ``rate_large``
     - 0.7066
     - 0.7731
     - 0.7638
   * - ``rate_many``
     - 0.7172
     - 0.8286
     - 0.7878
   * - ``rings_ahead``
     - 0.5635
     - 0.5620
     - 0.5620

With producers one or two lines ahead, each read holds its fill buffer for about 61
cycles (1 to the request, 54 to the fill, 6 for the install), and the larger rings
need 1.04 to 1.08 reads a line, which keeps 3.8 to 4.1 of a bank's four buffers busy
at one descriptor per cycle. The ring partition's fetch requests also wait for bank
credits in 24 to 40% of cycles, because READs wait behind the registered ring read.
In simulation, a fetch queue of 8 and an event queue of 4 gave 0.9990, 0.7876 and
0.8520, and six fill buffers a bank 0.994, 0.988 and 0.994, at 875 um2 (8.3%) of bank
area that its outline does not hold. Neither is in the RTL.

Placement trial P5
------------------

The bank's flow through placement (four threads) on the earlier outline placed the
first form at 53.5% and commit ``b724ea0`` at 53.4% (10,270 um2 synthesized on
``985243c``, 10,392 um2 now), against the target of 52% within 1 point.
One step of the macro grid more, 196.56 um of die, placed at 53.0% (core 21,422
um2, cells 4,411.1 um2), which passes, and the top's die of 547.182 x 267.84 um stays
under its area limit. The placed slack at SS was -48.6 ps, on the path from a tag
macro through the tag compare to the ``pending`` flags.

Run L14, the bank on its new outline
------------------------------------

The bank's flow of commit ``6b0c90a`` took the mended RTL to GDS at seven threads:
setup +9.5 ps and hold +7.9 ps at sign-off, DRC and LVS clean. The first whole run
stopped its drop analysis on the VDD list:

.. code-block:: text

   ['M6', 1.072, 195.837] lies on no wire of VDD

pdngen lays an M6 strap only where its centre line falls inside the core, which on
the 196.56 um die ends at 195.48 um, so the last VSS strap is at 195.453 um and the
last VDD strap at 190.437 um. ``scripts/power_sources.py`` bounded the rows by the
die. It now bounds them by the core, which drops the VDD row at 195.837 um and changes
no other list (the ring's, the top's and revision B's are as before). A second whole
run with ``--record`` then passed 28 checks:

.. code-block:: text

   ir: 0.429 % (at most 1.5), 3 mV at u_tag_pipe.g_way[0].u_tag.u_macro (51.91, 173.904)
   ir: 0.345 % (at most 1.5), 2.42 mV at u_tag_pipe.g_way[3].u_tag.u_macro (58.012, 160.944)
   figures: cell_area_um2=4987.9 setup_slack_ns=0.009526 hold_slack_ns=0.007914 power_mw=45.873
   SIGNOFF FAIL dre_bank (not signed off): 28 passed; failed: record

``record`` wrote the figures and failed only on its pending row, which is removed. The
third whole run, at commit ``5aada81`` with four threads, gives:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dre_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run F18, the top at the mended RTL
----------------------------------

The partitions' views were written from runs L13 and L14, one corner a session. The
bank's port registers lie later than run L12's (SS 213.0, 236.9 and 260.0 ps, min, mean
and max, against 196.6, 224.1 and 253.8 ps; TT 162.6, 183.7, 205.9; FF 133.9, 153.4,
175.7), and the ring's are run L11's. The top was built from synthesis on them with
the flow of commit ``08f2b45`` (eight threads, detailed route at twelve) on the
547.182 x 267.84 um die.

.. list-table::
   :header-rows: 1

   * - Stage
     - F15
     - F18
   * - cells after the tree
     - 28,234
     - 29,910
   * - setup, hold SS, hold FF after the tree (ps)
     - +27.0, +10.8, +10.0
     - +25.1, +14.5, +10.0
   * - global route: setup, hold SS, hold FF (ps)
     - +22.7, -9.3, -58.1
     - +19.2, -8.2, -27.5
   * - global route: balance (largest offset SS, FF), SLVT share, overflow
     - 18.3 and 36.6 ps, 1.4%, 0
     - 20.1 and 10.9 ps, 1.9%, 0
   * - detailed route: violations by iteration, time at twelve threads
     - 15,866 to 0 in 8, 49 min
     - 17,275, 3,417, 2,305, 86, 16, 16, 0, 1 h 25 min (21.0 GB peak)
   * - routed and extracted: setup, hold, slew pins, clock pins over 60 ps at TT
     - -54.3, -51.3 ps, 550, 30 (243.7 ps)
     - -49.8, -30.7 ps, 393, 5 (75.6 ps)

The detailed route ran beside builds of the bench, which is why it took longer than
F15's. The first ECO round stopped after its repairs on the name of a clock driver's
copy (``STA-0127``, fixed in commit ``5f461e6``) and was started again from the
routed database. Its repairs added 248 slew buffers and 90 hold buffers, and changed
2,049 cells and 3,928 nets, with the clock elements balanced to 13.8 ps (SS) and
21.0 ps (FF) on the routed wires. Its detailed route was killed by the kernel's
out-of-memory killer (exit 137) in its second iteration (11,903 violations after the
first), while the continuous-integration run of commit ``a6f2eee`` built its benches
beside it, and the round was started again on the same routed database. Its route
then took 1 h 05 min at eight threads (19.9 GB peak) and read, on its extraction, setup
-81.8 ps, hold -5.5 ps, 115 slew misses and one clock pin at 60.0 ps at TT: as the
stage's notes expect, the first round's hold, slew and clock repairs hold on the routed
wires and its setup repairs, timed on placement estimates, do not. The session stopped
in the second round's route, and the stage went on from its second round
(``make manta_dre-eco-late``, the same commands as ``make manta_dre-eco`` after its first
round). The second round changed 170 cells and rerouted 378 nets; its route, 2,717
violations to 0 in six iterations, took 1 h 04 min and read setup -75.2 ps, hold
-0.9 ps and 113 slew misses, with no clock pin over 60 ps at TT. The flavor swap that
follows it, with no route, took the slew misses from 113 to 57 with 59 swaps, and setup
from -75.2 to -45.5 ps with 789 swaps (none taken back for hold); two bank outputs are
among the nets still over the limit, and their drivers have no faster flavor.

The third round (``flow/common/eco_fix.tcl``), judged on the extraction, found 228
pins over 95% of the limit and sized 142 cells, buffered 100 nets and added 7 hold
buffers (247 cells, 524 nets rerouted), for an estimated setup -7.0 ps and hold
+5.1 ps with no slew miss. Its route, 10,093 violations to 0 in eight iterations,
took 1 h 01 min and read setup -11.9 ps, hold +3.7 ps and 3 slew misses, all three on
partition input pins (100 ps limit). The fourth round then took its design limit from
those three pins, found 25,362 pins over 95 ps and stopped on a top-level port
(``FLW-1092``); with the design limit taken from the pins outside the partitions
(commit ``2ffe2ea``) it found 22 pins over 304 ps and was run again. It sized 45
cells, buffered 5 nets, copied one driver and added 2 hold buffers (53 cells, 125 nets
rerouted), for an estimated setup -4.6 ps and hold +5.1 ps; its route, 3,210 violations
to 0 in seven iterations, took 52 min and read setup -11.6 ps, hold +5.4 ps and 2 slew
misses. The last flavor swap made one swap and left both: setup -11.6 ps, on the
half-line registers of ``u_line_return`` (worst from ``u_bank0/lin_valid`` to
``u_line_return.u_west.half_line[5]``, 13 endpoints, -54.3 ps in all; the round had
already sized up these paths' cells and swapped them to the fastest flavor), and the
slews of 359.4 ps at ``place15675/A`` (a bank output's net) and 334.5 ps at
``_17900_/A`` at SS.

The database after the last swap (33,737 cells) had a whole run (no ``--record``) that
failed ``slack`` (the setup above) and ``electrical`` (the two slews at SS, and one at
TT and FF), with every other check that ended passing (DRC and the mutant draw had not
ended when the session stopped).

Flat timing of that database with runs L13 and L14 (``make signoff-flat-timing``) read
setup +2.3 ps at SS on the same path (``u_bank0/u_line_out.lin_valid`` to
``u_line_return.u_west.half_line[5]``), hold +21.5 ps (SS) and +5.4 ps (FF), and
boundary skew 34.5 to 55.3 ps at SS and 22.9 to 48.7 ps at FF: 38 of 38 items passed.
The 13.9 ps between it and the views were traced to the views: the top read
``u_bank0``'s clock to ``lin_valid`` as 486.3 ps, 1.05 times the view's table value
of 463.2 ps, and the view had been written with the bank's own derates, so the 5%
counted twice on that arc; in the bank alone the path to ``lin_valid`` reads 502.97 ps
with the derates and 479.02 ps without (1.050). The views' delay arcs are now written
without the global derates (commit ``a691895``); the bank's table for ``lin_valid`` at
5.76 fF went from 456.2 to 439.7 ps at SS, and the top read on its own flow timing
setup +5.85 ps at SS, hold +18.3 ps (SS) and +5.4 ps (FF), with the database unchanged.
The ECO stage's early derate of 0.88 on the partitions, which had made up for the same
fault at hold, was removed with it.

The fifth round (``ECO_FIX_ROUND=5``, views of ``a691895``) found the two slews and a
third pin over 95% of the limit, all three on nets whose loads saw more than twice
their driver's slew (359.4 against 110.3 ps on ``net15669``, whose driver the fourth
round had resized), and buffered each halfway (3 cells, 6 nets rerouted); nothing else
was under its margins. Its route, 367 violations to 0 in five iterations, took 44 min (19.4 GB peak) and
read setup +7.1 ps, hold +4.8 ps and no slew miss; the last flavor swap made no swap.

The final database (``make manta_dre-finish``) has 33,740 cells, 4,492.8 um2, 70.5%
utilization and 3.8% SLVT cells, setup +7.1 ps (SS) and hold +18.3 ps (SS) and +4.8 ps
(FF) on the flow's timing (``runs/manta_dre_f18_routed.png``).

Its whole ``signoff run --record`` (four threads, about 2 h 15 min beside revision B's
build and sign-off, DRC the last to end) reads:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2151 s
   PASS  slack        30 of 30 items passed, 2151 s
   PASS  drc          3 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=4492.8 ... power_mw=226.42 period_ns=1.111 setup_slack_ns=0.007082 hold_slack_ns=0.004819 ...
   SIGNOFF PASS manta_dre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passes too: clock slew 59.5 ps at TT, port register skew 34.1 ps at
SS, static drop 0.770% (VDD) and 0.879% (VSS), mutants 27 of 30 and 19 of 20. A first
whole run on the same database had passed ``slack`` and ``electrical`` on every
figure but failed them on their pending rows, under which nothing failed any more; it
was stopped, the rows were removed and the run above was made.

Flat timing with runs L13 and L14 passes 38 of 38 items: setup +3.2 ps at SS
(``u_bank0/u_line_out.lin_valid`` to ``u_line_return.u_west.u_half_gate.cell/ENA``),
hold +21.3 ps (SS) and +4.8 ps (FF), boundary skew 34.8 to 55.5 ps at SS (``u_bank2``
55.5 ps against 55.6) and 22.6 to 48.7 ps at FF. ``make signoff-targets`` passes: SLVT
3.81% at the top and 1.38% in the design, summed drop 1.20% to 1.89%. The scan flush
passes all 35 chains of the final database (the partitions' 6 and 5 as well), but the
order step fails on every chain of the top: its stitching report was written again for
another placement when the flow remade the first stages in a new checkout (see the
README's open items), so F18's stitched order is not checked.
