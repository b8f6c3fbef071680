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

![Placed layout, run place4](runs/place4_layout.png)

*Placed layout of run place4: macros dark grey, cells coloured by unit
(ingress orange, timer red, ladder banks blue, uncross purple, order logs
green, allocation yellow, fill egress teal).*

## Status

The design is **not signed off**. The RTL, the testbench, the constraints
and the flow through placement are in place, and the flow continues
through the clock tree, routing and GDS. The first pass through that flow
(run route1, on the RTL of place3) built the clock tree and routed globally
with no overflow, and was stopped in detailed routing, so no routed
database, GDS or full `signoff` run exists yet.

The targets of the specification are compared with measured results in the
following table. Placement figures come from run place4 on the RTL of
commit `5790394` (see `runs/runs.rst`). The RTL has changed since only in
the batch timer, whose lateness mark and close request were corrected
after a review, and that RTL has not been placed. Testbench, coverage and
mutant figures come from the sign-off function checks of a CI run on a
clean clone of commit `7cd29a8`.

| Target                                  | Limit                   | Measured                          | Source                   | Met  |
|-----------------------------------------|-------------------------|-----------------------------------|--------------------------|------|
| Clock at SS, 0.63 V, 100 C              | 1.0 GHz, WNS >= 0       | WNS -7.7 ps after placement       | place4                   | no   |
| Sustained order rate                    | >= 500 per 1000 cycles  | 632                               | bench run `workload`     | yes  |
| Close to result, no other close waiting | <= 21 cycles            | 19                                | bench run `workload`     | yes  |
| SLVT share                              | <= 28% of cells         | 0.70%                             | place4                   | yes  |
| Scan chain length                       | <= 400 flops            | 368 to 369                        | place4                   | yes  |
| Utilization at start                    | 50%                     | 50.6%                             | place4                   | yes  |
| Outline                                 | 4:1, east-west          | 606.1 x 153.4 um core (3.95:1)    | place4                   | yes  |
| Size                                    | about 50,000 cells      | 178,124 cells at synthesis        | place4                   | no   |
| Coverage                                | 90% lines and branches  | 99.8% and 99.8%                   | sign-off `coverage`      | yes  |
| Mutants caught                          | 85% of 30, 70% of 20    | 93.3% and 100%                    | sign-off `mutants`       | yes  |
| Static IR drop                          | <= 3% per rail          | not run                           | -                        | open |
| Sign-off in both modes at both corners  | SIGNOFF PASS            | not run                           | -                        | open |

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
