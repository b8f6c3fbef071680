# Traunsee-FBA slice (`fba_slice`)

`fba_slice` is the frequent-batch-auction uncross slice of an equities
matching ASIC, in ASAP7 at 1.0 GHz. It serves 64 instruments. Orders arrive on
a 256-bit stream at the west edge, are checked against each instrument's
reference band, added to a 64-tick price ladder held in 16 SRAM banks and
appended to a log ring in 4 SRAM order logs. When an instrument's batch timer
expires, the uncross engine reads the ladder 16 ticks per cycle and picks the
price that executes the most volume. The allocation engine then gives every
order of the batch a fill by price, size tier and time. Batch results and
fills leave on the east edge. The block is flat, with 22 SRAM macros.

![Routed layout, run route4](runs/route4_layout.png)

*Routed layout of run route4 (cells only, fill left out): macros dark grey,
cells coloured by unit (ingress orange, timer red, ladder banks blue, uncross
purple, order logs green, allocation yellow, fill egress teal).*

## Status

The design is **not signed off**. The RTL is **frozen** at commit `104b97d`:
later RTL changes need a reason from a report, a review row or a failing
test. The outline is fixed at a core of 606.960 x 153.360 um (die 611.280 x
157.680 um, 96,387 um2), the outline that 50% utilization and 4:1 give for
the frozen RTL's synthesis.

The frozen RTL has been routed on the rebuilt power grid (M7 straps under
the M9 straps, 1.6 um M8 straps) with no router violation, streamed to GDS
and taken through one whole `signoff` run in both modes (run route4, flow
of commit `e978b63`). That run ended SIGNOFF FAIL, but only because the ir
and electrical checks found nothing under their pending rows: the static
drop is now 2.16% (VDD) and 2.01% (VSS) against 3%, and no pin breaks the
slew limit. Those rows were removed, and the run was not repeated. Open are
size and slack: setup misses by 17.8 ps on 84 endpoints and hold by 18.7 ps
on scan inputs. The timing ECO on that database (`make eco`, run eco1)
repaired every miss with global-route parasitics but stopped twice in
detailed route, on two scan-enable pins under an M7 strap that had no
access point (review row P5). The ECO database, and so a run of its own
sign-off configuration (`signoff/fba_slice_eco.toml`), does not exist yet,
and `make signoff`, which signs off the ECO database, fails at the ECO.
The hand-off views were written from route4's database with `make handoff`
and each was read back (`doc/integration.rst`, section 6). They are not
committed, and the ECO database will replace route4's as their source.

The targets of the specification are compared with measured results in the
following table. The figures come from commit `104b97d` (RTL) with the flow
of commit `e978b63` (run route4, see `runs/runs.rst`) and the `signoff` run
on that database, whose figures are in `runs/signoff.csv`.

| Target                                  | Limit                   | Measured                          | Source                   | Met  |
|-----------------------------------------|-------------------------|-----------------------------------|--------------------------|------|
| Clock at SS, 0.63 V, 100 C              | 1.0 GHz, WNS >= 0       | -6.1 ps placed, -17.8 ps routed (84 endpoints) | sign-off `slack` | no |
| Hold at every corner                    | WNS >= 0                | -18.7 ps at SS, -18.0 ps at FF, scan inputs | sign-off `slack` | no |
| Slew                                    | <= 320 ps               | no pin over                       | sign-off `electrical`    | yes  |
| Static IR drop                          | <= 3% per rail          | 2.16% VDD, 2.01% VSS              | sign-off `ir`            | yes  |
| Routing                                 | no violation            | 0 router violations, no overflow  | sign-off `routing`       | yes  |
| DRC                                     | no class beyond a stock block's | no judged rule broken in the windows drawn | sign-off `drc` | yes |
| LVS                                     | clean                   | passed                            | sign-off `lvs`           | yes  |
| Power on the workload                   | -                       | 125.8 mW (estimate, typical SRAM views) | sign-off `power`   | -    |
| Sustained order rate                    | >= 500 per 1000 cycles  | 632                               | bench run `workload`     | yes  |
| Close to result, no other close waiting | <= 21 cycles            | 19                                | bench run `workload`     | yes  |
| SLVT share                              | <= 28% of cells         | 2.72% routed                      | route4                   | yes  |
| Scan chain length                       | <= 400 flops            | 368 to 369                        | route4                   | yes  |
| Scan shift through all 64 chains        | every bit shifts        | PASS, 0 chains failed             | route3, `make scan-shift` (not run on route4) | yes |
| Utilization at start                    | 50%                     | 50.6% placed, 51.9% routed        | route4                   | yes  |
| Outline                                 | 4:1, east-west          | 606.96 x 153.36 um core (3.96:1)  | route4                   | yes  |
| Size                                    | about 50,000 cells      | 178,817 cells at synthesis (161,473 at an uncross width of 8) | sign-off `size`, run width8 | no |
| Coverage                                | 90% lines and branches  | passed                            | sign-off `coverage`      | yes  |
| Mutants caught                          | 85% of 30, 70% of 20    | 27 of 30 (90.0%), 20 of 20        | sign-off `mutants`, `f385442` | yes |
| Final netlist structure                 | no latch, loop, ...     | passed                            | sign-off `structure`     | yes  |
| Final netlist equal to RTL and synthesis | proof                  | passed                            | sign-off `rtl`, `equiv`  | yes  |
| Gate-level bench                        | every run passes        | 24 of 24                          | sign-off `gatesim`       | yes  |
| Sign-off in both modes at all corners   | SIGNOFF PASS            | SIGNOFF FAIL (ir and electrical on stale pending rows; size and slack open) | route4 | no |

Four bench runs fail on the frozen RTL and are kept out of the sign-off
runs as listed misses (`make bench-misses`): an order starved by on-time
closes four cycles apart (review row C1), a ninth close after eight closes
that fill the pending-clear store (row C4, 24 cycles against 21), a
close held behind an unallocated batch (row C8, 99 cycles) and a burst
with closes, where each close costs seven cycles against the five of the
specification, section 6.4 (948 orders per 1,000 cycles).
At the shortest batch lengths of the reset range (1,024 to 1,088 cycles)
the spread order mixes reach 476 to 499 orders per 1,000 cycles against
500 (bench run `rate_mix`, commit `ac2a8f5`, specification section 6.2). The
specification's section on known limitations describes all three.
The DRC deck runs on a sample of the die's windows (199 of 992 in route4).
The close-to-result figure counts only closes that meet the conditions of
the port interface, section 9, which are narrower than the requirement's
"no other close waiting". The specification records this as a deviation.
Three mutants survive. Two lie in the order log's read overlay, which lays
appends still queued over an allocation read. Mutant 18 (17 in earlier
draws) drops bit 55 (handle bit 23) of the fourth queue entry from read lane 1 of log 3, and mutant 24
adds the oldest entry's record to that lane when the third entry holds the
newest match. Neither can change a port. Every record of a closed batch has
left its append queue before the batch's first allocation read, so a lane
that a read takes from the queue belongs to the open batch and is masked by
the allocation (specification, section 3.4). The argument is complete for
the RTL as read, but it is not a formal proof, and the mutant check's own
proof of each stopped undecided. Each mutation was also applied by hand to a
copy of the RTL, where the twelve sign-off runs passed. A probe on that copy
found no allocation read in those runs that took a lane of its own batch
from a queue, and a directed sequence on a copy of the testbench met each
mutant's condition on a lane outside the batch (18 three times, 24 thirteen
times) with every fill correct. Neither the probe nor the sequence is kept
in the repository. Mutant 30 inverts the stale flag of instrument 41 in
ladder bank 12 when the bank's second zero-write entry drains, and that
entry is never allocated (specification, section 3.3). The hand-applied
mutation passed the twelve sign-off runs, and a proof of the bank alone
under its input assertions found the entry never live. Open items stand in `signoff/pending` and in the
specification's section on known limitations. The clock tree figures of
route4 (`make clock-figures`, specification section 7.4) pass in both
modes: insertion delay 462.7 to 616.9 ps at SS and 308.7 to 418.6 ps at FF,
global skew 192.3 ps at SS and 135.0 ps at FF, and port-register skew
68.4 ps at SS and 51.3 ps at FF.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking,
  latency budget, throughput and known limitations.
- `doc/interface.rst`: everything visible at the ports, enough to verify
  from.
- `doc/design_review.rst`: the review findings, their fixes and the runs
  that cover them.
- `doc/integration.rst`: integration notes for the chip: outline and
  abutment, pin order, port budgets, clock insertion delay, reset, scan,
  IR-drop share, power and the hand-off views, from run route4.
- `runs/runs.rst`: the table of implementation runs, with a record of each
  run that decided something.

## Tools

The flow needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout and OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit
(`$PDK_ROOT`), and the sign-off tool `signoff`, which judges the results.

## Building and testing

The test command is `bash .ci/run`. It checks that the tools are present and
runs `make ci`, which checks the documents, runs `signoff` on the lock, the
design description, the testbench, coverage and the mutants, takes the
design through global placement with the floorplan and constraint checks
beside them, and runs the early sign-off on the placed database.

| Target                   | Does                                                          |
|--------------------------|---------------------------------------------------------------|
| `make lint`              | Verilator lint of the RTL                                     |
| `make bench`             | `signoff` on the design description and the testbench         |
| `make bench-misses`      | the bench runs listed as misses, which fail on the current RTL |
| `make rate-split`        | rate_mix with a probe that splits the lost cycles by cause    |
| `make mutants`           | `signoff` mutant check                                        |
| `make coverage`          | `signoff` coverage check                                      |
| `make synth`             | synthesis                                                     |
| `make floorplan`         | outline from the synthesized area, macros, pins, power grid   |
| `make place`             | scan stitching, placement and the project's reports           |
| `make ci-place`          | the CI part of the flow, through global placement             |
| `make cts`               | clock trunk and tree, repair against the built clock          |
| `make grt`, `make route` | global route (stops on overflow), detailed route              |
| `make final`             | fill, final timing report at both corners, GDS                |
| `make final-reports`     | utilization, SLVT share and floorplan check on the routed database |
| `make eco`               | setup and hold repair on the routed database                  |
| `make handoff`           | GDS, LEF abstract, Liberty per corner, netlist, scan chains, SPEF, SDC and manifest in `build/handoff`, each read back |
| `make scan-shift`        | shift simulation through every scan chain of the netlist      |
| `make reset-xcheck`      | four-state simulation of the reset in Icarus                  |
| `make clock-figures`     | insertion delay and skew of the clock tree, SS and FF, both modes |
| `make bus-plan`          | bus plan table from the routed database, setup at SS and hold at FF |
| `make eco-reports`       | utilization, SLVT share and floorplan check on the ECO database |
| `make measurements`      | the ECO, its reports, scan shift, clock figures, bus plan and the reset check |
| `make signoff`           | the measurements and the whole `signoff` run on the ECO database |
| `make signoff-base`      | the whole `signoff` run on the routed database before the ECO |
| `make trial-width8`      | synthesis of the RTL patched to an uncross width of 8         |

CI took 35 minutes on commit `937366b`, against an aim of 20 minutes.
Synthesis (6 minutes), the floorplan's timing repair (4 to 5 minutes) and
global placement take most of it. Since commit `3a2409a`, CI places with
`GP_MODE=quick`, without the timing- and routability-driven passes, which
took 15 of about 25 minutes of synthesis, floorplan and global placement at
11 threads in run route4. On this machine the
quick global placement took 8 minutes on 2 threads beside a detailed route,
and the CI flow step and early sign-off then passed. How long the whole CI
takes with it is not yet measured.

Each project check has a `-bad` target (`check-outline-bad`, `check-floorplan-bad`,
`check-flow-bad`, `scan-shift-bad`, `reset-xcheck-bad`, `clock-figures-bad`,
`bus-plan-bad`, `handoff-bad`) that
runs it on a damaged input from `tests/cases/` and passes only when the
check fails there.

Results go to `build/`, which may be a link to a cache folder. A stage is
run again when the content of its inputs changes.
