# Manta-DRE

Manta-DRE is the coherent descriptor ring engine of one SmartNIC host port. Host
software posts descriptors by writing ring memory. The engine holds the active lines
of each ring Shared, the snoop that invalidates such a line on a producer write is the
doorbell, and the engine reads the line again, takes out the new 16-byte descriptors
by their phase bit and delivers them on a credit-based port. It is built in ASAP7 for
900 MHz as four bank partitions (`dre_bank`), a ring partition (`dre_ring`) and a top
level (`manta_dre`), with 40 SRAM macros.

![routed top level](runs/manta_dre_routed.png)

The picture is the routed top level (run F2), 547 x 266 um: the partitions in one row
along the south (west to east `u_bank0`, `u_bank1`, `u_ring`, `u_bank2`, `u_bank3`,
drawn as their abstracts) and the top's own logic and buses in the north strip. The
routed partitions are in `runs/dre_bank_routed.png` and `runs/dre_ring_routed.png`.

## Status

Every level is routed to GDS with no router violation and judged by a whole `signoff
run` and the project's own scripts, and no level is signed off. The partitions in the
top (runs L3) are open on static IR drop and slew (bank) and on clock slew at 13 pins
(ring). The bank's run L4, with closer macro straps and a slew margin, closed both of
its misses (IR drop 0.95%) but misses setup by 0.4 ps on one output and keeps only 0.3
ps of hold. Two ECO rounds on a copy of the ring closed its clock slew (53.2 ps) and
then the hold they had opened (+5.4 ps), and its whole run passed every check but the
one whose pending row still describes run L3. Neither is in the top yet. The top (run
F2) passes DRC, equivalence, LVS, gate-level simulation, crossings, the bench, coverage
and mutants, and is open on slack, slew, clock slew and IR drop. The top's timing
misses come from its clock trunk to the partitions, which was balanced on the global route's estimate and came out 48 to 57 ps late at SS and 77
to 91 ps at FF after detailed routing. The partitions' figures come from the flow of
commit `fc4d2ef` (run L4 and the ring's ECO trial from `9bfae75`), the top's from
commit `7f5e3a4`, all with the RTL of `985243c`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptors per cycle, sustained | at least 1.0 | 1.0000 in `make bench` and in the sign-off build, also at seeds 1 to 8 | bench `workload`, `985243c` |
| One ring at full rate | 1.0 | 1.0000 | bench `single_ring`, `985243c` |
| Snoop request to response | at most 8 cycles | 7 | every bench run, `985243c` |
| Read data to first descriptor | at most 11 cycles | 10 | bench `workload`, `line_burst`, `985243c` |
| Bench runs passing | 12 of 12 | 12 of 12 | `make ci` at every level, `fc4d2ef`, and the whole runs L3 and F2 |
| Coverage, lines and branches | at least 90% | 99.1% and 98.6% (bank view), 100% and 100% (ring view) | whole runs L3 |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 27 of 30, 16 of 20 | `signoff run --only mutants`, bench of `7db6432` |
| Mutants caught, bank draw | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | whole run L3 |
| Mutants caught, ring draw | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | whole run L3 |
| Protocol models | no error | no error (10.4 M and 3.4 M states) | `make model`, `cda2a26` |
| `dre_bank` setup and hold | no negative slack | +9.2 ps and +5.2 ps (L3), -0.4 ps and +0.3 ps (L4) | whole runs L3, L4 |
| `dre_ring` setup and hold | no negative slack | +13.5 ps and +2.1 ps (L3), +14.1 ps and +5.4 ps (L3 with two ECO rounds) | whole runs |
| `manta_dre` setup and hold | no negative slack | -71.6 ps (SS) and -85.5 ps (FF) | whole run F2 |
| Flat timing, setup and hold | no negative slack | -134.2 ps (SS) and -89.0 ps (FF) | `make signoff-flat-timing`, F2 with L3 |
| Skew at the partition boundaries | at most 55.6 ps | 85.0 to 95.3 ps (banks, SS), 93.3 to 108.5 ps (banks, FF), 70.7 ps (ring, SS) | flat timing, F2 with L3 |
| `dre_bank` utilization | 52% | 54.9% | run L3 |
| `dre_ring` utilization | 50% | 50.1% | run L3 |
| Outline | about 2:1 | 547 x 266 um, 2.06:1 | run F2 |
| Channels between partitions | at most 12 um | 8.1 to 8.4 um | run F2, final database |
| SLVT share | at most 25% | 0.7% (bank), 1.0% (ring), 2.7% (top), 1.0% (design) | `make signoff-targets`, L3 and F2 |
| Global-route overflow | none | 0 at every level | runs L3, F2 |
| Router violations | none | 0 at every level | runs L3, F2 |
| DRC | clean | pass at every level | whole runs L3, L4, F2 |
| LVS, equivalence, crossings, gate-level simulation | pass | pass at every level | whole runs L3, F2 |
| Static IR drop | at most 1.5% a level, 3% summed | bank 2.11% (L3, open) and 0.95% (L4), ring 1.38%, top 2.14% VDD and 2.38% VSS (open); summed 3.52% to 4.25% (open) | whole runs L3, L4, F2, `make signoff-targets` |
| Clock and pin slew | see the limits | bank 0.331 ns on 5 pins (L3, open) and none (L4), ring clock 79 ps at TT on 13 pins (L3, open) and 53.2 ps (with the ECO rounds), top 0.476 ns on 721 pins and clock 160.9 ps at TT on 43 pins (open) | whole runs |
| Scan chains flushed | every chain | 6 of 6 (bank), 5 of 5 (ring), 35 of 35 (routed top with both partitions) | `make scan-flush` on the final databases of runs L3 and F2 |
| Control outputs known after reset | all | all seven | `make four-state`, `985243c` |

Slack, power and IR-drop figures rest on the SRAM macros' typical-only views, so they
are estimates. Each open item stands in `signoff/pending` with its figure.
`runs/signoff.csv` holds the recorded figures of the runs L3 and F2.

## Open items

- `manta_dre` timing: the trunk to the partitions must be rebuilt so that one balance
  holds at both corners (it is wire-dominated, while the lead chain in front of the
  top's tree is gate delay), and balanced and repaired again on the routed database.
  The slew misses (721 pins at SS) were already in the global route stage's own report.
  The clock slew misses sit on the gated APB request clock. The top's IR drop is
  highest over the banks.
- The ECO stage extracts in a session of its own now, which removed the divergence of
  its incremental detailed route (a database written after extraction had lost most of
  the router's patches). On the ring two rounds routed 78 and 134 nets clean in 45 and 55 minutes. On the bank
  its route stopped with DRT-1231 on an untouched pin, and the retry added for that has
  not met a real failure yet, so `ECO_REPAIR` defaults to 0 and no repaired database is
  in the top.
- `dre_bank`: run L4 (closer macro straps, `MACRO_STRAP_PITCH`, and a 10% slew margin)
  misses setup by 0.4 ps on `lin_data[139]` and keeps 0.3 ps of hold at FF, where flat
  timing at the top can take up to 6 ps. The top still holds run L3's bank, open on IR
  drop (2.11%) and slew.
- `dre_ring`: clock slew 79 ps at the typical corner on 13 flops of the leaf that also
  drives the staging macro's clock pins (run L3, in the top). Two ECO rounds mended it
  on a copy (53.2 ps, hold +5.4 ps), which is not in the top yet.
- The summed IR drop is 3.52% to 4.25% against 3%, most of it the top's own 2.14% and
  2.38%.
- Revision B is not started.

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
| `make LEVEL-cts`, `LEVEL-route`, `LEVEL-eco`, `LEVEL-gds` | clock tree, routing, the ECO stage (a report, or a repair with `ECO_REPAIR=1`) and GDS of a level |
| `make LEVEL-views` | a partition's LEF and Liberty for the top from its final database, one corner per session |
| `make manta_dre-views-early EARLY_VIEW_SOURCE=5_1_grt` | the same views from the partitions' global routes, so that the top can start early (with `PARTITION_VIEWS=build/flow/manta_dre/views_5_1_grt TOP_VIEWS=`) |
| `make LEVEL-signoff` | the whole `signoff run` of a level |
| `make scan-flush`, `make four-state` | scan shift through every chain, four-state simulation |
| `make signoff` | every level from a clean checkout to GDS, the command and the own scripts (hours, outside CI) |
| `make check-floorplan-LEVEL` | floorplan and scan targets of a placed level |
| `make ci` | what CI runs |

Builds go to `build/`, which should be a link to a folder outside the checkout.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off, configured in `signoff/`), OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, Python 3 with pytest, KLayout, and rumur (Debian package `rumur`) for
`make model`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers, `bank/`, `ring/`, `top/` |
| `macros/models/` | simulation models of the five SRAM macros, with the LEF pin names |
| `tb/` | the self-checking testbench |
| `dft/` | scan flush and four-state simulations |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC of each level, for the modes `func` and `shift` |
| `flow/` | flow configuration and hooks by level, shared scripts in `flow/common/` |
| `scripts/` | floorplan generation, timing triage, the floorplan check and the own sign-off scripts |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `doc/` | the specification, the interface, the design review |
| `runs/` | the runs table, run records and pictures |
