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

![Placed layout, run place2](runs/place2_layout.png)

*Placed layout of run place2: macros dark grey, cells coloured by unit
(ingress orange, timer red, ladder banks blue, uncross purple, order logs
green, allocation yellow, fill egress teal).*

## Status

The design is **not signed off**. The RTL, the testbench, the constraints
and the flow through placement are in place. The full flow to GDS and the
`signoff` run have not been made yet.

The targets of the specification are compared with measured results in the
following table. Placement figures come from run place2 on the RTL of
commit `6a0ad07` (see `runs/runs.rst`). The RTL changed once since, so that
the east port valids take the reset from its first register rather than
from the pin, which removes the worst path of place2. That RTL has not been
placed. Testbench figures come from the sign-off bench check on the RTL as
it stands, and did not change.

| Target                                  | Limit                   | Measured                          | Source                   | Met  |
|-----------------------------------------|-------------------------|-----------------------------------|--------------------------|------|
| Clock at SS, 0.63 V, 100 C              | 1.0 GHz, WNS >= 0       | WNS -137.9 ps after placement     | place2                   | no   |
| Sustained order rate                    | >= 500 per 1000 cycles  | 641                               | bench run `workload`     | yes  |
| Close to result, no other close waiting | <= 21 cycles            | 17 (617 closes)                   | bench run `workload`     | yes  |
| SLVT share                              | <= 28% of cells         | 2.6%                              | place2                   | yes  |
| Scan chain length                       | <= 400 flops            | 368 to 369                        | place2                   | yes  |
| Utilization at start                    | 50%                     | 50.8%                             | place2                   | yes  |
| Outline                                 | 4:1, east-west          | 619.1 x 153.4 um core (4.04:1)    | place2                   | yes  |
| Size                                    | about 50,000 cells      | 186,102 cells                     | place2                   | no   |
| Static IR drop                          | <= 3% per rail          | not run                           | -                        | open |
| Mutants caught                          | 85% of 30, 70% of 20    | 80% and 95%                       | CI run of `ad0fbce`      | no   |
| Sign-off in both modes at both corners  | SIGNOFF PASS            | not run                           | -                        | open |

The close-to-result figure counts only closes that meet the conditions of
the port interface, section 9, which are narrower than the requirement's
"no other close waiting". The specification records this as a deviation.
Open items stand in `signoff/pending` and in the specification's section on
known limitations. The next change is a set of register stations for the
close broadcast and the update bus near the bank columns, which the timing
of place2 calls for.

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
design description, the testbench and the mutants, takes the design through
global placement with the floorplan and constraint checks, and runs the
early sign-off on the placed database.

| Target              | Does                                                             |
|---------------------|------------------------------------------------------------------|
| `make lint`         | Verilator lint of the RTL                                        |
| `make bench`        | `signoff` on the design description and the testbench            |
| `make mutants`      | `signoff` mutant check                                           |
| `make synth`        | synthesis                                                        |
| `make floorplan`    | outline from the synthesized area, macros, pins, power grid      |
| `make place`        | scan stitching, placement and the project's reports              |
| `make ci-place`     | the CI part of the flow, through global placement                |
| `make signoff`      | the whole `signoff` run                                          |

Results go to `build/`, which may be a link to a cache folder. A stage is
run again when the content of its inputs changes.
