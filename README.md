# Manta-DRE

Manta-DRE is the coherent descriptor ring engine of one SmartNIC host port. Host
software posts descriptors by writing ring memory. The engine holds the active lines
of each ring Shared, the snoop that invalidates such a line on a producer write is the
doorbell, and the engine reads the line again, takes out the new 16-byte descriptors
by their phase bit and delivers them on a credit-based port. It is built in ASAP7 for
900 MHz as four bank partitions (`dre_bank`), a ring partition (`dre_ring`) and a top
level (`manta_dre`), with 40 SRAM macros.

![routed top level](runs/manta_dre_f18_routed.png)

The picture is the final database of the top level of run F18, at the RTL of `0254bb9`,
which is signed off (see the status), 547 x 268 um: the partitions in one row
along the south (west to east `u_bank0`, `u_bank1`, `u_ring`, `u_bank2`, `u_bank3`,
drawn as their abstracts) and the top's own logic and buses in the north strip. The
routed partitions are in `runs/dre_bank_routed.png` (run L14) and `runs/dre_ring_routed.png` (run L13), and
at this commit's RTL in `runs/dre_bank_l15_routed.png` and `runs/dre_ring_l16_routed.png`.

## Status

**The RTL of this commit is not signed off at any level.** It changes the bank and ring partitions so
that the sustained rate with producers ahead comes nearer one descriptor per cycle
(`runs/rate_mends.rst`): six fill buffers a bank sharing three 512-bit line stores, a
fetch queue of 6 with as many ring credits, a ring event queue of 4, a fill that no READ
asked for leaves the line output register to a waiting ring read, and a READ may pass a
ready refetch once. The top's RTL is unchanged, and its SDC no longer holds the banks'
`rdq_buffer[2]` at 0, which six buffers use. At this RTL the ring partition was built to
GDS (run L16: setup +7.1 ps, hold +7.9 ps at FF on the flow's timing, no router
violation), but it places at 51.4% against its 50% within one point, so its core must
widen, and its whole run was not made. The bank places at 52.6% and was routed with no
violation (run L15, GDS: setup +10.0 ps, hold +7.5 ps at FF on the flow's timing), and
its whole run was not made either. The top and revision B
are not built at this RTL, so no level of it is signed off.

The last finished layout is of the RTL of commit `0254bb9` (RTL of `b724ea0` and
`02320a3`):

| Level | Run | Sign-off |
|---|---|---|
| `dre_bank` | L14 | SIGNOFF PASS, 29 checks (setup +9.5 ps, hold +7.9 ps) |
| `dre_ring` | L13 | SIGNOFF PASS, 29 checks (setup +8.1 ps, hold +7.9 ps) |
| `manta_dre` | F18 | SIGNOFF PASS, 29 checks (setup +7.1 ps, hold +4.8 ps); flat timing 38 of 38; scan flush 35 of 35 chains, its order step fails |
| revision B | B4 on F18 | not signed off: slew on 33 pins at SS; its DRC had not ended |

Their build folders were lost with their machine on 2026-12-25. The figures of those
runs are in `runs/signoff.csv` and `runs/README.rst`, and release 1.0 is not made (see
the open items).

At this commit's RTL the bench passes its eighteen runs (`make bench`), the workload
run reads 1.0000 at seeds 1 to 8, and the runs with producers ahead read:

| Run | Required | `0254bb9` | This RTL |
|---|---|---|---|
| `rate_small`, 16 rings of 8 lines, one line ahead | 1.0 | 0.9731 | 0.9990 |
| `rate_large`, 16 rings of 32 to 64 lines, two lines ahead | 1.0 | 0.7638 | 0.9961 |
| `rate_many`, 24 rings of 16 to 32 lines, one line ahead | 1.0 | 0.7878 | 0.9952 |
| `rings_ahead`, three rings up to a lap ahead | at least 0.5635 | 0.5620 | 0.5703 |
| `rings_ahead4`, four rings, random bases | at least 0.6958 | 0.6987 and 0.6956 | 0.7085 and 0.7062 |

The three rate runs therefore still miss one descriptor per cycle (see the open items).

## Targets

Each figure names the run that measured it. Runs before L13, L14 and F18 are of earlier
RTL or outlines, and no run is of this commit's RTL except the bench and placement rows
that say so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptors per cycle, sustained | at least 1.0 | 1.0000 in `make bench`, also at seeds 1 to 8; with producers one or two lines ahead 0.9990, 0.9961 and 0.9952 (open; 0.9731, 0.7638 and 0.7878 at `0254bb9`) | bench `workload`; `make bench-misses` runs `rate_small`, `rate_large`, `rate_many`; RTL and bench of this commit |
| One ring at full rate | 1.0 | 1.0000 | bench `single_ring`, `985243c` |
| Snoop request to response | at most 8 cycles | 7 | every bench run, `985243c` |
| Read data to first descriptor | at most 11 cycles | 10 | bench `workload`, `line_burst`, `985243c` |
| Bench runs passing | 12 of 12 | 12 of 12 sign-off runs, and the six defect checks alone, 18 of 18 | `make bench`, RTL and bench of this commit |
| Coverage, lines and branches | at least 90% | 98.6% and 97.4% (bank view), 100% and 100% (ring view), 98.9% and 98.1% (top) | `signoff run --only coverage` at each level (runs M10 to M12), RTL and bench of this commit |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 on the draw of this commit's RTL (the same on the RTL of `0254bb9`) | run M15 (M11), RTL and bench of this commit |
| Mutants caught, bank draw | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 on the draw of this commit's RTL (29 and 18 on the RTL of `0254bb9`) | run M13 (M10), RTL and bench of this commit |
| Mutants caught, ring draw | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 on the draw of this commit's RTL (29 and 19 before) | run M14 (M12), RTL and bench of this commit |
| Protocol models | no error | no error (10.4 M states in 147 s, and 4.8 M in 138 s); the bank pipeline model reaches a request that waits for a fill buffer, a request held behind it and a refetch held back for it, and its two negative cases fail as they must | `make model`, models of this commit |
| `dre_bank` setup and hold | no negative slack | +17.8 ps and +5.0 ps, SIGNOFF PASS; rebuilt: +18.0 ps and +5.4 ps, SIGNOFF PASS; output buffers at pins: +21.6 ps and +8.0 ps, SIGNOFF PASS; mended RTL on the 196.56 um outline: +9.5 ps and +7.9 ps, SIGNOFF PASS | whole run L6, `06b5517`; whole run L7, `e76c9e8`; whole run L12, `8077f91`; whole run L14, `5aada81` |
| `dre_ring` setup and hold | no negative slack | +5.6 ps and +6.7 ps, SIGNOFF PASS; rebuilt: +5.6 ps and +7.8 ps, SIGNOFF PASS; narrower core: +8.1 ps and +7.9 ps, SIGNOFF PASS | whole run L5, `02a6495`; whole run L8, `e76c9e8`; whole run L11, `8077f91` |
| `manta_dre` setup and hold | no negative slack | -71.6 ps (SS) and -85.5 ps (FF) (whole run, old clock); with the spine and taps, +19.9 ps and -11.4 ps (FF) at global route (F8), -18.1 ps and -72.2 ps (FF) at global route on the final views (F9); +8.0 ps and -66.0 ps (FF) at global route with the second balance pass (F10); +1.8 ps and -17.3 ps (FF) at global route with the third, on the partitions' global-route views (F11); F11 routed with 281 router violations and read on the final views before any ECO: -36.2 ps (SS) and -26.9 ps (FF) (open); F12 at global route: +9.2 ps and -28.0 ps (FF); F12 routed with no router violation, on the views with input limits, before any ECO: setup -42.3 ps (SS), hold -28.7 ps (SS) and -22.6 ps (FF) (open); F13 (views with input limits) routed, before any ECO: setup -61.6 ps (SS), hold -17.7 ps (SS) and -28.8 ps (FF) (open); F14 (runs L11 and L12) after its ECO stage: setup -73.6 ps (SS), hold -5.2 ps (SS) and -22.9 ps (FF) (open); F15 (two ECO rounds and the flavor swap): setup -12.3 ps (SS, 6 endpoints), hold -1.4 ps (SS, 1 endpoint), TT and FF met; F16 (a third round on the extraction): setup -18.7 ps (SS), hold met; F17 (a fourth round and a last flavor swap): setup +10.4, +173.0, +244.1 ps and hold +3.0, +9.9, +6.2 ps at SS, TT and FF, SIGNOFF PASS (closed); at the mended RTL (F18, final): setup -11.6 ps (SS, open), hold +18.3 ps (SS) and +5.4 ps (FF); mended RTL: +7.1 ps and +4.8 ps, SIGNOFF PASS (F18, after its fifth ECO round on views without the double derate; -11.6 ps at SS on the old views) | F2; F8 `a143da4`; F9 `f928d0f`; F10 `a7a40c5`; F11 `f06c6db`, routed with `3fd0e44`'s ECO reading; F12 `3fd0e44`; F12 routed, `signoff run --only timing,layout`; F13 `7f03713`, routed, `signoff run --only timing,layout`; whole run F14, `e3fc564`; whole run F15, `1df3f1f`; whole run F16, `c9f92c5`; whole run F17, `9368ae8` and `3891717`; whole run F18 at `c21db17`; whole run F18, `2bdd56a` |
| Flat timing, setup and hold | no negative slack | -134.2 ps (SS) and -89.0 ps (FF) (F2, open); -208.9 ps (SS) and -37.1 ps (FF) on the routed top F11 before any ECO (open); setup -242.7 ps (SS), hold -28.7 ps (SS) and -22.6 ps (FF) on the routed top F12 before any ECO (open); setup -103.8 ps (SS), hold -17.7 ps (SS) and -28.8 ps (FF) on the routed top F13 before any ECO (open); setup -73.6 ps (SS), hold -5.2 ps (SS) and -22.9 ps (FF) on F14 after its ECO stage (open); setup -2.3 ps (SS), hold -1.4 ps (SS), FF met on F15 (open); setup +8.1 ps (SS), hold +2.5 ps (SS) and +6.2 ps (FF), both modes, on F17 (closed); mended RTL: setup +3.2 ps (SS), hold +21.3 ps (SS) and +4.8 ps (FF), 38 of 38 items (F18, closed) | `make signoff-flat-timing`, F2 with L3; `scripts/signoff_flat_timing.py` on F11 with L7 and L8; `scripts/signoff_flat_timing.py` on F12 with L7 and L8; the same on F13; `scripts/signoff_flat_timing.py` on F14 with L11 and L12; the same on F15 with L11 and L12; the same on F17 with L11 and L12; flat timing F18 with L13 and L14 |
| Skew at the partition boundaries | at most 55.6 ps | 85.0 to 108.5 ps (F2, open); 63.8 to 73.2 ps at SS and 35.2 to 42.0 ps at FF on the routed top F11 before its ECO's clock balance (open at SS); 48.9 to 58.3 ps at SS (`u_bank0` 58.3 ps, open) and 23.0 to 50.2 ps at FF on the routed top F12 before any ECO; 37.1 to 63.5 ps at SS (`u_bank2` 63.5 ps, open) and 26.8 to 41.5 ps at FF on F13 before any ECO; 39.9 to 50.8 ps at SS (met at every partition) and 30.0 to 42.5 ps at FF except `u_bank1`'s reset input, 72.9 ps (open), on F14 after its ECO stage; 17.1 to 48.4 ps at SS and 35.0 to 47.8 ps at FF on F15, met at every partition (closed); 17.3 to 48.0 ps at SS and 35.3 to 47.6 ps at FF on F17; 34.8 to 55.5 ps at SS and 22.6 to 48.7 ps at FF on F18 (met) | flat timing F2; flat timing F11 with L7 and L8; flat timing F12 with L7 and L8; flat timing F13; flat timing F14 with L11 and L12; flat timing F15 with L11 and L12; flat timing F17 with L11 and L12; flat timing F18 with L13 and L14 |
| `dre_bank` utilization, placed | 52% within 1 point | 52.7%; 53.0% with the mended RTL on the 196.56 um outline; 52.6% with the rate mends | L6; P5 and L14, `6b0c90a`; P6 and L15, `77f5fa2` |
| `dre_ring` utilization, placed | 50% within 1 point | 45.3% (50.0% routed); 49.9% with the narrower core, closed; 51.4% with the rate mends (open) | L5; whole run L11, `8077f91`; L16, `77f5fa2` |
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
are estimates. Revision B's slew, the throughput runs and the ring's placed utilization at
this RTL stand in `signoff/pending` with their figures. The other open items have no row
there.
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
- Layout at this RTL: runs L15 (bank) and L16 (ring) have no whole run, the ring places
  at 51.4% against 50% within one point (pending row `dre_ring_utilization`), and the top
  and revision B are not built, so every level is to be built and signed off again.
- Throughput with producers ahead: the three rate runs miss one descriptor per cycle
  (table in the status, `make bench-misses`). The idle cycles left come from lines that
  find the ring partition's four-entry line queue full and are dropped, and that the
  ring must ask for again by READ (`runs/rate_mends.rst`). Holding a line in its bank
  until the queue has room changes the ports of the ring partition and the top, and a
  larger queue does not fit the ring's outline. The rings-ahead runs meet their
  recorded figures but stay below one descriptor per cycle, because each line of a ring
  that runs a lap ahead comes from a ring read of about 21 cycles
  (`runs/throughput_rings.rst`).
- Mutant survivors of the draws of this RTL that were not analysed and have no bench
  phase: bank 11 and 100, ring 15, 98 and 100, top 7, 18, 31 and 104 (`runs/mutants.rst`,
  section Draws of the rate mends).
- The bank pipeline model does not cover the line stores, the READ that passes a
  ready refetch, the READ loaded during the end of a ring read, or the fill that leaves
  the line output register to a ring read.
- A read whose data finds every line store of its bank taken is sent again. The bench
  takes a read with the tag and line of data it returned in the 16 cycles before as
  such a resend, so a bank that sent a needless second read in that time would pass.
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
| `make bench-misses` | the bench runs that the present RTL misses (`rings_ahead`, `rings_ahead3`, `rings_ahead4`, `rate_small`, `rate_large`, `rate_many`), each of which must fail on its sustained rate and no other check, the rings-ahead runs also not below their recorded figures |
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
