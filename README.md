# Manta-DRE

Manta-DRE is the coherent descriptor ring engine of one SmartNIC host port. Host
software posts descriptors by writing ring memory. The engine holds the active lines
of each ring Shared, the snoop that invalidates such a line on a producer write is the
doorbell, and the engine reads the line again, takes out the new 16-byte descriptors
by their phase bit and delivers them on a credit-based port. It is built in ASAP7 for
900 MHz as four bank partitions (`dre_bank`), a ring partition (`dre_ring`) and a top
level (`manta_dre`), with 40 SRAM macros.

![placed top level](runs/manta_dre_placed.png)

The picture is the placed top level, 539 x 262 um: the partitions in one row along
the south (west to east `u_bank0`, `u_bank1`, `u_ring`, `u_bank2`, `u_bank3`) and the
top's own logic in the north strip, gathered under the read-data pins.

## Status

This is the trial netlist. All RTL, the testbench, the protocol models and the
constraints are in, and every level is placed at full size with the clock at 1.111 ns.
Nothing has been through a clock tree, routing or a whole sign-off run, so nothing is
signed off. The figures below come from the commits named under Status figures at the end of
this file; the runs that gave them are in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptors per cycle, sustained | at least 1.0 | 0.923 in `make bench`, 0.893 in the sign-off build (open) | bench `workload` |
| One ring at full rate | 1.0 | 1.0 | bench `single_ring` |
| Snoop request to response | at most 8 cycles | 7 | every bench run |
| Read data to first descriptor | at most 11 cycles | 10 | bench `workload`, `line_burst` |
| Bench runs passing | 12 of 12 | 11 of 12 | `make bench` |
| Protocol models | no error | no error (10.4 M and 3.4 M states) | `make model` |
| `dre_bank` setup slack at placement, SS | about -55 ps or better | -24.2 ps (estimate) | bank P3 |
| `dre_ring` setup slack at placement, SS | about -55 ps or better | +21.9 ps (estimate) | ring P4 |
| `manta_dre` setup slack at placement, SS | about -55 ps or better | -47.3 ps (estimate) | top P1 |
| `dre_bank` utilization | 52% | 52.4% | bank P3 |
| `dre_ring` utilization | 50% | 50.1% | ring P4 |
| Outline | about 2:1 | 539 x 262 um, 2.06:1 | top P1 |
| SLVT share | at most 25% | 0% at every level | bank P3, ring P4, top P1 |
| Cells (bank, ring, top own) | 21,000, 19,000, 13,000 | 27,940, 27,712, 14,071 | flow synthesis |
| Hold, routing, DRC, LVS, IR drop, clock tree | see the limits | not run | |

Slack figures rest on the SRAM macros' typical-only views and ideal clocks, so they
are estimates. What is still open is listed, with its figure, in `tb/pending` and
`signoff/pending`.

## Using it

The test command, which CI runs, is `make ci`. It runs `signoff run --only
lock,design,bench,mutants` at each level, the bank partition's flow through
placement, `signoff run --early` on every level and the floorplan and scan target
check (`scripts/check_floorplan.py`).

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | checks the two Murphi models with rumur (outside CI, about 5 minutes) |
| `make model-test` | runs the Python reference model's tests |
| `make dre_bank-place`, `make dre_ring-place` | synthesis, floorplan and placement of a partition |
| `make manta_dre-views`, `make manta_dre-place` | the partitions' abstracts, then the top through placement |
| `make check-floorplan-LEVEL` | floorplan and scan targets of a placed level |
| `make ci` | what CI runs |

Builds go to `build/`, which should be a link to a folder outside the checkout.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off, configured in `signoff/`), OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Python 3 with pytest,
KLayout, and rumur (Debian package `rumur`) for `make model`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers, `bank/`, `ring/`, `top/` |
| `macros/models/` | simulation models of the five SRAM macros, with the LEF pin names |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC of each level, for the modes `func` and `shift` |
| `flow/` | flow configuration and hooks by level, shared scripts in `flow/common/` |
| `scripts/` | floorplan generation, timing triage and the floorplan check |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `doc/` | the specification, the interface, the design review |
| `runs/` | the runs table, run records and pictures |

## Status figures

The bench figures come from commit `a183a0f`, whose RTL this README's commit
restores, and the protocol-model figures from commit `cda2a26`. The placement figures
come from the RTL of commit `a183a0f` with the flow as committed with this README. An
eight-entry line queue in the ring partition reached 0.985 descriptors per cycle and
was reverted for its size (run record Workload throughput).

## Open items

- The workload reaches 0.923 descriptors per cycle (0.893 in the sign-off run's build)
  against 1.0 (`tb/pending`), so the
  mutant and coverage checks cannot run yet.
- No level has been through a clock tree, routing, GDS or a whole `signoff run`.
- The synthesized cell counts are over the estimates at the bank and ring partitions
  (run record Synthesis cell counts).
- The north strip has not been globally routed. The cut west of the ring partition
  carries 1,846 nets against 1,860 usable tracks.
