# Manta-DRE

Manta-DRE is the coherent descriptor ring engine of one SmartNIC host port. Host
software posts descriptors by writing ring memory. The engine holds the active lines
of each ring Shared, the snoop that invalidates such a line on a producer write is the
doorbell, and the engine reads the line again, takes out the new 16-byte descriptors
by their phase bit and delivers them on a credit-based port. It is built in ASAP7 for
900 MHz as four bank partitions (`dre_bank`), a ring partition (`dre_ring`) and a top
level (`manta_dre`), with 40 SRAM macros.

![placed top level](runs/manta_dre_placed.png)

The picture is the placed top level of run P1, 539 x 262 um: the partitions in one row
along the south (west to east `u_bank0`, `u_bank1`, `u_ring`, `u_bank2`, `u_bank3`)
and the top's own logic in the north strip, gathered under the read-data pins.

## Status

All RTL, the testbench, the protocol models, the constraints and the flow through
routing are in, at full size with the clock at 1.111 ns. Nothing is signed off: no
level has a final database, GDS or whole `signoff run` yet. The RTL is frozen at
commit `985243c` (see RTL freeze below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptors per cycle, sustained | at least 1.0 | 1.0000 in `make bench` and in the sign-off build, also at seeds 1 to 8 | bench `workload`, `985243c` |
| One ring at full rate | 1.0 | 1.0000 | bench `single_ring`, `985243c` |
| Snoop request to response | at most 8 cycles | 7 | every bench run, `985243c` |
| Read data to first descriptor | at most 11 cycles | 10 | bench `workload`, `line_burst`, `985243c` |
| Bench runs passing | 12 of 12 | 12 of 12 | `make bench` and `signoff run --only bench`, `985243c` |
| Coverage, lines and branches | at least 90% | 99.1% and 98.5% | `signoff run signoff/manta_dre.toml --only coverage`, `985243c` |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 27 of 30, 16 of 20 | RTL `985243c`, bench as committed with this README |
| Mutants caught, bank draw | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | RTL `985243c`, bench as committed with this README |
| Mutants caught, ring draw | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | RTL `985243c`, bench as committed with this README |
| Protocol models | no error | no error (10.4 M and 3.4 M states) | `make model`, `cda2a26` |
| `dre_bank` setup and hold | no negative slack | +0.7 ps and +10.0 ps at global route; detailed route stopped | run L2, RTL `6f4b2d4` |
| `dre_ring` setup and hold | no negative slack | -22.5 ps and +3.0 ps extracted after detailed route, 0 router violations | run L2, RTL `6f4b2d4` |
| `manta_dre` setup and hold | no negative slack | -376.0 ps and -181.7 ps at global route | run F1, RTL `6f4b2d4` |
| `dre_bank` utilization | 52% | 54.6% | run L2 |
| `dre_ring` utilization | 50% | 57.3% (open) | run L2 |
| Outline | about 2:1 | 539 x 265 um, 2.03:1 | run F1 |
| Channels between partitions | at most 12 um | 8.3 to 8.4 um | run F1 |
| SLVT share | at most 25% | 0.7% (bank), 0.9% (ring), 0.7% (top own) | runs L2, F1 |
| Global-route overflow | none | 0 at every level | runs L2, F1 |
| Scan chains flushed | every chain | 35 of 35 | `make scan-flush` on the placed databases of `48e953d` |
| Control outputs known after reset | all | all seven | `make four-state`, `985243c` |
| Static IR drop, DRC, LVS, antennas | see the limits | not run | |

Slack figures rest on the SRAM macros' typical-only views, so they are estimates.
The physical runs used the RTL of commit `6f4b2d4`; the RTL has changed since in the
bank's refetch slot and the ring's mark server (commit `985243c`), so every level must
be built again from synthesis. Each open item stands in `signoff/pending` with its
figure.

## Open items

- `dre_bank`: detailed routing does not converge (12,183 violations after the first
  iteration, nearly all on M2), and the run was stopped.
- `dre_ring`: routed with no violation, but 22.5 ps short of setup extracted, and over
  its utilization target (57.3%) since the line-queue changes added 873 cells. Its
  width must be set again from the synthesized area.
- `manta_dre`: the partitions' clock trunk was balanced on placement parasitics, and
  on global-route parasitics the partitions are clocked 110 to 160 ps after the top's
  registers, which gives the setup and hold misses above. The north strip runs at 80
  to 100% of its tracks between `u_bank1` and `u_bank2` (run record Top routing).
- No GDS, partition views from a final database, power or IR-drop figure, DRC or LVS
  at any level, so the flat timing, boundary skew and summed IR-drop scripts have run
  only on placed and clock-tree databases.
- The ring's ECO stage repaired 40 cells on the routed database, but its incremental
  route did not converge (894,218 violations at 70% of the first pass).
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
| `make LEVEL-cts`, `LEVEL-route`, `LEVEL-gds` | clock tree, routing, ECO stage and GDS of a level |
| `make LEVEL-views` | a partition's LEF and Liberty for the top, one corner per session |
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
