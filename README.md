# Manta-DRE

Manta-DRE is the coherent descriptor ring engine of one SmartNIC host port. Host
software posts descriptors by writing ring memory. The engine holds the active lines
of each ring Shared, the snoop that invalidates such a line on a producer write is the
doorbell, and the engine reads the line again, takes out the new 16-byte descriptors
by their phase bit and delivers them on a credit-based port. It is built in ASAP7 for
900 MHz as four bank partitions (`dre_bank`), a ring partition (`dre_ring`) and a top
level (`manta_dre`), with 40 SRAM macros.

![routed top level](runs/manta_dre_routed.png)

The picture is the routed top level of the first full pass (run F2), 547 x 266 um: the partitions in one row
along the south (west to east `u_bank0`, `u_bank1`, `u_ring`, `u_bank2`, `u_bank3`,
drawn as their abstracts) and the top's own logic and buses in the north strip. The
routed partitions are in `runs/dre_bank_routed.png` and `runs/dre_ring_routed.png`.

## Status

No level is signed off. Every level was routed to GDS and judged by a whole `signoff
run` in the first full pass (runs L3 and F2, flow of commit `7f5e3a4`, RTL `985243c`),
and that pass's misses were traced to their causes. The current flow fixes them at the
causes, and its runs have reached the stages below; none of them is yet a whole run.

- Top clock distribution (runs F3 to F5, flow of commits `a290b41` to `71c3f3c`): a
  spine of short BUFx12 stages from the clock pin to a tap above each partition's clock
  pin, with a stub to the partition and local trees for the top's registers at each tap,
  replaces run F2's separate trunk. The plan was reviewed before it was built (design
  review C1 to C5). Every partition's port registers and every group of the top's
  registers are balanced to one target within 13.2 ps (SS) and 9.0 ps (FF) after the tree
  and 24.8 and 17.7 ps on the global route, where setup is -0.3 ps and hold -28.9 ps at
  FF (run F3; run F2 had -10.2 and -53.1 there). With the committed settings (run F5,
  new grid, a double-width rule on the spine) the banks arrive within 14.7 ps of each
  other on the global route, and the ring partition's short branch is the element that
  the route leaves furthest behind (19.1 and 26.2 ps after its pads); its global route
  ends at setup -37.0 ps and hold -29.1 ps (FF), worse than run F3. It has not been
  routed in detail.
- Top power grid (run G1, commit `846c81e`): M7 pairs every 1.8 um over the partitions.
  On run F2's database with the grid rebuilt, the top drops 0.754% (VDD) and 0.876% (VSS)
  against 1.5%, and 1.18% to 1.74% summed through a partition against 3%.
- Partitions (commit `02a6495`): `dre_ring` is signed off: run L5's whole run gives
  SIGNOFF PASS, 29 checks passed (setup +5.6 ps, hold +6.7 ps, clock slew 29.5 ps at TT
  against 79.0 in L3, IR drop 1.07% with the top's new feed points, DRC, LVS). Bank
  run L6 routed clean with setup +17.8 ps and hold +4.0 ps before its ECO repair, whose
  incremental route met a real DRT-1231 and was routing again in a new session at this
  commit. The top still holds runs L3.
- Revision B (commit `2a6ac46`): the ECO script, its SDC, sign-off configuration and
  budget check are written. On run F2 its edit passed the frozen, equivalence, SDC,
  structure, grid, placement and crossings checks (0 cells added, 138 moved, 7 resized,
  0.54% of 3%), but its detailed route did not finish, so it has no GDS or verdict.
- Hand-off views of every level (`make handoff`) and the integration notes
  (`doc/integration.rst`) are written and tested on runs L3 and F2.
- Mutants: the bench now catches 27 of 30 and 18 of 20 at the top, 28 of 30 and 15 of 20
  at the bank and 29 of 30 and 19 of 20 at the ring; the other survivors are argued in
  `runs/mutants.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptors per cycle, sustained | at least 1.0 | 1.0000 in `make bench` and in the sign-off build, also at seeds 1 to 8 | bench `workload`, `985243c` |
| One ring at full rate | 1.0 | 1.0000 | bench `single_ring`, `985243c` |
| Snoop request to response | at most 8 cycles | 7 | every bench run, `985243c` |
| Read data to first descriptor | at most 11 cycles | 10 | bench `workload`, `line_burst`, `985243c` |
| Bench runs passing | 12 of 12 | 12 of 12 | `make bench` on the bench of `b058273` |
| Coverage, lines and branches | at least 90% | 99.1% and 98.6% (bank view), 100% and 100% (ring view) | whole runs L3 |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | run M3, bench of `b058273` |
| Mutants caught, bank draw | 85% of 30, 70% of 20 | 28 of 30, 15 of 20 | run M2, bench of `b058273` |
| Mutants caught, ring draw | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | run M1, bench of `b058273` |
| Protocol models | no error | no error (10.4 M and 3.4 M states) | `make model`, `cda2a26` |
| `dre_bank` setup and hold | no negative slack | -0.4 ps and +0.3 ps (L4, whole run); +17.8 ps and +4.0 ps (L6, flow's extraction, open) | L4, L6 |
| `dre_ring` setup and hold | no negative slack | +5.6 ps and +6.7 ps, SIGNOFF PASS | whole run L5, `02a6495` |
| `manta_dre` setup and hold | no negative slack | -71.6 ps (SS) and -85.5 ps (FF) (whole run); -0.3 ps and -28.9 ps at global route with the new clock distribution (open) | F2, F3 |
| Flat timing, setup and hold | no negative slack | -134.2 ps (SS) and -89.0 ps (FF) (open) | `make signoff-flat-timing`, F2 with L3 |
| Skew at the partition boundaries | at most 55.6 ps | 85.0 to 108.5 ps (F2, open); elements balanced within 24.8 ps (SS) and 17.7 ps (FF) on the global route, not yet routed | flat timing F2, run F3 |
| `dre_bank` utilization, placed | 52% within 1 point | 52.7% | L6 |
| `dre_ring` utilization, placed | 50% within 1 point | 45.3% (50.0% routed, open) | L5 |
| Outline | at most 147,000 um2, 1.9 to 2.1 | 547 x 266 um, 145,375 um2, 2.06:1 | F2, F3 |
| Channels between partitions | at most 12 um | 8.1 to 8.4 um | run F2, final database |
| SLVT share | at most 25% | 0.7% (bank), 1.0% (ring), 2.7% (top), 1.0% (design); top 3.1% at global route | `make signoff-targets`, L3 and F2; F3 |
| Global-route overflow | none | 0 at every level | L3, L5, L6, F2, F3 |
| Router violations | none | 0 at every level | L3, L5, L6, F2 |
| DRC | clean | pass at every level | whole runs L3, L4, F2 |
| LVS, equivalence, crossings, gate-level simulation | pass | pass at every level | whole runs L3, F2 |
| Static IR drop | at most 1.5% a level, 3% summed | top 2.14% and 2.38% (F2, open), 0.754% and 0.876% with the new grid (G1); bank 0.43% (L4) and ring 1.07% and 0.81% (whole run L5) fed by it; summed 1.18% to 1.74% (G1) | F2, G1, L4, L5 |
| Clock and pin slew | see the limits | top 0.476 ns on 721 pins and clock 160.9 ps at TT (F2, open); ring clock 29.5 ps at TT, no pin over (whole run L5); bank clock 27.0 ps at TT (L6, flow's extraction) | F2, L5, L6 |
| Scan chains flushed | every chain | 6 of 6 (bank), 5 of 5 (ring), 35 of 35 (routed top) | `make scan-flush`, runs L3 and F2 |
| Control outputs known after reset | all | all seven | `make four-state`, `985243c` |
| Revision B added and moved cells | at most 3% of the top's and the ring's | 0 added, 138 moved (0.54%), ring 0; routed figures not measured | revision B on run F2 |

Slack, power and IR-drop figures rest on the SRAM macros' typical-only views, so they
are estimates. Each open item stands in `signoff/pending` with its figure.
`runs/signoff.csv` holds the recorded figures of the whole runs L3 (bank), L5 (ring) and F2 (top).

## Open items

- The top has not been rebuilt on final partition databases. Next: the bank's ECO
  repair and both partitions' whole runs, then their views, then the top from
  synthesis on them (run F5 of the current flow reached global route on the views of
  runs L3), detailed route, the ECO stage with its clock balance on the extraction, and
  the whole runs, flat timing and targets. `make signoff` takes longer than one working
  session at this machine's size and must be started early.
- Boundary skew: the banks' port registers spread 60.2 ps at SS in run L6 (the two
  halves of the line output register sit behind their own clock gates), more than the
  46.5 ps the skew budget assumes; the partitions' gated port registers need balancing
  in the partition's own tree.
- Top hold: the hold buffers did not fall with the new clock distribution (5,401 to
  5,561 at the tree, 5,351 in run F2); 1,929 sit on the read-data inputs, whose reference
  register lies in another element.
- `dre_ring` is placed at 45.3% against 50%; its outline was widened for 50% after
  routing in run L3.
- `ECO_REPAIR` is now 1 by default: the bank's ECO met a real DRT-1231 and its retry
  session routed clean (run L6). The top's ECO stage, with its clock balance on the
  extraction, has not yet run on a routed top.
- Revision B needs the final base database, then its route, GDS, views and whole run.
- Release 1.0 is not made.

## RTL freeze

The RTL is frozen at commit `985243c`. From there on an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message.

## Using it

The test command, which CI runs, is `make ci`. It runs, side by side, the quick checks
(reference-model tests, bench lint, the floorplan check's bad case, the own sign-off
scripts' bad cases, the four-state simulation and its bad case), `signoff run --only
lock,design,bench,coverage,mutants` at each level, and the bank partition's flow
through placement with `signoff run --early` on every level and the floorplan and
scan target check (`scripts/check_floorplan.py`).

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | checks the two Murphi models with rumur (outside CI, about 5 minutes) |
| `make model-test` | runs the Python reference model's tests |
| `make dre_bank-place`, `make dre_ring-place` | synthesis, floorplan and placement of a partition |
| `make LEVEL-cts`, `LEVEL-route`, `LEVEL-eco`, `LEVEL-gds` | clock tree, routing, the ECO stage (a repair, or only a report with `ECO_REPAIR=0`) and GDS of a level |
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
