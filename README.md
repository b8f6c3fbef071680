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

![Routed layout, run route15](runs/route15_layout.png)

*Routed layout of the database of run route15 that sign-off judged (after
the ECO and the Vt swap; cells only, fill left out): macros dark grey,
cells coloured by unit (ingress orange, timer red, ladder banks blue,
uncross purple, order logs green, allocation yellow, fill egress teal).
The empty vertical strips are the keep-outs under the M7 supply straps.*

## Status

**Release 1.2 is commit `7835400`** (run route15, SIGNOFF PASS with the
release bars), on the current RTL, that of commit `c5105fd`. Release 1.1
(commit `296941a`, run route14) has the RTL of commit `b0d7ce1`, before
the close queue change.

The close queue change lets a free head pass over every stale entry (left
by an ENABLE that restarts an instrument whose close is queued) in one
cycle, and lets a restarted instrument enter again while its stale entries
wait. The latency bound of the port interface, section 9, therefore holds
without a condition on stale entries. The close_pairs run ends with a
phase of stale entries ahead of a close, whose rounds give 17 to 19
cycles. On the RTL of release 1.1 the same rounds gave up to 35 cycles
(specification, section 5.3).

Run route15 (`runs/2026-12-27_route15.rst`) was one `make signoff
NUM_CORES=12` on a clean clone of `c5105fd` with an empty build folder. It
gave **SIGNOFF PASS** (29 checks passed; antenna, rebuilt, levels, faults
and record not applicable), and `make release` on commit `7835400`, which
adds the figures that the first wrote to `runs/signoff.csv`, gave SIGNOFF
PASS with the release bars (30 checks passed, with record). While the run
was in its ECO route, its clone was moved on to commit `6a8cfcf`, which
changes only the testbench and the documents; no flow stage reads them, so
no stage ran twice, and the sign-off judged the testbench of `6a8cfcf`.

In functional mode, setup is met by 11.0 ps at SS
(`u_timer.close_req_instrument[1]` to `u_ingress.batch[14][15]`) and hold
by 7.7 ps at FF. Shift mode times `scan_en` to the SE pins of the 23,412
scan flops and the test enables of the 22 macro clock gates. It meets
setup by 2,109.3 ps at SS and 2,342.1 ps at FF, and hold by 7.7 ps. No pin
passes the 320 ps slew limit in either mode; the worst is 310.9 ps, at FF.
With the 5 % derates, the scan-enable tree's insertion delay is 380.2 to
664.1 ps at SS and 261.7 to 517.8 ps at FF (`make clock-figures`).

Every figure in the targets table below comes from run route15: its
sign-off on commit `6a8cfcf` (bench, coverage and mutants included) and
the measurements of the same `make signoff`, except the burst rate. The
outline is fixed at a core of 606.960 x 153.360 um (die 611.280 x 157.680
um, 96,387 um2), the outline that 50% utilization and 4:1 gave for the RTL
at its freeze (commit `104b97d`).

**Release 1.0 is commit `f358d4e`** (run route11), signed off under shift
constraints that held `scan_en` at 1. Its layout has the scan-enable daisy
chain that the ECO now replaces, which misses the current shift
constraints by about 1.8 ns of setup, so it does not meet them.

What is closed and what is open, in short: every `signoff` check is
closed on release 1.2, the current RTL, with the scan-enable timing of
shift mode. Open are items of the function that the sign-off set does not
hold: the listed burst-rate miss, spread order mixes below 500 at the
shortest reset-range batch lengths, the dead zero-write entry behind
mutant 30, and mutants 20 and 26, which are argued and not proven unable
to change a port. The routed base database before the ECO misses setup by
30.4 ps (route15) and has the daisy chain, so only the ECO's database is
fit for sign-off. The sign-off bench is built without the RTL's
assertions; a separate Verilator build with them passed every run once,
outside the repository's targets.

**RTL.** The RTL removes four review rows: a pending-clear store that a run
of closes could fill (row C4, now one stale flag per instrument in each
bank), a close held behind its instrument's unallocated batch (row C8, now
a closed-batch list), an order starved by on-time closes (row C1, now a
shortest batch length of 321 cycles) and an ENABLE racing its instrument's
close (row C3, outcome stated). The change was reviewed by a reviewer with
no part in it before its RTL was written (`doc/design_review.rst`, section
6). The testbench then found a stale close-queue entry taken as live, which
the timer now cannot keep (row Q1). The close queue change of commit
`c5105fd` (row Q2) was reviewed in the same way, with its RTL, and its two
serious findings (rows Q3 and Q4) are fixed in that commit (section 7).
All twelve sign-off bench runs pass on the current RTL, the runs that were
listed misses (starved_order, clear_store, held_close) among their phases,
and the coverage and mutant checks pass: 99.83% of lines and 99.62% of
branches, 28 of 30 mutants caught, 20 of 20 in control logic (sign-off
of run route15). Every uncross
add is a kept Kogge-Stone adder (`rtl/prefix_adder.sv`).

**Layout.** The base flow synthesizes the RTL (184,341 cells), places it
with scan stitched by location, builds the clock trunk and tree, and
routes; the routed base design of route15 misses setup by 30.4 ps on 127
endpoints and meets hold by 1.1 ps. The ECO then repairs setup on the extraction
to a 45 ps margin and hold to 10 ps, rebuilds the scan-enable net as a
tree with a relay buffer at the port in shift mode, repairs that mode's
slew, capacitance and hold, and routes the whole design again from the
global route's guides. In route15 its router reached no violation in 55
minutes, and the routed ECO database missed setup by 6.8 ps on 22
endpoints in the flow's final report. The ECO's margin is meant to cover
the global route's estimate, which lies above the extraction on the worst
paths of a routed design (by 23.8 ps on average on route10's 300 worst
endpoints, `runs/2026-12-25_route11.rst`, section 6); the route loses
part of it. The last stage therefore swaps cells of the worst paths to
SLVT, with no wire changed, until no path is within 10 ps of failing: in
route15 78 cells in two rounds, which took setup to +11.0 ps with hold
unchanged.

The targets of the specification are compared with measured results in the
following table. The figures come from run route15: the sign-off on its
database (figures in `runs/signoff.csv`) and the measurements of the same
`make signoff`, except the burst rate.

| Target                                   | Limit                                             | Measured                                                 | Source                  | Met     |
|------------------------------------------|---------------------------------------------------|----------------------------------------------------------|-------------------------|---------|
| Clock at SS, 0.63 V, 100 C               | 1.0 GHz, WNS >= 0                                 | +11.0 ps (functional mode)                               | sign-off `slack`        | yes     |
| Hold at every corner                     | WNS >= 0                                          | +7.7 ps, at FF                                           | sign-off `slack`        | yes     |
| Slew                                     | <= 320 ps                                         | 310.9 ps at worst (FF), both modes                       | sign-off `electrical`   | yes     |
| Static IR drop                           | <= 3% per rail                                    | 2.37% VDD, 2.15% VSS                                     | sign-off `ir`           | yes     |
| Routing                                  | no violation                                      | 0 router violations, no overflow, base and ECO           | sign-off `routing`      | yes     |
| DRC                                      | no class beyond a stock block's                   | no judged rule broken in the 199 windows drawn           | sign-off `drc`          | yes     |
| LVS                                      | clean                                             | passed                                                   | sign-off `lvs`          | yes     |
| Power on the workload                    | -                                                 | 125.0 mW (estimate, typical SRAM views)                  | sign-off `power`        | -       |
| Sustained order rate                     | >= 500 per 1000 cycles                            | 632                                                      | bench run `workload`    | yes     |
| Burst order rate                         | 1 per cycle                                       | 1000 per 1000 cycles from idle; 948 with 8 closes (`make bench-misses` on `7835400`) | bench run `burst_rate`  | partly  |
| Close to result, no other close waiting  | <= 21 cycles                                      | 19                                                       | bench run `workload`    | yes     |
| SLVT share                               | <= 28% of cells                                   | 1.23%                                                    | `make eco-reports`      | yes     |
| Scan chain length                        | <= 400 flops                                      | 365 to 366                                               | `make eco-reports`      | yes     |
| Scan shift through all 64 chains         | every bit shifts                                  | PASS, 64 chains, 0 failed                                | `make scan-shift`       | yes     |
| Four-state reset                         | outputs known after reset                         | PASS                                                     | `make reset-xcheck`     | yes     |
| Utilization at start                     | 50%                                               | 52.1% routed after the ECO                               | `make eco-reports`      | yes     |
| Outline                                  | 4:1, east-west, fixed                             | 611.280 x 157.680 um die, 96,387 um2                     | sign-off `goals`        | yes     |
| Size                                     | at most 350,000 cells (twice the planned 175,000) | 184,341 cells at synthesis; 167,491 counted by `signoff` | sign-off `size`         | yes     |
| Coverage                                 | 90% lines and branches                            | 99.83% lines, 99.62% branches                            | sign-off `coverage`     | yes     |
| Mutants caught                           | 85% of 30, 70% of 20                              | 28 of 30, 20 of 20                                       | sign-off `mutants`      | yes     |
| Final netlist structure                  | no latch, loop, ...                               | passed                                                   | sign-off `structure`    | yes     |
| Final netlist equal to RTL and synthesis | proof                                             | passed                                                   | sign-off `rtl`, `equiv` | yes     |
| Gate-level bench                         | every run passes                                  | 24 of 24                                                 | sign-off `gatesim`      | yes     |
| Clock tree                               | -                                                 | insertion 429.4 to 563.9 ps at SS, 279.7 to 370.5 ps at FF; skew 178.0 / 124.0 ps; port-register skew 35.2 / 18.8 ps (functional mode) | `make clock-figures`    | -       |
| Bus plan                                 | every stage met                                   | 26 stages; least setup 22.4 ps at SS, least hold 7.6 ps at FF (`runs/route15_bus_plan.rst`) | `make bus-plan`         | yes     |
| Scan enable, shift mode                  | setup and hold met at SS and FF                   | setup +2,109.3 ps at SS, +2,342.1 ps at FF; hold +7.7 ps; insertion 380.2 to 664.1 ps at SS, 261.7 to 517.8 ps at FF | sign-off `slack`, `make clock-figures` | yes     |
| Sign-off in both modes at all corners    | SIGNOFF PASS                                      | SIGNOFF PASS, 29 checks passed; 30 with the release bars | sign-off                | yes     |

One bench run fails and is kept out of the sign-off runs as a listed miss
(`make bench-misses`): a burst with closes, where each close costs seven
cycles against the five of the specification, section 6.4. At the shortest
batch lengths of the reset range (1,024 to 1,088 cycles) the spread order
mixes reach 476 to 499 orders per 1,000 cycles against 500 (bench run
`rate_mix`, specification section 6.2). The close-to-result bound holds
under the conditions of the port interface, section 9. Two of them narrow
the requirement's "no other close waiting": `res_ready` low and eight other
unallocated batches, which finite storage under east back-pressure forces
(specification, section 5.4). The DRC deck runs on a sample of the die's
windows (199 of 992 in route6, route9, route10, route11, route14 and
route15).

Two mutants of the draw on the RTL of `d5ea2bb` survive (20 and 26). Both
change only the data of a queued append that a read lays over its word in
order log 3, lane 1, and are argued unable to change a port (specification,
section 3.4), which is not a formal proof. Mutant 16 (a lost carry into bit
21 of a group's running sell sum) survived the bench of `d5ea2bb`, whose
batches never brought a sum to 2^21. It is caught since the tied_book run
drives books of 64 orders whose supply at the clearing tick, buy sums below
it and buy total pass 2^21. The draw of `f385442` left a stale-flag mutant (30) in
the second zero-write entry of a bank, which is never allocated while the
sequencer keeps the bank's timing (specification, section 3.3, with a
bank-alone proof and a probe that are not kept in the repository). That
entry is logic that serves no function and is an open item. Open items stand in the specification's section on known
limitations.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking,
  latency budget, throughput and known limitations.
- `doc/interface.rst`: everything visible at the ports, enough to verify
  from.
- `doc/design_review.rst`: the review findings, their fixes and the runs
  that cover them.
- `doc/integration.rst`: integration notes for the chip: outline and
  abutment, pin order, port budgets, clock insertion delay, reset, scan,
  IR-drop share, power and the hand-off views, from run route15.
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
| `make eco`               | setup, hold and slew repair on the routed database, the scan-enable tree, a new route, then a Vt swap on the routed ECO database |
| `make handoff`           | GDS, LEF abstract, Liberty per corner, netlist, scan chains, SPEF, SDC and manifest in `build/handoff`, each read back |
| `make scan-shift`        | shift simulation through every scan chain of the netlist      |
| `make reset-xcheck`      | four-state simulation of the reset in Icarus                  |
| `make clock-figures`     | insertion delay and skew of the clock tree, SS and FF, both modes, and of the scan-enable tree in shift mode |
| `make bus-plan`          | bus plan table from the routed database, setup at SS and hold at FF |
| `make eco-reports`       | utilization, SLVT share and floorplan check on the ECO database |
| `make measurements`      | the ECO, its reports, scan shift, clock figures, bus plan and the reset check |
| `make signoff`           | the measurements and the whole `signoff` run on the ECO database |
| `make release`           | `signoff --release` on the ECO database, then the measurements and the hand-off views |
| `make signoff-base`      | the whole `signoff` run on the routed database before the ECO |
| `make trial-width8`      | synthesis of the RTL patched to an uncross width of 8         |

CI aims at 20 minutes. Synthesis, the floorplan's timing repair and global
placement take most of it, so CI places with `GP_MODE=quick`, without the
timing- and routability-driven passes. On a clean clone of commit `7af07dd`,
with no other run on the machine, CI passed in 1,157 s (19.3 minutes): flow
step 1,021 s, early sign-off 125 s, and the function checks beside them. On
a clean clone of commit `6633ea3` (the RTL, flow and documents of release
1.2 and its records), with an empty home folder and no other run on the
machine, CI passed in 1,045 s (17.4 minutes): documents 9 s, flow step
922 s, early sign-off 113 s, and the function checks beside them
(`runs/2026-12-27_route15.rst`).

Each project check has a `-bad` target (`check-outline-bad`, `check-floorplan-bad`,
`check-flow-bad`, `scan-shift-bad`, `reset-xcheck-bad`, `clock-figures-bad`,
`clock-figures-scan-enable-bad`, `bus-plan-bad`, `handoff-bad`) that
runs it on a damaged input from `tests/cases/` and passes only when the
check fails there.

Results go to `build/`, which may be a link to a cache folder. A stage is
run again when the content of its inputs changes.

### Trials

`trials/` holds the scripts and the patch of earlier trials and ECO
diagnoses. No flow target, `make signoff` or CI reads them. Each ran on the
database or RTL of the commit given in the following table, and its record
gives the command.

| File                                   | Ran on                                              | Record                          |
|----------------------------------------|-----------------------------------------------------|---------------------------------|
| `uncross_width8.patch`, `trials.mk`    | RTL of `104b97d` (`make trial-width8`)              | `runs/2026-12-24_width8.rst`    |
| `pin_access_count.tcl`, `eco_stopped_pins.txt` | ECO database of `bf3e948`                   | `runs/2026-12-25_eco3.rst`      |
| `clock_layers_grt.tcl`                 | clock tree of `b0d7ce1` (route9) and `db54bf6` (route10) | `runs/2026-12-25_clk56.rst`, `runs/2026-12-25_route10.rst` |
| `parasitic_correlation.tcl`, `.py`     | global-routed and routed databases of `db54bf6` (route10) | `runs/2026-12-25_route10.rst` |
| `trunk_spacing_route.tcl`              | global-routed database of `db54bf6` (route10)       | `runs/2026-12-25_route10.rst`   |
| `vt_swap_probe.tcl`                   | routed ECO database of `e6dbcad` (route12)          | `runs/2026-12-26_route12.rst`   |
| `vt_hold_probe.tcl`                   | routed base database of `0c113ee` (route14)         | `runs/2026-12-27_route14.rst`   |
