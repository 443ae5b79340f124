Runs
====

Every run that decided something, in order. Timing is at the SS corner with scan
flip-flops, clock gates, 5% derates, 10% on the SRAM macros and 35 ps of setup
uncertainty, with ideal clocks at placement. The SRAM views are typical only, so
every slack here is an estimate. Utilization counts cells, taps and macros over the
core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - P1
     - ``dre_bank``
     - placement
     - -17.8
     - -22.2
     - not run
     - 0 (trial route)
     - not run
     - 4,164.8
     - 57.1%
   * - P2
     - ``dre_bank``
     - placement
     - -33.4
     - -248.0
     - not run
     - 0 (trial route)
     - not run
     - 4,161.9
     - 57.1%
   * - P1
     - ``dre_ring``
     - placement
     - +33.0
     - 0
     - not run
     - 0 (trial route)
     - not run
     - 3,923.1
     - 51.8%
   * - P3
     - ``dre_ring``
     - placement
     - +71.4
     - 0
     - not run
     - 0 (trial route)
     - not run
     - 4,017.6
     - 52.5%
   * - P3
     - ``dre_bank``, 110 x 192.8 um
     - placement
     - -24.2
     - -44.9
     - not run
     - not run
     - not run
     - 4,177.8
     - 52.4%
   * - P4
     - ``dre_ring``, 54.2 x 192.8 um
     - placement
     - +21.9
     - 0
     - not run
     - not run
     - not run
     - 4,145.6
     - 50.1%
   * - P1
     - ``manta_dre``, 539.2 x 262.4 um
     - placement
     - -47.3
     - -190.7
     - not run
     - not run
     - not run
     - 2,797.2
     - 70.0% with the partitions
   * - C1
     - ``manta_dre``, banks east of the ring mirrored
     - clock tree; global route stopped at pin access
     - +1.2
     - 0
     - +10.0
     - not reached
     - not run
     - 3,251.2
     - 70.3%, SLVT 0.8%
   * - C2
     - ``manta_dre``, all partitions unmirrored
     - clock tree, stopped in hold repair (RSZ-0060)
     - -31.2
     - -31.2
     - -21.8
     - not run
     - not run
     - not written
     - not written
   * - C3
     - ``manta_dre``, as C2
     - global route, its repair stopped
     - -33.7 (tree), -463 (route, before repair)
     - -35.7 (tree)
     - +9.4 (tree)
     - 0
     - not run
     - 3,365.8
     - 70.4%, SLVT 0.8%
   * - F1
     - ``manta_dre``, current RTL
     - detailed route, stopped at 30% of its first iteration
     - +4.0 (tree), -376.0 (route)
     - 0 (tree), -293,817 (route)
     - +9.8 (tree), -181.7 (route)
     - 0
     - 4,415 at 30% of the first iteration
     - 3,412.9
     - 70.4%, SLVT 0.7%
   * - L1
     - ``dre_bank``, RTL 48e953d
     - detailed route, stopped in its second iteration
     - +0.7 (route)
     - 0
     - +9.6 (route)
     - 0
     - 12,126 (first iteration)
     - 4,777.2
     - 55.3%, SLVT 0.7%
   * - L1
     - ``dre_ring``, RTL 48e953d
     - detailed route, stopped in its second iteration
     - +2.4 (route)
     - 0
     - +10.0 (route)
     - 0
     - 10,192 (first iteration)
     - 4,705.7
     - 55.4%, SLVT 0.6%
   * - L2
     - ``dre_bank``, RTL 6f4b2d4
     - detailed route, stopped in its second iteration
     - +3.3 (tree), +0.7 (route)
     - 0
     - +9.1 (tree), +10.0 (route)
     - 0
     - 12,183 (first iteration)
     - 4,643.6
     - 54.6%, SLVT 0.7%
   * - L2
     - ``dre_ring``, RTL 6f4b2d4
     - detailed route and fill; ECO stage stopped
     - +1.4 (global route), -22.5 (extracted)
     - 0 (global route)
     - +10.0 (global route), +3.0 (extracted)
     - 0
     - 0
     - 4,905.0
     - 57.3%, SLVT 0.9%
   * - L3
     - ``dre_bank``, RTL 985243c
     - GDS and a whole sign-off run (open: IR drop, slew)
     - +25.3 (route), +9.2 (sign-off)
     - 0
     - +9.4 (route), +5.2 (sign-off)
     - 0
     - 0 (router and sign-off deck)
     - 4,699.6
     - 54.9%, SLVT 0.7%
   * - L3
     - ``dre_ring``, RTL 985243c, 62.3 um wide
     - GDS and a whole sign-off run (open: clock slew)
     - +25.7 (route), +13.5 (sign-off)
     - 0
     - +9.8 (route), +2.1 (sign-off)
     - 0
     - 0 (router and sign-off deck)
     - 4,914.8
     - 50.1%, SLVT 1.0%
   * - L3 + ECO
     - ``dre_ring``, copy of run L3
     - one ECO round and a whole sign-off run (open: hold)
     - +13.4 (sign-off)
     - 0
     - -4.8 (sign-off)
     - 0
     - 0 (router and sign-off deck)
     - not read
     - 50.1%
   * - L3 + 2 ECO
     - ``dre_ring``, copy of run L3
     - two ECO rounds and a whole sign-off run (only the stale clocks row fails)
     - +14.1 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0 (router and sign-off deck)
     - not read
     - 50.2%
   * - L4
     - ``dre_bank``, RTL 985243c, macro straps 1.08 um apart
     - GDS and a whole sign-off run (open: setup on one output, hold margin)
     - +27.1 (route), -0.4 (sign-off)
     - -0.4 (sign-off)
     - +10.0 (route), +0.3 (sign-off)
     - 0
     - 0 (router and sign-off deck)
     - 4,689.2
     - 54.9%, SLVT 0.8%
   * - F2
     - ``manta_dre``, RTL 985243c, 547 x 266 um
     - GDS and a whole sign-off run (open: slack, slew, clock slew, IR drop)
     - +25.3 (tree), -10.2 (route), -71.6 (sign-off), -134.2 (flat)
     - -18.6 (route), -4,279 (sign-off)
     - +9.9 (tree), -53.1 (route), -85.5 (sign-off), -89.0 (flat)
     - 0
     - 0 (router and sign-off deck)
     - 3,595.4
     - 70.6%, SLVT 2.7%
   * - L6
     - ``dre_bank``, flow of ``02a6495``, ECO stage of ``422eaa7`` and ``06b5517``
     - GDS, two ECO rounds (a DRT-1231 retried), a flavor swap, whole run SIGNOFF PASS
     - +17.8 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0 (router and sign-off deck)
     - 4,765.4
     - 52.7% placed, 55.2% routed, SLVT 0.8%
   * - L5
     - ``dre_ring``, flow of ``02a6495``
     - GDS and whole runs: 28 pass and a stale pending row (removed), then SIGNOFF PASS (29 pass)
     - +5.6 (after the ECO)
     - 0
     - +6.7 (after the ECO)
     - 0
     - 0 (router)
     - 4,912.9
     - 45.3% placed, 50.0% routed
   * - G1
     - ``manta_dre``, run F2's database with the new grid
     - IR drop only
     - not run
     - not run
     - not run
     - not run
     - not run
     - 3,595.4
     - 70.6%
   * - F3
     - ``manta_dre``, spine and taps, L3 views
     - global route
     - +24.6 (tree), -0.3 (route)
     - -0.3 (route)
     - +9.9 (tree), -28.9 (route, FF)
     - 0
     - not run
     - 3,639.9
     - 70.6%, SLVT 3.1%
   * - F4
     - ``manta_dre``, new grid, held roots, balance passes
     - global route, stopped in its setup repair
     - -212 at the start of the route's repair
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
     - not recorded
   * - F5
     - ``manta_dre``, committed settings (new grid, spine rule, one pass on the route), L3 views
     - global route
     - -37.0 (route)
     - -158 (route)
     - -6.4 (SS), -29.1 (FF), route
     - 0
     - not run
     - 3,658.4
     - 70.6%, SLVT 3.0%
   * - F6
     - ``manta_dre``, ring branch loop, views of L5 and L6 (bank before its ECO), ``77bbe81``
     - global route; detailed route stopped in its second iteration
     - +26.4 (tree), -62.2 (route)
     - -1,089 (route)
     - +16.1 and +9.4 (tree), -6.9 (SS) and -22.5 (FF) (route)
     - 0
     - not read at this commit
     - 3,556.4
     - 70.6%, SLVT 2.7%
   * - F7
     - ``manta_dre``, run F6's placement with the trunk on its own row
     - global route
     - -27.2 (route)
     - -174.5 (route)
     - -3.8 (SS) and -22.8 (FF) (route)
     - 0
     - not run
     - 3,558.5
     - 70.6%, SLVT 2.6%
   * - F8
     - ``manta_dre``, run F6's placement, trunk and ring loop off the spine row, ``a143da4``
     - global route
     - +19.9 (route)
     - 0 (route)
     - +8.2 (SS) and -11.4 (FF) (route)
     - 0
     - not run
     - 3,557.7
     - 70.6%, SLVT 2.5%
   * - F9
     - ``manta_dre`` from synthesis, final views of L5 and L6, ``f928d0f``; F9c the same global route with ``06b5517``
     - global route (balance left 55.7 ps); not routed
     - +27.7 (tree), -18.1 (route)
     - -134.2 (route)
     - +14.2 and +9.7 (tree), -46.6 (SS) and -72.2 (FF) (route)
     - 0
     - not run
     - not read
     - 70.7%, SLVT 1.9%
   * - F10
     - ``manta_dre``, run F9's tree database, global route of ``a7a40c5``, detailed route at twelve threads (``b6c2583``)
     - global route (balance left 29.9 ps); detailed route cut off in its second iteration
     - +8.0 (route)
     - not read
     - -34.1 (SS) and -66.0 (FF) (route)
     - 0
     - not run (router at 12,956 violations when cut off)
     - not read
     - 70.7%, SLVT 1.7%
   * - L7
     - ``dre_bank`` rebuilt from the committed flow on a new machine, ``e76c9e8``; ECO retry resumed in a second session
     - GDS, views, whole run SIGNOFF PASS
     - +18.0 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - pass
     - 4,765.6
     - 55.2% (routed)
   * - L8
     - ``dre_ring`` rebuilt from the committed flow on a new machine, ``e76c9e8``
     - GDS, views, whole run SIGNOFF PASS
     - +5.6 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - pass
     - 4,911.9
     - 50.0% (routed)
   * - F11
     - ``manta_dre`` rebuilt from synthesis on a new machine, on the views of the partitions' global routes, global route of ``f06c6db`` (three balance passes); routed again in a second session, read on the final views of L7 and L8
     - routed to the router's limit, final database without ECO; ``signoff run --only timing,layout``
     - +27.1 (tree), +1.8 (route), -36.2 (routed, sign-off)
     - not read
     - +14.6 and +9.9 (tree), +1.7 (SS) and -17.3 (FF) (route), -10.4 (SS) and -26.9 (FF) (routed, sign-off)
     - 0
     - 281 router violations (Rect Only on the clock spine); DRC not run
     - 3,564.2
     - 70.6%, SLVT 1.5%
   * - F12
     - ``manta_dre`` rebuilt from synthesis on the final views of L7 and L8, spine rule on M6 and M7 only, ``3fd0e44``
     - global route (balance left 20.7 ps at SS, 22.3 ps at FF); detailed route in a new session: 0 violations after 9 iterations, 1 h 59 min at 12 threads; ECO stage stopped in its incremental global route (9,390 nets); final database without ECO, ``signoff run --only timing,layout`` and flat timing on the views with input limits
     - +9.2 (route), -42.3 (routed, sign-off), -242.7 (flat)
     - -949.8 (routed, flow report)
     - -23.0 (SS) and -28.0 (FF) (route), -28.7 (SS) and -22.6 (FF) (routed, sign-off and flat)
     - 0
     - 0 router violations, router check passes; DRC not run
     - 3,607.7 (route)
     - 70.6%, SLVT 4.2%
   * - F13
     - ``manta_dre`` rebuilt from synthesis on the views with 100 ps input limits (``7f03713``), three threads
     - global route: 1,535 buffers on 1,116 nets for slew; partition inputs 153.0 ps worst (2,273 ps in F12); detailed route: 0 violations after 8 iterations, 1 h 57 min at 12 threads; ECO stage run twice, the same repairs (3,516 cells, 6,679 nets), the second met DRT-1231 and its retry's route was lost with the machine
     - +27.2 (tree), +24.6 (route)
     - 0 (route)
     - +14.4 and +9.9 (tree), -11.3 (SS) and -38.0 (FF) (route)
     - 0
     - not run
     - 4,064.2 (route)
     - 70.9%, SLVT 1.1%
   * - L9
     - ``dre_bank`` with the port registers balanced after the tree (``PORT_BALANCE``), trial build
     - global route; port registers 226.1 to 268.7 ps at SS (L7: 218.2 to 273.4)
     - +25.8 (route)
     - 0 (route)
     - +9.7 (FF, route)
     - 0
     - not run
     - 4,758.6 (route)
     - 55.2%, SLVT 0.8%
   * - L10
     - ``dre_bank`` with each output's last buffer at its pin (``OUTPUT_BUFFERS_AT_PINS=1``), trial build from L7's floorplan
     - global route; 236 buffers moved, 0 of 630 outputs driven from over 20 um (L7: 162)
     - +26.0 (route)
     - 0 (route)
     - +14.6 (SS) and +9.6 (FF) (route)
     - 0
     - not run
     - 4,730.8 (route)
     - 55.1%, SLVT 0.7%
   * - L11
     - ``dre_ring`` with a core of 1044 sites, ``8077f91``, seven threads
     - GDS, views, whole run: 28 checks pass, ``record`` fails on the two changed outline areas; recorded again, the whole run gives SIGNOFF PASS (29 checks); built again from ``09611bd`` on the next machine, the same figures and SIGNOFF PASS
     - +8.1
     - 0
     - +7.9
     - 0
     - pass
     - 4,915.1
     - 49.9% placed
   * - L12
     - ``dre_bank`` with output buffers at their pins and the port balance, ``8077f91``, seven threads
     - GDS, views, whole run SIGNOFF PASS (29 checks); built again from ``09611bd`` on the next machine, the same figures and SIGNOFF PASS
     - +21.6
     - 0
     - +8.0
     - 0
     - pass
     - 4,732.6
     - 52.7% placed
   * - F14
     - ``manta_dre`` rebuilt from synthesis on the views of runs L11 and L12 (``09611bd``, ECO stage with ``e3fc564``), eight threads, route at twelve
     - tree, global route; detailed route 0 violations after 7 iterations, 50 min; ECO stage (first session stopped on an escaped clock net name): 3,894 cells, 7,098 nets, routed with 0 violations in 54 min, no DRT-1231; GDS; whole run: slack, electrical and clocks open, routing (2 spacing violations), DRC (51 width markers on the spine), ``record`` (run F2's figures) and ``levels`` (its pending row) fail, the rest pass
     - +27.0 (tree), +10.5 (route), -73.6 (final, SS)
     - -4,327 (final, SS)
     - +10.8 and +10.0 (tree), -27.1 (SS) and -46.8 (FF) (route), -5.2 (SS) and -22.9 (FF) (final)
     - 0
     - see the whole run
     - 4,298.8 (final)
     - 70.3%, SLVT 2.3%
   * - F15
     - ``manta_dre`` from F14's tree stage with the spine at the minimum width and double spacing, ECO in two rounds with the partitions' early derate and the setup flavor swap (``1df3f1f``), eight threads, route at twelve
     - global route without overflow (after two trials with triple width stopped or overflowed); detailed route 0 violations after 7 iterations, 49 min; first ECO round 3,204 cells, 6,107 nets, 55 min; second 275 cells, 561 nets, 43 min; flavor swaps 42 (slew) and 107 (setup); GDS; whole run: slack, electrical and ``record`` open, routing, DRC and clocks fail only on their pending rows, the rest pass
     - +27.0 (tree), +22.7 (route), -12.3 (final, SS)
     - -33.3 (final, SS)
     - -9.3 (SS) and -58.1 (FF) (route), -1.4 (SS) and +3.1 (FF) (final)
     - 0
     - clean
     - 4,231.0 (final)
     - 70.3%, SLVT 1.8%
   * - F16
     - ``manta_dre``, a third ECO round judged on the extraction (``flow/common/eco_fix.tcl``, ``c9f92c5``) on run F15's final database, eight threads
     - 91 cells resized, 56 nets buffered, 2 drivers copied, 5 hold buffers; 156 cells changed, 346 nets rerouted, 0 violations in 43 min; whole run (DRC stopped for run F17's): slack and electrical open, the rest pass
     - -18.7 (final, SS; +5.1 predicted)
     - -347.7 (final, SS)
     - met at every corner
     - 0
     - router 0
     - 4,242.3 (final)
     - 70.3%
   * - F17
     - ``manta_dre``, the round changed (``9368ae8``) on run F16's database, then a last flavor swap (``3891717``), eight threads
     - 3 drivers copied (145, 117 and 39 loads), 19 resized, 6 nets buffered, 1 hold buffer; 35 cells changed, 69 nets rerouted, 0 violations in 37 min; flavor swap of 70 cells, no route; whole run SIGNOFF PASS with 29 checks (``--record``), and with 30 checks, ``record`` among them, in a second whole run; flat timing 38 of 38
     - -13.7 (routed), +10.4 (after the swap, SS)
     - 0
     - +3.0 (SS), +6.2 (FF)
     - 0
     - clean
     - 4,246.3 (final)
     - 70.3%, SLVT 1.9%
   * - B1
     - ``manta_dre`` revision B on run F2
     - edited and globally routed; detailed route not finished
     - +13.2 and +11.0 on the two link ready inputs at 611 ps (extraction of the base)
     - not recorded
     - not recorded
     - 0
     - not run
     - 0 added, 138 moved, 7 resized
     - as run F2
   * - B2
     - ``manta_dre`` revision B on run F13 without ECO, views of L7 and L8, ``b6c84ff``
     - routed (0 violations after 8 iterations, eight threads), GDS; whole sign-off run cut off by the machine's shutdown before DRC and LVS
     - -61.4 (sign-off, the base's ``lin_valid``); link inputs at 611 ps: -19.1 (``lnk_rd_req``), +4.3 (``lnk_snp_rsp``)
     - not recorded
     - -17.6 (SS) and -28.5 (FF) (sign-off)
     - 0
     - router 0; DRC not ended
     - 2 added, 137 moved, 7 resized (0.46% of 3%)
     - as run F13
   * - B3
     - ``manta_dre`` revision B on run F17, the link repair by sizes and flavors on the base's extraction (``9368ae8``), eight threads
     - 315 cells sized, 136 descriptor pins and buffers moved 79.872 um; routed (0 violations), GDS, views; whole run: slack and electrical open, the rest pass; flat timing 37 of 38; scan flush 35 of 35
     - -47.7 (sign-off, ``lnk_rd_req_ready``, SS)
     - -113.3 (SS)
     - met
     - 0
     - router 0
     - 0 added, 387 moved, 314 resized (1.17% of 3%)
     - as run F17
   * - B4
     - ``manta_dre`` revision B on run F18 (flow of ``3e53b9c``), eight threads
     - 10 cells sized, 136 descriptor pins and buffers moved 79.872 um; routed (1,424 to 0 in seven iterations), GDS, views; whole run (not ended at the record): slack passes, electrical open (33 pins), the checks that had ended pass
     - +7.1 (sign-off, SS)
     - 0 (SS)
     - +5.4 (FF)
     - 0
     - router 0
     - 1 added, 141 moved, 10 resized (0.42% of 3%)
     - 70.5%, SLVT 3.8%
   * - P5
     - ``dre_bank`` at the RTL of ``b724ea0`` (defect mends), placement, four threads
     - placement on the 194.4 um die at 53.4% (the mends' first form 53.5%), on the 196.56 um die at 53.0%
     - -48.6 (196.56 um die)
     - -2,599.1
     - not run
     - not run
     - not run
     - 4,411.1
     - 53.0% placed
   * - L13
     - ``dre_ring`` built again from the flow of run L11 on a new machine, at the RTL of ``b724ea0`` (the ring's RTL unchanged), seven threads
     - GDS, whole run SIGNOFF PASS (29 checks, ``record`` 19 of 19 against run L11's figures)
     - +8.1
     - 0
     - +7.9
     - 0
     - pass
     - 4,915.1
     - as run L11
   * - L14
     - ``dre_bank`` at the RTL of ``b724ea0`` on the 196.56 um outline, flow of ``6b0c90a``, seven threads
     - GDS; whole run 27 passed, ``ir`` (a VDD feed-point row above the last strap) and ``record`` (run L12's figures) failed; second whole run with the feed points of ``scripts/power_sources.py`` bounded by the core, with ``--record``: 28 passed (drop 0.43% and 0.35%), ``record`` wrote run L14's figures and failed only on its pending row; third whole run (commit ``5aada81``): SIGNOFF PASS, 29 checks, ``record`` 19 of 19
     - +9.5
     - 0
     - +7.9
     - 0
     - pass
     - 4,987.9
     - 53.0% placed
   * - F18
     - ``manta_dre`` at the RTL of ``02320a3`` and ``b724ea0`` on runs L13 and L14, flow of ``08f2b45`` with the ECO stage of ``5f461e6``, ``2ffe2ea`` and ``a691895`` (views without the double derate from round 5 on), eight threads, detailed route at twelve
     - routed with no violation (17,275 to 0 in seven iterations); ECO rounds 1 and 2 (2,049 and 170 cells), flavor swap (59 slew, 789 setup), rounds 3, 4 and 5 on the extraction (247, 53 and 3 cells; round 4 first stopped on FLW-1092, fixed in ``2ffe2ea``), last swap (none), every route 0 violations; GDS; whole run with ``--record``: SIGNOFF PASS, 29 checks; flat timing 38 of 38; scan flush 35 of 35 (order step fails, stitching report overwritten)
     - -49.8 (routed, before ECO); -81.8, -75.2, -45.5, -11.9, -11.6 after each step on the old views; +5.85 on the new views; +7.1 (final, SS)
     - 0 (final)
     - -30.7 (SS, before ECO); +18.3 (SS) and +4.8 (FF) (final)
     - 0
     - router 0
     - 4,492.8 (final)
     - 70.5%, SLVT 3.8%

   * - P6
     - ``dre_bank`` with the rate mends (six fill buffers on three line stores), placement, four threads
     - placement on the 196.56 um die at 52.6% (a fetch queue of 8 instead of 6: 53.1%); 10,351.7 um2 synthesized with macros (10,391.9 before)
     - +33.4
     - 0
     - not run
     - not run
     - not run
     - 4,342.5
     - 52.6% placed

   * - L16
     - ``dre_ring`` with the rate mends (event queue of 4, fetch credits 6), flow of ``77f5fa2``, seven threads
     - GDS, router 0 violations; placed at 51.4% against 50% within 1 point (open), so its core must widen; whole run not made
     - +7.1 (final, flow)
     - 0
     - +15.0 (SS), +7.9 (FF)
     - 0
     - router 0
     - 5,067.0 (final)
     - 51.4% placed, 56.6% final
   * - L15
     - ``dre_bank`` with the rate mends, flow of ``77f5fa2``, seven threads
     - GDS, router 0 violations after the route and after the ECO route; placed at 52.6%; whole run not made
     - +25.2 (global route); +10.0 (final, flow)
     - 0
     - +16.8 (SS), +7.5 (FF) (final, flow)
     - 0
     - router 0
     - 4,808.4 (final)
     - 52.6% placed (P6)

Records
-------

.. toctree::
   :maxdepth: 1

   synthesis_counts
   partition_placement
   bank_layout
   ring_layout
   top_placement
   top_clock_tree
   top_route
   top_power_grid
   top_clock_distribution
   top_revb
   mutants
   protocol_models
   throughput
   throughput_rings
   rtl_defects
   rate_mends
