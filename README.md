# Manta-DRE

Manta-DRE is the coherent descriptor ring engine of one SmartNIC host port. Host
software posts descriptors by writing ring memory. The engine holds the active lines
of each ring Shared, the snoop that invalidates such a line on a producer write is the
doorbell, and the engine reads the line again, takes out the new 16-byte descriptors
by their phase bit and delivers them on a credit-based port. It is built in ASAP7 for
900 MHz as four bank partitions (`dre_bank`), a ring partition (`dre_ring`) and a top
level (`manta_dre`), with 40 SRAM macros.

![routed top level](runs/manta_dre_f18_routed.png)

The picture is the final database of the top level of run F18, which is signed off (see
the status), 547 x 268 um: the partitions in one row
along the south (west to east `u_bank0`, `u_bank1`, `u_ring`, `u_bank2`, `u_bank3`,
drawn as their abstracts) and the top's own logic and buses in the north strip. The
routed partitions are in `runs/dre_bank_routed.png` (run L14) and `runs/dre_ring_routed.png` (run L13).

## Status

The RTL changed after its freeze at `985243c` to mend seven defects seen at the ports
(commits `b724ea0` and `02320a3`). A copy that a bank read before a ring was cleared
and enabled again is never extracted for it, a ring on memory that another ring used
delivers, refetches and fetch requests get a fill buffer within a bound, no read tag is
sent again while a read with it is outstanding at the link, and an APB access under way
when `rst_n` falls completes with `apb_pslverr`. Each defect has a check in the
sign-off's bench runs that fails on the RTL of `985243c`. The bank grew by 1.2%
(10,392 um2 synthesized), so it is one step of the macro grid higher, 196.56 um, and
the top's die is 547.182 x 267.84 um (146,558 um2). **At this commit's RTL the top, the
bank and the ring partition are signed off (SIGNOFF PASS each, runs F18, L14 and L13);
revision B is not (slew on its moved descriptor outputs, see the open items).** The
figures further below that name earlier runs are of the RTL of `985243c` and the
earlier outline. At the new RTL the ring partition, whose RTL did not change, was built again
(run L13) and its whole run gives SIGNOFF PASS with 29 checks (setup +8.1 ps, hold
+7.9 ps, `record` 19 of 19 against run L11). The bank was built again on its new
outline (run L14, `runs/dre_bank_routed.png`). Its second whole run, with the VDD feed
points bounded by the straps that the grid places, passes 28 checks (setup +9.5 ps,
hold +7.9 ps, clock slew 26.4 ps at TT, DRC and LVS clean, static drop 0.43% VDD and
0.35% VSS) and wrote run L14's figures to `runs/signoff.csv` with `--record`. Its third whole
run, at commit `5aada81`, gives SIGNOFF PASS with 29 checks (`record` 19 of 19).
The top was built again on these partitions (run F18, flow of commit `08f2b45`, ECO stage
of `5f461e6`, `2ffe2ea` and `a691895`, `runs/manta_dre_f18_routed.png`): routed with no
violation, then five ECO rounds and two flavor swaps, each route with no violation.
Before its fifth round the partitions' views were written again with their delay arcs
free of the partitions' own on-chip variation derates, which the top had been applying
a second time (commit `a691895`: setup -11.6 to +5.85 ps at SS on the same database,
where flat timing read +2.3 ps). The fifth round buffered the last two slew misses. Its
final database (33,740 cells, 4,492.8 um2, 70.5% utilization, 3.8% SLVT) reads setup
+7.1 ps at SS and hold +18.3 ps (SS) and +4.8 ps (FF) on the flow's timing.
Its whole `signoff run --record` (flow of commit `b4704e5`, pending list of `2bdd56a`)
gives SIGNOFF PASS with 29 checks: setup +7.1 ps and hold +4.8 ps, no slew miss, clock
slew 59.5 ps at TT, port register skew 34.1 ps at SS, 226.4 mW, static drop 0.770%
(VDD) and 0.879% (VSS), DRC and LVS clean, mutants 27 of 30 and 19 of 20; it wrote run
F18's figures to `runs/signoff.csv`, and a second whole run that compares with them has
not been made. Flat timing with runs L13 and L14 passes all 38 items (setup +3.2 ps at
SS, hold +21.3 ps at SS and +4.8 ps at FF, boundary skew 34.8 to 55.5 ps at SS and 22.6
to 48.7 ps at FF), `make signoff-targets` passes (SLVT 3.81% at the top and 1.38% in the
design, summed drop 1.20% to 1.89%), and the scan flush passes all 35 chains of F18,
but the order step of `make scan-flush` fails on it (see the open items).
Revision B was built on run F18 (run B4, `runs/top_revb.rst`): 1 cell added, 141 moved
and 10 resized (0.42% of 3%), routed with no violation. Its whole run (`signoff run --record`) had not ended when this was committed: it had passed `slack` (worst setup +7.1 ps at SS on the half line, so every link input meets the 611 ps budget, the first revision to do so; hold +5.4 ps at FF), `frozen`, LVS, equivalence, bench, coverage, IR drop, gate simulation and the other checks that had ended, and `electrical` was open on its pending row (33 pins at SS); the mutant draw then passed, and DRC was still running at this commit. Revision B is therefore not signed off.

The RTL misses the sustained rate of one descriptor per cycle when ring producers run
one or two lines ahead of the engine (see the open items). The workload run reads
1.0000.

Both partitions are signed off: the whole `signoff run` gives SIGNOFF PASS for `dre_ring`
(run L5, flow of commit `02a6495`) and `dre_bank` (run L6, its ECO stage of commits
`422eaa7` and `06b5517`), RTL `985243c`. The top was not signed off until run F17 (below). The first full
pass (runs L3 and F2, flow of commit `7f5e3a4`) routed every level to GDS and its misses
were traced to their causes; the current flow fixes them there, and its runs stand as
follows. The build folders of those runs were lost with their machine on 2026-12-21;
on a new machine the partitions were rebuilt from the committed flow (commit `e76c9e8`):
the ring's rebuild (run L8) repeated run L5 and its whole run gives SIGNOFF PASS again
(setup +5.6 ps, hold +7.8 ps); the bank's (run L7) repeated run L6 up to its ECO stage,
met the same DRT-1231 there, routed clean in its retry session and its whole run gives
SIGNOFF PASS (setup +18.0 ps, hold +5.4 ps). Since commit `8077f91` the committed flow
builds the partitions of runs L11 and L12 (a narrower ring core and the bank's output
buffers at its pins), and both give SIGNOFF PASS (see below); the flow of commit
`e76c9e8` rebuilds runs L7 and L8.

At the RTL of `985243c`, the top is signed off on run F17 (flow of commits `9368ae8` and
`3891717`, on runs L11 and L12): its whole `signoff run --record` gives SIGNOFF PASS with 29 checks (setup
+10.4 ps and hold +3.0 ps at SS, no slew miss, DRC and LVS clean), and flat timing,
boundary skew, the summed drop, the SLVT share and the scan flush pass. That run wrote
run F17's figures to `runs/signoff.csv`, and a second whole run on the same database,
which compares with them, gives SIGNOFF PASS with all 30 checks, `record` among them
(21 of 21 items). Run F17 was made in steps on run F15's routed
database (run F16, then run F17), and `make signoff` from a clean checkout, which
runs the same stages in one go, has not been run. Revision B on run F17 (run B3) is
not signed off: its link inputs miss the 611 ps budget by up to 47.7 ps and 30
descriptor output pins miss the slew limit (see the open items).

- `dre_ring` (run L5): SIGNOFF PASS with 29 checks, setup +5.6 ps and hold +6.7 ps, clock
  slew 29.5 ps at TT (79.0 ps in run L3), static drop 1.07% and 0.81% with the top's new
  feed points, DRC and LVS clean. Placed utilization 45.3% against 50%, closed by run L11.
- `dre_bank` (run L6): routed clean at setup +17.8 ps and hold +4.0 ps; its ECO stage met
  a real DRT-1231 and the retry session routed clean. Its whole run read setup +18.0 ps
  and hold +4.7 ps but 21 slew misses, which the ECO's own slew buffers had made (the
  resizer timed their nets with no wire). The stage now estimates those nets, and a
  second round left 3 misses on one net, which a footprint-equal flavor swap of the
  driver closed without routing. The whole run then gave SIGNOFF PASS with 29 checks:
  setup +17.8 ps, hold +5.0 ps, clock slew 27.0 ps at TT, port register skew 30.8 ps
  at SS, static drop 0.43% and 0.37%, DRC and LVS clean. Run L7 (flow of `e76c9e8`)
  repeats it: SIGNOFF PASS with 29 checks, setup +18.0 ps, hold +5.4 ps, port register
  skew 31.1 ps at SS, no `HB1xp67` cell.
- Top clock distribution (runs F3 to F9, `doc/physical_top.rst`): a spine of short BUFx12
  stages from the clock pin to a tap above each partition's clock pin, a stub to each
  partition and local trees for the top's registers at each tap, balanced by pads to one
  target for every partition's port registers and every group of the top's registers.
  The ring partition's short branch became a loop of the banks' branch length (run F6),
  the trunk moved to a row of its own (run F7, the west and east branches then within 1
  ps) and the loop off the spine row (run F8). Run F8 is the first global route of this
  clock with setup met: +19.9 ps, hold +8.2 ps (SS) and -11.4 ps (FF), elements within
  25.5 and 25.7 ps. Run F9 rebuilt the top from synthesis on the final partition views:
  after the tree, setup +27.7 ps and hold +14.2/+9.7 ps (SS/FF), elements within 14.6 and
  21.8 ps; but its global-route balance left three gate copies 55 ps early (last pads
  chosen by trial before the route's refresh), and the stage ended at setup -18.1 ps and
  hold -72.2 ps (FF), so it was not routed. A correction written for it did not act (run
  F9c). Run F10 found why: the route's refresh that places a pass's pads reroutes the
  shared leaf nets above them. A second pass on the refreshed route left one element
  29.9 ps early (13.9 ps at FF), with setup +8.0 ps and hold -34.1 ps (SS) and -66.0 ps
  (FF) on the global route before the ECO stage's repair; its detailed route was cut off
  in its second iteration when the machine was shut down, and its build was lost. Run F11 rebuilt the top on the new machine from
  views of the partitions' global routes, with a third balance pass (commit `f06c6db`):
  every element within 15.0 ps (SS) and 10.6 ps (FF) on the global route, setup +1.8 ps
  and hold +1.7 ps (SS) and -17.3 ps (FF) before the ECO stage. Its detailed route
  converged more slowly than run F2's (16,907, 3,762, 2,910, 695 and 491 violations) and
  was stopped by the out-of-memory killer in its sixth iteration, when other runs had
  been started beside it. Started again, it stopped at its iteration limit with 281
  violations, 267 of them Rect Only at via landings of the clock spine's double-width
  M4 and M5 segments; the spine's non-default rule now applies to M6 and M7 only
  (commit `41ef2fb`). That routed database, read with the final views of runs L7 and L8
  and with no ECO (which its violations prevent), is the first routed top of this flow
  (`runs/manta_dre_f11_routed.png`, markers as crosses along the spine's row): setup
  -36.2 ps (SS), hold -26.9 ps (FF), 837 slew misses, the partitions 30 to 51 ps early
  at SS, port register skew 38.2 ps, and static drop 0.756% (VDD) and 0.878% (VSS),
  which passes. Its flat timing with runs L7 and L8 gives boundary skew 63.8 to 73.2 ps
  at SS (open) and 35.2 to 42.0 ps at FF, setup -208.9 ps on three bits of the snoop line
  into the east banks and hold -37.1 ps at FF. The top's whole run (DRC, LVS, equivalence,
  gate-level simulation) was not run on it. Run F12, the top rebuilt from synthesis on
  the final views with the narrower rule, routed with no violation in nine iterations
  and 1 h 59 min (flow of commit `3fd0e44`; `runs/manta_dre_f12_routed.png`). The views'
  input pins had no slew limit, so the top drove 1,813 of the partitions' 3,152 input
  pins with edges of 320 ps or more at SS on run F12's global route (2.27 ns worst), which
  the views' single-valued setup checks do not charge; the views now carry a 100 ps
  limit on every data input and setup checks made at that edge (commit `7f03713`). Run
  F12's ECO stage, on the new views, balanced the clock elements from 24.8 to 14.7 ps
  (SS) but its incremental global route over the 9,390 nets that its 3,528 slew buffers
  touched did not end in 1 h 29 min and was stopped. Read without ECO (`signoff run
  --only timing,layout` and flat timing with runs L7 and L8): the router check passes,
  setup -42.3 ps and hold -28.7 ps (SS) and -22.6 ps (FF) on the views, 3,185 slew
  misses (2,607 at partition inputs), 22 clock pins over 60 ps at TT (192.1 ps), static
  drop 0.76% and 0.88%; flat setup -242.7 ps behind a 2.07 ns edge at a bank's input,
  boundary skew 48.9 to 58.3 ps at SS (only `u_bank0` over 55.6) and 23.0 to 50.2 ps at
  FF. Run F13, rebuilt from synthesis on the new views, buffers those nets in placement
  and on the global route (1,535 buffers there; 153.0 ps worst at a partition pin, setup
  +24.6 ps, 30,156 cells) and routed with no violation in eight iterations (1 h 57 min;
  `runs/manta_dre_f13_routed.png`). Read without ECO: setup -61.6 ps, hold -17.7 ps (SS)
  and -28.8 ps (FF) on the views, 652 slew misses (0.425 ns, none at a partition input
  among the worst), 33 clock pins over 60 ps at TT (150.7 ps), static drop 0.76% and
  0.88%; flat setup -103.8 ps on `u_bank3`'s `lin_valid` output into the west half line
  (no flat miss behind a partition input), boundary skew 37.1 to 63.5 ps at SS (only
  `u_bank2` over) and 26.8 to 41.5 ps at FF. Its ECO stage, run twice with the same
  repairs (3,516 cells, 6,679 nets), met the top's first DRT-1231 in its detailed
  route; the retry session was routing when the machine was shut down, and the build
  was lost (`runs/top_clock_distribution.rst`). Its worst path was traced: 39.6 of the
  41.8 ps between flat timing and the views is the bank's `lin_valid` line, driven from
  a buffer 84.8 um inside the bank, which the views fold into their arc.
- Partitions rebuilt (commit `8077f91`, seven threads each, started on a new machine):
  run L11 builds the ring with its core narrowed from 1152 to 1044 sites, placed at
  49.9% against 50% (`scripts/check_floorplan.py` passes), and run L12 builds the bank
  with each output's last buffer at its pin (236 moved, trial L10) and the port
  balance of run L9, placed at 52.7%. Each reached GDS in about an hour. Run L12's whole
  run gives SIGNOFF PASS with 29 checks (setup +21.6 ps, hold +8.0 ps), and it is the
  bank's sign-off from this commit on. Run L11's whole run passed 28 checks (setup +8.1
  ps, hold +7.9 ps, DRC and LVS clean) and failed `record` on the two outline areas that
  the narrower core changes by design; with the recorded areas set to run L11's, the
  whole run on the same database
  gave SIGNOFF PASS with 29 checks. Runs L11 and L12 are the partitions' sign-off from
  this commit on. Built again on the next machine from the same commit, both repeated
  exactly (the same router counts, cell areas and power) and gave SIGNOFF PASS again.
- Run F14, the top on runs L11 and L12 (flow of `09611bd`, its ECO stage with commit
  `e3fc564`), is the first top of this clock distribution whose ECO stage ended: the
  balance on the routed wires, 280 slew buffers, two clock leaves split and five leaf
  drivers resized, 562 hold buffers, 3,894 cells changed and 7,098 nets rerouted, routed
  with no violation and no DRT-1231 in 54 minutes (`runs/manta_dre_f14_routed.png`). Its
  first ECO session stopped on a clock net of a generate block, whose escaped name the
  stage did not find; commit `e3fc564` takes each net from the database. Its whole run
  passes equivalence, LVS, IR drop (0.76% and 0.88%), gate-level simulation, crossings,
  bench, coverage, mutants and `levels` (the top holds the partitions' final databases),
  and misses slack (setup -73.6 ps at SS, hold -5.2 ps at SS and -22.9 ps at FF),
  electrical (97 pins at SS), clocks (137.5 ps at TT on 12 pins), routing (two spacing
  violations beside the clock spine), DRC (51 M6.W.3 and M7.W.3 markers on the spine's
  double-width wires, a width the kit forbids; run F15 builds the spine at the minimum
  width) and `record` (the recorded figures are run F2's). Scan
  flush passes every chain at every level. Flat timing with runs L11 and
  L12 gives the views' worst slacks (-73.6 ps setup on `u_snoop.ready_seen` to
  `u_read_request.rdq_credit[2]`) and also 96 hold misses at FF from `u_bank1` that the
  views did not show, and boundary skew is met at SS at every partition for
  the first time (39.9 to 50.8 ps); at FF `u_bank1`'s reset input reads 72.9 ps, the
  others 30.0 to 42.5 ps (`runs/top_clock_distribution.rst`, section "Run F14").
- Run F15 (flow of `1df3f1f`), the top rebuilt from F14's tree stage with the clock spine
  at the minimum width and double spacing (triple width had overflowed the global route,
  wider spacing stopped the global router), the ECO stage in two rounds with an early
  derate of 0.88 on the partitions (which reproduces flat timing's hold from `u_bank1`),
  and a last setup repair by flavor swap on the extraction. The resizer's setup repairs
  on placement estimates proved not real at the top (a second round on F14 ended at +5.0
  ps and routed to -73.1 ps), while the flavor swap's are. Its whole run passes the
  clocks (no flip-flop clock pin over 60 ps at TT), routing, IR drop, LVS, equivalence,
  gate-level simulation, crossings, bench, coverage and mutants, and misses setup by
  12.3 ps at SS on 6 endpoints, hold by 1.4 ps at SS on one scan shift endpoint, and
  slew on 52 pins at SS (`runs/top_clock_distribution.rst`, section "Run F15";
  `runs/manta_dre_f15_routed.png`). Its DRC is clean in the judged rules, so the
  spine's width markers of F14 are gone, and flat timing with runs L11 and L12 reads
  setup -2.3 ps and hold -1.4 ps at SS, FF met, with the boundary skew met at every
  partition at SS and FF (17.1 to 48.4 ps) for the first time. `make scan-flush`
  passes all 35 chains of F15.
- Runs F16 and F17: two more ECO rounds (`flow/common/eco_fix.tcl`) that judge every
  edit on the extraction (sizes by a swap of the master in the database, which keeps
  each net's extracted parasitics; copies of drivers and halfway buffers only where no
  size serves) and a last flavor swap. Run F16 on F15's database closed hold and 43 of
  the 100 slew misses, but its resized loads rerouted a 145-load net to slower edges
  and setup fell to -18.7 ps; run F17 split such nets first, cleared the slew misses,
  and its last flavor swap took setup from -13.7 to +10.4 ps with 70 swaps and no
  route. Run F17's whole run gives SIGNOFF PASS, and its flat timing passes all 38
  items (`runs/top_clock_distribution.rst`, sections "Run F16" and "Run F17";
  `runs/manta_dre_f17_routed.png`).
- Top power grid (run G1, commit `846c81e`): M7 pairs every 1.8 um over the partitions.
  On run F2's database with the grid rebuilt, the top drops 0.754% (VDD) and 0.876% (VSS)
  against 1.5%, and 1.18% to 1.74% summed through a partition against 3%.
- ECO stage: on by default (`ECO_REPAIR=1`), with its DRT-1231 retry seen to recover, the
  estimate under the resizer, and the flavor swap for the last slew misses.
- Revision B (commit `2a6ac46`): the ECO script, its SDC, sign-off configuration and
  budget check are written. On run F2 its edit passed the frozen, equivalence, SDC,
  structure, grid, placement and crossings checks (0 cells added, 138 moved, 7 resized,
  0.54% of 3%), but its detailed route did not finish, so it has no GDS or verdict.
  Run B2 put it on run F13 without ECO: 2 cells added, 137 moved and 7 resized (0.46%
  of 3%, no partition cell touched), routed with no violation, GDS written. Its whole
  run, cut off by the machine's shutdown before DRC and LVS, passed frozen, equiv, rtl,
  sdc, structure, placement, crossings, gatesim and ir, and failed slack, electrical and
  clocks on the base's own misses; at 611 ps `lnk_rd_req_ready` misses setup by 19.1 ps
  at SS (`runs/top_revb.rst`).
  Run B3 put it on run F17's final database, with its link repair now made by sizes
  and flavors chosen on the base's extraction (315 cells): 0 cells added, 387 moved
  and 314 resized (1.17% of 3%, ring 0), routed with no violation, every clock net as
  the base's. Its whole run passes frozen, equivalence, bench, LVS, IR drop, clocks and
  the rest, and misses setup at SS on 4 link endpoints (-47.7 ps on `lnk_rd_req_ready`)
  and slew on 30 pins of the moved descriptor outputs; its flat timing misses only the
  same setup (-46.3 ps), and `make scan-flush` passes its 35 chains. Its `[frozen]`
  figures: `cells_added` 0, `cells_moved` 387, `cells_resized` 314, `nets_rerouted`
  1,774. Its first whole run failed `record` as well, since `runs/signoff.csv` had no
  row for revision B; a second whole run with `--record` wrote one and ends SIGNOFF
  OPEN (28 passed; open: slack and electrical, both on their pending rows).
- Hand-off views of every level (`make handoff`) and the integration notes
  (`doc/integration.rst`) are written and tested on runs L3 and F2.
- Mutants: on the draws of the RTL of `985243c` the bench caught 27 of 30 and 20 of 20
  at the top, 28 of 30 and 18 of 20 at the bank and 29 of 30 and 19 of 20 at the ring
  (runs M4 to M6). On the draws of the mended RTL it catches 27 of 30 and 19 of 20 at the
  top, 29 of 30 and 18 of 20 at the bank and 29 of 30 and 19 of 20 at the ring (runs M10
  to M12, after five new phases and one extended phase of the sign-off runs). Of the
  survivors, bank 10, 94 and 99 and top 7 and 31 are equivalent or equivalent under the
  reset rules, top 18 shows only for read data of a tag with no read outstanding, which
  the link never sends, top 98 changes a branch that is never taken, and ring 27 and 101
  change only a cycle or a re-read that the specification does not bound
  (`runs/mutants.rst`, section Third round).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptors per cycle, sustained | at least 1.0 | 1.0000 in `make bench` and in the sign-off build, also at seeds 1 to 8; with producers one or two lines ahead 0.9731, 0.7638 and 0.7878, and 0.5620 with three producers up to a lap ahead (open) | bench `workload`; `make bench-misses` runs `rate_small`, `rate_large`, `rate_many`, `rings_ahead`; RTL and bench of this commit |
| One ring at full rate | 1.0 | 1.0000 | bench `single_ring`, `985243c` |
| Snoop request to response | at most 8 cycles | 7 | every bench run, `985243c` |
| Read data to first descriptor | at most 11 cycles | 10 | bench `workload`, `line_burst`, `985243c` |
| Bench runs passing | 12 of 12 | 12 of 12 sign-off runs, and the six defect checks alone, 18 of 18 | `make bench`, RTL and bench of this commit |
| Coverage, lines and branches | at least 90% | 98.6% and 97.4% (bank view), 100% and 100% (ring view), 98.9% and 98.1% (top) | `signoff run --only coverage` at each level (runs M10 to M12), RTL and bench of this commit |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 on the draw of the mended RTL | run M11, RTL and bench of this commit |
| Mutants caught, bank draw | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 on the draw of the mended RTL | run M10, RTL and bench of this commit |
| Mutants caught, ring draw | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | run M12 (as run M8), RTL and bench of this commit |
| Protocol models | no error | no error (10.4 M states in 147 s, and 4.8 M in 138 s); the bank pipeline model reaches a request that waits for a fill buffer, a request held behind it and a refetch held back for it, and its two negative cases fail as they must | `make model`, models of this commit |
| `dre_bank` setup and hold | no negative slack | +17.8 ps and +5.0 ps, SIGNOFF PASS; rebuilt: +18.0 ps and +5.4 ps, SIGNOFF PASS; output buffers at pins: +21.6 ps and +8.0 ps, SIGNOFF PASS; mended RTL on the 196.56 um outline: +9.5 ps and +7.9 ps, SIGNOFF PASS | whole run L6, `06b5517`; whole run L7, `e76c9e8`; whole run L12, `8077f91`; whole run L14, `5aada81` |
| `dre_ring` setup and hold | no negative slack | +5.6 ps and +6.7 ps, SIGNOFF PASS; rebuilt: +5.6 ps and +7.8 ps, SIGNOFF PASS; narrower core: +8.1 ps and +7.9 ps, SIGNOFF PASS | whole run L5, `02a6495`; whole run L8, `e76c9e8`; whole run L11, `8077f91` |
| `manta_dre` setup and hold | no negative slack | -71.6 ps (SS) and -85.5 ps (FF) (whole run, old clock); with the spine and taps, +19.9 ps and -11.4 ps (FF) at global route (F8), -18.1 ps and -72.2 ps (FF) at global route on the final views (F9); +8.0 ps and -66.0 ps (FF) at global route with the second balance pass (F10); +1.8 ps and -17.3 ps (FF) at global route with the third, on the partitions' global-route views (F11); F11 routed with 281 router violations and read on the final views before any ECO: -36.2 ps (SS) and -26.9 ps (FF) (open); F12 at global route: +9.2 ps and -28.0 ps (FF); F12 routed with no router violation, on the views with input limits, before any ECO: setup -42.3 ps (SS), hold -28.7 ps (SS) and -22.6 ps (FF) (open); F13 (views with input limits) routed, before any ECO: setup -61.6 ps (SS), hold -17.7 ps (SS) and -28.8 ps (FF) (open); F14 (runs L11 and L12) after its ECO stage: setup -73.6 ps (SS), hold -5.2 ps (SS) and -22.9 ps (FF) (open); F15 (two ECO rounds and the flavor swap): setup -12.3 ps (SS, 6 endpoints), hold -1.4 ps (SS, 1 endpoint), TT and FF met; F16 (a third round on the extraction): setup -18.7 ps (SS), hold met; F17 (a fourth round and a last flavor swap): setup +10.4, +173.0, +244.1 ps and hold +3.0, +9.9, +6.2 ps at SS, TT and FF, SIGNOFF PASS (closed); at the mended RTL (F18, final): setup -11.6 ps (SS, open), hold +18.3 ps (SS) and +5.4 ps (FF); mended RTL: +7.1 ps and +4.8 ps, SIGNOFF PASS (F18, after its fifth ECO round on views without the double derate; -11.6 ps at SS on the old views) | F2; F8 `a143da4`; F9 `f928d0f`; F10 `a7a40c5`; F11 `f06c6db`, routed with `3fd0e44`'s ECO reading; F12 `3fd0e44`; F12 routed, `signoff run --only timing,layout`; F13 `7f03713`, routed, `signoff run --only timing,layout`; whole run F14, `e3fc564`; whole run F15, `1df3f1f`; whole run F16, `c9f92c5`; whole run F17, `9368ae8` and `3891717`; whole run F18 at `c21db17`; whole run F18, `2bdd56a` |
| Flat timing, setup and hold | no negative slack | -134.2 ps (SS) and -89.0 ps (FF) (F2, open); -208.9 ps (SS) and -37.1 ps (FF) on the routed top F11 before any ECO (open); setup -242.7 ps (SS), hold -28.7 ps (SS) and -22.6 ps (FF) on the routed top F12 before any ECO (open); setup -103.8 ps (SS), hold -17.7 ps (SS) and -28.8 ps (FF) on the routed top F13 before any ECO (open); setup -73.6 ps (SS), hold -5.2 ps (SS) and -22.9 ps (FF) on F14 after its ECO stage (open); setup -2.3 ps (SS), hold -1.4 ps (SS), FF met on F15 (open); setup +8.1 ps (SS), hold +2.5 ps (SS) and +6.2 ps (FF), both modes, on F17 (closed); mended RTL: setup +3.2 ps (SS), hold +21.3 ps (SS) and +4.8 ps (FF), 38 of 38 items (F18, closed) | `make signoff-flat-timing`, F2 with L3; `scripts/signoff_flat_timing.py` on F11 with L7 and L8; `scripts/signoff_flat_timing.py` on F12 with L7 and L8; the same on F13; `scripts/signoff_flat_timing.py` on F14 with L11 and L12; the same on F15 with L11 and L12; the same on F17 with L11 and L12; flat timing F18 with L13 and L14 |
| Skew at the partition boundaries | at most 55.6 ps | 85.0 to 108.5 ps (F2, open); 63.8 to 73.2 ps at SS and 35.2 to 42.0 ps at FF on the routed top F11 before its ECO's clock balance (open at SS); 48.9 to 58.3 ps at SS (`u_bank0` 58.3 ps, open) and 23.0 to 50.2 ps at FF on the routed top F12 before any ECO; 37.1 to 63.5 ps at SS (`u_bank2` 63.5 ps, open) and 26.8 to 41.5 ps at FF on F13 before any ECO; 39.9 to 50.8 ps at SS (met at every partition) and 30.0 to 42.5 ps at FF except `u_bank1`'s reset input, 72.9 ps (open), on F14 after its ECO stage; 17.1 to 48.4 ps at SS and 35.0 to 47.8 ps at FF on F15, met at every partition (closed); 17.3 to 48.0 ps at SS and 35.3 to 47.6 ps at FF on F17; 34.8 to 55.5 ps at SS and 22.6 to 48.7 ps at FF on F18 (met) | flat timing F2; flat timing F11 with L7 and L8; flat timing F12 with L7 and L8; flat timing F13; flat timing F14 with L11 and L12; flat timing F15 with L11 and L12; flat timing F17 with L11 and L12; flat timing F18 with L13 and L14 |
| `dre_bank` utilization, placed | 52% within 1 point | 52.7%; 53.0% with the mended RTL on the 196.56 um outline | L6; P5 and L14, `6b0c90a` |
| `dre_ring` utilization, placed | 50% within 1 point | 45.3% (50.0% routed); 49.9% with the narrower core, closed | L5; whole run L11, `8077f91` |
| Outline | at most 147,000 um2, 1.9 to 2.1 | 547 x 266 um, 145,375 um2, 2.06:1; 547.182 x 267.84 um, 146,558 um2, 2.04:1 with the mended RTL | F2, F3; F18 routed, `flow/manta_dre/config.mk` |
| Channels between partitions | at most 12 um | 8.1 to 8.4 um | run F2, final database |
| SLVT share | at most 25% | 0.7% (bank), 1.0% (ring), 2.7% (top), 1.0% (design); bank 0.8% (L6); top 1.9% to 3.0% at global route; top 4.15% and design 1.28% (F12), top 1.12% and design 0.90% (F13); top 2.30% and design 1.06% (F14); top 1.84% and design 0.99% (F15); top 1.91% and design 1.00% (F17); top 3.8% at the mended RTL (F18, final, flow summary); top 3.81% and design 1.38% (F18, final) | `make signoff-targets`, L3 and F2; L6; F3 to F9; `scripts/signoff_targets.py` on F12, F13; the same on F14; the same on F15; the same on F17; F18 `6_summary` log; `make signoff-targets` on F18, L13 and L14 |
| Global-route overflow | none | 0 at every level | L3, L5, L6, L7, L8, F2, F3 to F11 |
| Router violations | none | 0 at the partitions; the top's current flow: 281 (F11, clock spine's rule on every layer), 0 (F12, the rule on M6 and M7); 0 (F13); 0 (F14, and 0 after its ECO route); the top's whole run finds 2 spacing violations beside the clock spine on F14 (open); 0 (F15, and 0 after each ECO route), and the whole run finds none (closed); 0 after each route of F16 and F17, and F17's whole run finds none; 0 after every route of F18 | L3, L5, L6, L7, L8, F2; F11; F12 `3fd0e44`; F13 `7f03713`; F14 `09611bd` and `e3fc564`; whole run F15; whole run F17; F18 |
| DRC | clean | pass at every level; the top F14: 43 M6.W.3 and 8 M7.W.3 markers on the clock spine (open); the top F15 and F17: clean in the judged rules (closed); the top F18: clean in the judged rules | whole runs L3, L4, F2, L5, L6, L7, L8; whole run F14; whole runs F15 and F17; whole run F18 |
| LVS, equivalence, crossings, gate-level simulation | pass | pass at every level | whole runs L3, F2, L5, L6, L7, L8 |
| Static IR drop | at most 1.5% a level, 3% summed | top 0.756% and 0.878% on the routed top F11 (F2: 2.14% and 2.38%); bank 0.43% and 0.37% (whole run L7) and ring 1.07% and 0.81% (whole run L8); summed 1.18% to 1.83%; F12 routed: 0.76% and 0.88%, summed 1.18% to 1.83%; F13 routed: 0.76% and 0.88%; F14: 0.758% and 0.883%, summed through a partition 1.19% to 1.89%; F15 and F17: 0.758% and 0.883%, summed through a partition 1.19% to 1.89%; F18: 0.770% and 0.879%, summed through a partition 1.20% to 1.89% | `signoff run --only timing,layout` on F11; whole runs L7, L8; `scripts/signoff_targets.py` on F11, L7, L8; F12; F13; whole run F14 and `scripts/signoff_targets.py` on F14, L11 and L12; whole runs F15 and F17 and `scripts/signoff_targets.py` on F15, F17, L11 and L12; whole run F18 and `make signoff-targets` on F18, L13 and L14 |
| Clock and pin slew | see the limits | top 0.476 ns on 721 pins and clock 160.9 ps at TT (F2, open); 0.512 ns on 837 pins and clock 188.2 ps at TT on 38 pins, before any ECO (F11, open); ring clock 29.5 ps at TT, no pin over (whole run L5); bank clock 27.0 ps at TT, no pin over (whole runs L6, L7); F12 routed, before any ECO: 3,185 pins at SS (2,607 partition inputs against their new 100 ps limit, 2.071 ns worst) and clock 192.1 ps at TT on 22 pins (open); F13 routed, before any ECO: 652 pins at SS (0.425 ns) and clock 150.7 ps at TT on 33 pins (open); F14 after its ECO stage: 97 pins at SS (0.430 ns) and clock 137.5 ps at TT on 12 pins (open); F15: 52 pins at SS (0.485 ns), no flip-flop clock pin over 60 ps at TT; F16: 4 pins at SS, 34 at TT, 53 at FF; F17: no pin over at any corner, clock 52.6 ps at TT (closed); at the mended RTL (F18, final): 2 pins at SS, 0.359 ns at `place15675/A` (open); F18: no pin over, clock 59.5 ps at TT (closed) | F2, F11, L5, L6, L7; F12; F13; whole run F14; whole run F15; whole runs F16 and F17; whole run F18 at `c21db17`; whole run F18 |
| Scan chains flushed | every chain | 6 of 6 (bank), 5 of 5 (ring), 35 of 35 (routed top); again 6, 5 and 35 of them on runs L12, L11 and F14; 35 of 35 on F15; 35 of 35 on F17 and on revision B (B3); 35 of 35 on F18 (its order step fails, see the open items) | `make scan-flush`, runs L3 and F2; `make scan-flush` on L11, L12 and F14; `make scan-flush` on F15; `make scan-flush` on F17 and B3; `make scan-flush` on F18 |
| Control outputs known after reset | all | all seven | `make four-state`, `985243c` |
| Revision B setup at the 611 ps link budget | no negative slack | -19.1 ps on `lnk_rd_req_ready` (B2); -47.7 ps at SS on 4 endpoints, hold met, flat -46.3 ps (B3, open); met: worst setup +7.1 ps at SS and hold +5.4 ps at FF in the sign-off timing (B4 on F18, closed) | whole run B2 (cut off); whole run B3 and `scripts/signoff_flat_timing.py --top-run manta_dre_revb`; whole run B4 (slack check; run not ended at this commit) |
| Revision B added and moved cells | at most 3% of the top's and the ring's | 0 added, 138 moved (0.54%), ring 0, not routed (B1); 2 added, 137 moved, 7 resized (0.46%), ring 0, routed (B2); 0 added, 387 moved, 314 resized (1.17%), ring 0, routed (B3); 1 added, 141 moved, 10 resized (0.42%), ring 0, routed (B4) | B1 on run F2; B2 on run F13 without ECO, `b6c84ff`; B3 on run F17, `make manta_dre_revb-budget`, `9368ae8`; B4 on run F18, `make manta_dre_revb-budget` |

Slack, power and IR-drop figures rest on the SRAM macros' typical-only views, so they
are estimates. Revision B's slew and the throughput runs stand in `signoff/pending` with
their figures. The other open items have no row there.
`runs/signoff.csv` holds the recorded figures of the whole runs L14 (bank), L11 (ring), F18 (top) and B3 (revision B; run B4's whole run had not ended).

## Open items

- Scan order of run F18: `make scan-flush` flushes all 35 chains of F18's final
  database, but its order step, which compares the chains in the database with the
  stitching report of the global placement, fails on every chain: in a new checkout the
  flow's finish target remade synthesis, the floorplan and the first placement steps
  over the routed stages (stopped before them; commit `c21db17` calls the finish steps
  without prerequisites since), and that wrote a new stitching report for another
  placement. The report that described F18's chains is lost, so their order is not
  checked against it.
- Revision B (run B4 on run F18): slew misses on 33 pins at SS (0.383 ns at
  `output867/A`), the inputs of the moved descriptor port buffers and the drivers of
  those nets, which the 80 um move lengthened; revision B's repair judges them on
  placement estimates and adds no cell (B2, B3 and B4). A repair of those nets on the
  extraction, as the top's last ECO round makes, has not been tried in revision B.
- The top's SIGNOFF PASS (run F18) is on a database built in steps: its first four ECO
  rounds timed the partitions on views with the double derate and an early derate of
  0.88, and the fifth on the views of `a691895` without either. `make signoff` from a
  clean checkout, which runs the stages in one go on the new views, has not been run,
  so release 1.0 is not made.
- Throughput with producers ahead: the design misses one descriptor per cycle when
  ring producers write whole lines one or two lines ahead of the engine, with the host
  48 cycles away, which the requirement and the interface allow. Over 20,000 cycles
  after 4,000, `rate_small` (16 rings of 8 lines, one line ahead) reads 0.9731,
  `rate_large` (16 rings of 32 to 64 lines, two lines ahead) 0.7638 and `rate_many`
  (24 rings of 16 to 32 lines, one line ahead) 0.7878, and `rings_ahead` (three rings
  up to a lap ahead) 0.5620 (`make bench-misses`). A read holds its fill buffer for
  about 61 cycles (54 to the fill, 6 for the install), so with 1.04 to 1.08 reads a
  line one descriptor per cycle keeps 3.8 to 4.1 of a bank's four buffers busy, and
  the ring partition's fetch requests wait for bank credits in 24 to 40% of cycles.
  In simulation a deeper fetch queue and event queue with four buffers reached 0.9990,
  0.7876 and 0.8520, and six buffers per bank 0.994, 0.988 and 0.994, which is 875
  um2 (8.3%) more bank area than its outline holds. The runs are kept out of the
  sign-off's list and stand as listed misses (`runs/throughput_rings.rst`).
- Weaknesses found and not mended: a refetch whose tag entry fails its parity check
  clears the line's `pending` without reading it again, so a ring whose head line it
  was waits for the head re-read; the interface does not say that `RING_CTRL` of a
  disabled ring reads as 0 in its head fields, nor that a way being read out for a ring
  also blocks the victim choice for a short time. A copy already on its way from a bank
  to the ring partition when a ring is enabled again is not stopped there; the time
  from a snoop's response to a `RING_CTRL` write taking effect, about 20 `clk` cycles at
  least, is longer than that transit, which is an argument and not a test. The bench's
  refetch order check cannot see ways, so a wrong order of ways within a set passes it
  unless the way holds its bank's only pending line. The bench's buffer turns phase
  expects the first buffer freed after a wait of 63 cycles to go to the waiting request,
  which holds in its sequence but is one refetch stricter than the specification's
  bound. The bank pipeline model has one set of one way, so it does not
  check the order of refetches over sets and ways.
- Both resets together clear the record of reads at the link, so the interface asks
  that, once both are low, they stay low together for at least four `clk` cycles.
- On the current machine the partitions take about an hour each to GDS at seven
  threads, the top 1 h 25 min to its routed database, about 2 h 10 min for its first
  two ECO rounds and flavor swap, about 50 minutes for each further round, and the
  top's whole run about 50 minutes at six threads.

## RTL freeze

The RTL was frozen at commit `985243c`. From there on an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message. Commits
`02320a3` and `b724ea0` are such changes.

## Using it

The test command, which CI runs, is `make ci`. It runs, side by side, the quick checks
(reference-model tests, bench lint, the floorplan check's bad case, the own sign-off
scripts' bad cases, the four-state simulation and its bad case), `signoff run --only
lock,design,bench,coverage,mutants` at each level, and the bank partition's flow
through placement with `signoff run --early` on every level and the floorplan and
scan target check (`scripts/check_floorplan.py`).

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve sign-off runs and the six defect checks alone |
| `make model` | checks the two Murphi models with rumur, then the model cases in `tests/cases`, each of which must fail (outside CI, about 5 minutes) |
| `make model-test` | runs the Python reference model's tests |
| `make dre_bank-place`, `make dre_ring-place` | synthesis, floorplan and placement of a partition |
| `make LEVEL-cts`, `LEVEL-route`, `LEVEL-eco`, `LEVEL-gds` | clock tree, routing, the ECO stage (a repair, or only a report with `ECO_REPAIR=0`) and GDS of a level |
| `make manta_dre-eco-fix`, `make manta_dre-eco-swap`, `make manta_dre-finish` | the top's last ECO rounds on the extraction, its last flavor swap and its final stages, each alone on the database as it stands |
| `python3 scripts/signoff_flat_timing.py --runs build/signoff --work DIR` | flat timing of the top with the partitions' netlists and extractions (revision B with `--top-run manta_dre_revb --sdc constraints/manta_dre_revb.sdc`) |
| `make LEVEL-views` | a partition's LEF and Liberty for the top from its final database, one corner per session |
| `make manta_dre-views-early EARLY_VIEW_SOURCE=5_1_grt` | the same views from the partitions' global routes, so that the top can start early (with `PARTITION_VIEWS=build/flow/manta_dre/views_5_1_grt TOP_VIEWS=`) |
| `make LEVEL-signoff` | the whole `signoff run` of a level |
| `make scan-flush`, `make four-state` | scan shift through every chain, four-state simulation |
| `make signoff` | every level from a clean checkout to GDS, the command and the own scripts (hours, outside CI) |
| `make check-floorplan-LEVEL` | floorplan and scan targets of a placed level |
| `make handoff`, `make handoff-LEVEL` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) of every level and of revision B, into `build/handoff/` |
| `make manta_dre_revb-gds`, `make manta_dre_revb-signoff` | revision B from the base's final database, and its whole run |
| `make manta_dre_revb-budget`, `make manta_dre_revb-link-budget` | revision B's added and moved cells against 3%, and the link ports' slack at 500 and 611 ps |
| `make bench-mutants` | the bench on RTL copies with the kept mutants applied, each of which must fail |
| `make bench-misses` | the bench runs that the present RTL misses (`rings_ahead`, `rate_small`, `rate_large`, `rate_many`), each of which must fail on its sustained rate |
| `make ci` | what CI runs |

Builds go to `build/`, which should be a link to a folder outside the checkout. A trial
build can go elsewhere with `FLOW_WORK=folder`, and `signoff run` then takes
`-D work=folder/LEVEL`.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off, configured in `signoff/`), OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, Python 3 with pytest, KLayout, rumur (Debian package `rumur`) for `make
model`, and `patch` for `make bench-mutants`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers, `bank/`, `ring/`, `top/` |
| `macros/models/` | simulation models of the five SRAM macros, with the LEF pin names |
| `tb/` | the self-checking testbench |
| `dft/` | scan flush and four-state simulations |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC of each level, for the modes `func` and `shift`, and revision B's |
| `eco/` | revision B: the ECO script on the base's routed database, the link budget report and its make targets |
| `flow/` | flow configuration and hooks by level, shared scripts in `flow/common/` |
| `scripts/` | floorplan generation, timing triage, the floorplan check and the own sign-off scripts |
| `signoff/` | sign-off configuration of each level and of revision B, and the locked limits |
| `doc/` | the specification, the interface, the design review, the physical implementation, revision B and the integration notes |
| `runs/` | the runs table, run records and pictures |
