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

![Routed layout, run route2](runs/route2_layout.png)

*Routed layout of run route2 (cells only, fill left out): macros dark grey,
cells coloured by unit (ingress orange, timer red, ladder banks blue, uncross
purple, order logs green, allocation yellow, fill egress teal).*

## Status

The design is **not signed off**. The RTL is **frozen** at commit `104b97d`:
later RTL changes need a reason from a report, a review row or a failing
test. The outline is fixed at a core of 606.960 x 153.360 um (die 611.280 x
157.680 um, 96,387 um2), the outline that 50% utilization and 4:1 give for
the frozen RTL's synthesis.

The frozen RTL has been placed (run place5), routed with no router violation
and streamed to GDS (run route2). Timing is not closed on the routed design,
and no whole `signoff` run in one command has ended on it: the sign-off
checks on the routed database were run as separate runs by group and once
in one command, and the checks that had ended when these figures were taken
are in the table (run record route2, section 4). The IR drop, routing, clocks,
sdc, constrained and exceptions checks of `signoff` on the routed database
had not ended.

The targets of the specification are compared with measured results in the
following table. The figures come from commit `104b97d` (RTL) with the flow
of commits `21b1196` to `735131b` (see `runs/runs.rst`); testbench, coverage
and mutant figures come from the sign-off function checks, run on the RTL of
`104b97d`.

| Target                                  | Limit                   | Measured                          | Source                   | Met  |
|-----------------------------------------|-------------------------|-----------------------------------|--------------------------|------|
| Clock at SS, 0.63 V, 100 C              | 1.0 GHz, WNS >= 0       | WNS -7.4 ps placed, -77.2 ps routed | place5, sign-off `slack` on route2 | no |
| Hold at every corner                    | WNS >= 0                | -32.1 ps, 33 scan inputs          | sign-off `slack` on route2 | no |
| Slew                                    | <= 320 ps               | 135 pins over at SS (390 ps)      | sign-off `electrical`    | no   |
| Routing                                 | no violation            | 0 router violations, no overflow  | route2                   | yes  |
| Sustained order rate                    | >= 500 per 1000 cycles  | 632                               | bench run `workload`     | yes  |
| Close to result, no other close waiting | <= 21 cycles            | 19                                | bench run `workload`     | yes  |
| SLVT share                              | <= 28% of cells         | 1.79% routed                      | route2                   | yes  |
| Scan chain length                       | <= 400 flops            | 368 to 369                        | route2                   | yes  |
| Scan shift through all 64 chains        | every bit shifts        | PASS, 0 chains failed             | route2, `make scan-shift` | yes |
| Utilization at start                    | 50%                     | 50.6% placed, 51.9% routed        | place5, route2           | yes  |
| Outline                                 | 4:1, east-west          | 606.96 x 153.36 um core (3.96:1)  | place5                   | yes  |
| Size                                    | about 50,000 cells      | 178,817 cells at synthesis        | place5                   | no   |
| Coverage                                | 90% lines and branches  | passed                            | sign-off `coverage`      | yes  |
| Mutants caught                          | 85% of 30, 70% of 20    | passed, survivors 17 and 24       | sign-off `mutants`       | yes  |
| Final netlist structure                 | no latch, loop, ...     | passed                            | sign-off `structure`     | yes  |
| Final netlist equal to RTL and synthesis | proof                  | passed                            | sign-off `rtl`, `equiv`  | yes  |
| Gate-level bench                        | every run passes        | 24 of 24                          | sign-off `gatesim`       | yes  |
| LVS                                     | clean                   | passed                            | sign-off `lvs`           | yes  |
| DRC                                     | clean                   | 388 M7.W.2 markers                | sign-off `drc`           | no   |
| Static IR drop                          | <= 3% per rail          | not yet judged                    | -                        | open |
| Sign-off in both modes at both corners  | SIGNOFF PASS            | not yet run in one command        | -                        | open |

The close-to-result figure counts only closes that meet the conditions of
the port interface, section 9, which are narrower than the requirement's
"no other close waiting". The specification records this as a deviation.
Two mutants survive, both in the order log's read overlay, which lays
appends still queued over an allocation read. No case reaches them, and
the reasoning that no port can show them is not complete. Open items stand in
`signoff/pending` and in the specification's section on known limitations.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking,
  latency budget, throughput and known limitations.
- `doc/interface.rst`: everything visible at the ports, enough to verify
  from.
- `doc/design_review.rst`: the review findings, their fixes and the runs
  that cover them.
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
| `make handoff`           | GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC     |
| `make scan-shift`        | shift simulation through every scan chain of the netlist      |
| `make reset-xcheck`      | four-state simulation of the reset in Icarus                  |
| `make bus-plan`          | bus plan table from the routed database                       |
| `make signoff`           | the whole `signoff` run                                       |

On this machine CI took 77 minutes on a clean clone of commit `7cd29a8`,
with 4 flow threads, against an aim of 20 minutes. Synthesis, the
floorplan's timing repair and global placement of 186,000 cells take most
of it.

Each project check has a `-bad` target (`check-outline-bad`, `check-floorplan-bad`,
`check-flow-bad`, `scan-shift-bad`, `reset-xcheck-bad`, `bus-plan-bad`) that
runs it on a damaged input from `tests/cases/` and passes only when the
check fails there.

Results go to `build/`, which may be a link to a cache folder. A stage is
run again when the content of its inputs changes.
