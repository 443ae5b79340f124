# Manta-DRE

Manta-DRE is the coherent descriptor ring engine of one SmartNIC host port. Host
software posts descriptors by writing ring memory. The engine holds the active lines
of each ring Shared, the snoop that invalidates such a line on a producer write is the
doorbell, and the engine reads the line again, takes out the new 16-byte descriptors
by their phase bit and delivers them on a credit-based port. It is built in ASAP7 for
900 MHz as four bank partitions (`dre_bank`), a ring partition (`dre_ring`) and a top
level (`manta_dre`), with 40 SRAM macros.

![global route of the top level](runs/top_congestion_f2.png)

The picture is the congestion map of the top level's global route (run F2), 547 x 266
um: the partitions in one row along the south (west to east `u_bank0`, `u_bank1`,
`u_ring`, `u_bank2`, `u_bank3`, drawn full) and the top's own logic and buses in the
north strip. The routed partitions are in `runs/dre_bank_routed.png` and
`runs/dre_ring_routed.png`.

## Status

Both partitions are routed to GDS from the frozen RTL and judged by a whole `signoff
run` (runs L3). Neither is signed off: the bank is open on static IR drop and on slew
at 5 pins, the ring partition on clock slew at 13 pins at the typical corner. The top
level (run F2) routed globally with no overflow, and its detailed route had 7
violations after six iterations and was still running when these figures were
written, so it has no GDS and no whole run yet. The figures
below come from the runs named, made with the RTL and scripts of commit `fc4d2ef`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptors per cycle, sustained | at least 1.0 | 1.0000 in `make bench` and in the sign-off build, also at seeds 1 to 8 | bench `workload`, `985243c` |
| One ring at full rate | 1.0 | 1.0000 | bench `single_ring`, `985243c` |
| Snoop request to response | at most 8 cycles | 7 | every bench run, `985243c` |
| Read data to first descriptor | at most 11 cycles | 10 | bench `workload`, `line_burst`, `985243c` |
| Bench runs passing | 12 of 12 | 12 of 12 | `make ci` at every level, `fc4d2ef`, and the whole runs L3 |
| Coverage, lines and branches | at least 90% | 99.1% and 98.6% (bank view), 100% and 100% (ring view) | whole runs L3 |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 27 of 30, 16 of 20 | `signoff run --only mutants`, bench of `7db6432` |
| Mutants caught, bank draw | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | whole run L3 |
| Mutants caught, ring draw | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | whole run L3 |
| Protocol models | no error | no error (10.4 M and 3.4 M states) | `make model`, `cda2a26` |
| `dre_bank` setup and hold | no negative slack | +9.2 ps and +5.2 ps | whole run L3 |
| `dre_ring` setup and hold | no negative slack | +13.5 ps and +2.1 ps | whole run L3 |
| `manta_dre` setup and hold | no negative slack | -10.2 ps and -53.1 ps at global route | run F2 |
| `dre_bank` utilization | 52% | 54.9% | run L3 |
| `dre_ring` utilization | 50% | 50.1% | run L3 |
| Outline | about 2:1 | 547 x 266 um, 2.06:1 | run F2 |
| Channels between partitions | at most 12 um | 8.1 to 8.4 um | run F2 |
| SLVT share | at most 25% | 0.7% (bank), 1.0% (ring), 2.7% (top at global route) | runs L3, F2 |
| Global-route overflow | none | 0 at every level | runs L3, F2 |
| Router violations, DRC | none | 0 and 0 (bank, ring) | runs L3 |
| LVS, equivalence, crossings, gate-level simulation | pass | pass (bank, ring) | whole runs L3 |
| Static IR drop | at most 1.5% a level, 3% summed | 2.11% (bank, open), 1.38% (ring) | whole runs L3 |
| Clock and pin slew | see the limits | bank 0.331 ns on 5 pins (open), ring clock 79 ps at TT on 13 pins (open) | whole runs L3 |
| Scan chains flushed | every chain | 6 of 6 (bank), 5 of 5 (ring), 35 of 35 (top with both partitions) | `make scan-flush` on the final partition databases of runs L3 and the placed top of run F2, `fc4d2ef` |
| Control outputs known after reset | all | all seven | `make four-state`, `985243c` |

Slack, power and IR-drop figures rest on the SRAM macros' typical-only views, so they
are estimates. Each open item stands in `signoff/pending` with its figure.
`runs/signoff.csv` holds both partitions' recorded figures.

## Open items

- `manta_dre`: no finished detailed route, GDS or whole run yet (run F2: 7 router
  violations after six iterations). At its global route
  the partitions' trunk was balanced again on the route's parasitics (partitions 5.5
  to 13.9 ps after the top's registers), setup misses by 10.2 ps on a 16-cell path
  into the read-request output register, clocked 111 ps before its launching flop, and
  hold misses by up to 53.1 ps, left for the ECO stage.
- The ECO stage's incremental detailed route diverges (652,506 violations after four
  nets of the bank lost their wires, 894,218 on the ring before). The stage therefore
  repairs only real setup or hold misses, and `ECO_REPAIR=0` keeps it to its report.
  The routed bank, routed again with nothing changed, showed no such jump, so the cause
  lies in the stage's own steps before the router. Until it is found, slew, clock slew and the top's hold have no repair on a
  routed database.
- `dre_bank`: static IR drop 2.11% at the tag macros, and slew 0.331 ns on 5 pins.
- `dre_ring`: clock slew 79 ps at the typical corner on 13 flops behind one of the
  configuration's clock gates.
- Flat timing, boundary skew, the summed IR drop and the design-wide SLVT share need
  the top's whole run. The top's scan flush ran on its placed database.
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
| `make LEVEL-cts`, `LEVEL-route`, `LEVEL-eco`, `LEVEL-gds` | clock tree, routing, the ECO stage (`ECO_REPAIR=0` to report only) and GDS of a level |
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
