.. ===========================================================================
.. 2026-12-27_route15.rst : layout of the close queue change
.. ===========================================================================

====================================================
Run record: layout of the close queue change
====================================================

1. Run
======

Commit ``c5105fd`` changes the batch timer's close queue (specification,
section 2.7; review rows Q2 to Q5). A free head takes the first live ring
entry and passes over every stale entry ahead of it in the same cycle, and
a restarted instrument enters again while its stale entries wait. The
change needs a new layout, since the RTL of release 1.1 is frozen in its
database. The flow is that of commit ``0c113ee`` (route14), unchanged.

The run is one ``make signoff NUM_CORES=12`` on a clean clone of
``c5105fd`` with an empty build folder, started on 2026-12-27 at 17:48. A
first start at 17:40 on commit ``f26e5d1``, the change before its review
fixes, was stopped by its process id in synthesis after the review.

2. Synthesis
============

Synthesis ended at 17:53. The timer's change takes 48 flops off the
design (64 ``entered`` flags out, 16 live flags in) and adds 453 cells at
synthesis, as given in the following table (``synth_stat.txt`` and the
outline step's log).

==========================  ==============  ==============
Figure                      route14         route15
==========================  ==============  ==============
Cells at synthesis          166,118         166,571
Flops at scan size          23,460          23,412
Cell area, scan size (um2)  24,348.9        24,370.6
==========================  ==============  ==============

The fixed core stays within the outline step's 2 % band of 50 %
utilization.

3. Placement to global route
============================

Every stage ran with 12 threads. The stage logs ended at these times:
synthesis 17:53, floorplan 17:57, global placement 18:13, resizing 18:18,
detailed placement 18:23, clock tree 18:32, global route 18:56. Global route took
24 minutes against route14's 42. The figures of each repair are given in
the following table with route14's (ps, setup and hold, from the flow's
own summaries with placement or global-route parasitics).

===========================================  ==============  ==============
Point                                        route14         route15
===========================================  ==============  ==============
After the placement repair, setup            +1.1            +0.7
Clock tree, before repair                    -62.1 / -66.1   -63.2 / -66.0
Clock tree, shift mode before repair, hold   -68.8           -45.2
Clock tree, after repair                     -0.4 / -0.1     -1.0 / -0.3
Global route, before repair                  -54.8 / -12.5   -42.0 / -13.2
Global route, shift mode after repair        -1,970.8 / +10  -1,919.0 / +10
Global route, after repair                   -0.9 / +0.3     -1.6 / +1.6
===========================================  ==============  ==============

The shift-mode setup figure is that of the daisy chain that
``repair_design`` builds on ``scan_en``, which only the ECO replaces. The
global route left no overflow (``0 / 0 / 0``, 1,820,430 um of wire).
Detailed route started at 19:00.

4. Detailed route and final report
==================================

The detailed router took 55 minutes (route14: 91) at a peak of 36.9 GB and
ended at 19:55 with no violation. The final report (19:56 to 20:03) read
the routed base design with its extraction at both corners.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.              (after 59248, 8027, 4811, 159, 10)
   [INFO DRT-0267] cpu time = 09:51:13, elapsed time = 00:54:40, memory = 29671.72 (MB), peak = 36939.25 (MB)
   final_timing: setup WNS -30.4 ps, TNS -1103.2 ps, 127 violating endpoints
   final_timing: hold  WNS 1.1 ps, TNS 0.0 ps, 0 violating endpoints

The worst setup path runs from ``g_log[2].u_log.read_addr[3]`` through the
order log's SRAM to ``g_log[2].u_log.rd_data[37]``, a path that rests on
the typical-only fakeram view with its 10 % derate. Route14's routed base
design missed setup by 31.1 ps on 53 endpoints (TNS -0.35 ns) and hold by
3.8 ps; route15's misses setup by as much on more endpoints and meets hold.
The ECO started at 20:04.

5. ECO
======

The ECO's repair ran from 20:04 to 20:17 and gave these lines.

.. code-block:: text

   eco: before setup WNS -30.4 ps, TNS -1103.2 ps, 127 violating; hold WNS 1.1 ps, TNS 0.0 ps, 0 violating
   eco: estimate setup WNS -1.6 ps, TNS -4.8 ps, 5 violating; hold WNS 1.6 ps, TNS 0.0 ps, 0 violating
   [INFO RSZ-0038] Inserted 25 buffers in 21 nets.
   [INFO RSZ-0040] Inserted 97 buffers.
   [INFO RSZ-0051] Resized 1752 instances: 106 up, 0 up match, 0 down, 1646 VT
   [INFO RSZ-0032] Inserted 225 hold buffers.
   eco: shift  setup WNS -1712.1 ps, TNS -6541977.7 ps, 7472 violating; hold WNS 3.7 ps, TNS 0.0 ps, 0 violating
   [INFO FLW-0980] scan_enable_tree: 940 leaves, 4 levels and a relay at the port, 148 buffers added, 7 relay buffers removed
   eco: shift-tree setup WNS 2488.4 ps, TNS 0.0 ps, 0 violating; hold WNS 4.6 ps, TNS 0.0 ps, 0 violating
   eco: shift-repaired setup WNS 2058.9 ps, TNS 0.0 ps, 0 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   eco: repair setup WNS -12.5 ps, TNS -36.1 ps, 11 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   [INFO FLW-0970] eco: 5582 nets rewired

As in route14, the last summary times the functional mode with placement
estimates on the nets that the shift pass estimated again, so its -12.5 ps
is not the repair's own figure. The ECO's route from the guides started at
20:23.

6. ECO route, final report and Vt swap
======================================

The ECO's route reached no violation at 21:16, after 55 minutes (route14:
90). The ECO's final report ended at 21:24, the Vt swap at 21:34, and the
Vt-swap variant's final report and GDS at 21:42. They gave these lines.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.              (after 59862, 7869, 4901, 144, 9)
   [INFO DRT-0267] cpu time = 09:55:20, elapsed time = 00:55:03, memory = 29443.75 (MB), peak = 36184.91 (MB)
   final_timing: setup WNS -6.8 ps, TNS -53.4 ps, 22 violating endpoints
   final_timing: hold  WNS 7.7 ps, TNS 0.0 ps, 0 violating endpoints
   eco_vt: before   setup WNS -6.8 ps, TNS -53.4 ps, 22 violating; hold WNS 7.7 ps, 0 violating
   eco_vt: shift    setup WNS 2109.7 ps, TNS 0.0 ps, 0 violating; hold WNS 7.7 ps, 0 violating
   eco_vt: round0   setup WNS -1.0 ps, TNS -1.9 ps, 2 violating; hold WNS 7.7 ps, 0 violating
   eco_vt: round1   setup WNS 11.0 ps, TNS 0.0 ps, 0 violating; hold WNS 7.7 ps, 0 violating
   eco_vt: round2   setup WNS 11.0 ps, TNS 0.0 ps, 0 violating; hold WNS 7.7 ps, 0 violating
   eco_vt: 78 cells swapped to SLVT, 0 swaps undone for hold
   eco_vt: after    setup WNS 11.0 ps, TNS 0.0 ps, 0 violating; hold WNS 7.7 ps, 0 violating
   eco_vt: shift    setup WNS 2109.7 ps, TNS 0.0 ps, 0 violating; hold WNS 7.7 ps, 0 violating
   eco_vt: DONE
   final_timing: setup WNS 11.0 ps, TNS 0.0 ps, 0 violating endpoints
   final_timing: hold  WNS 7.7 ps, TNS 0.0 ps, 0 violating endpoints

The routed ECO database misses setup by 6.8 ps on 22 endpoints, more than
route14's (1.1 ps at one endpoint), and the swap needed 78 cells in two
rounds against route14's four. Its final report reads the same figures as
the stage's last summary. At 20:46, while the command ran, the clone was
fast-forwarded from ``c5105fd`` to ``6a8cfcf``. The two commits differ in
the testbench and the documents only, which no flow stage reads, so no
stage ran again, and the sign-off below judges the testbench of
``6a8cfcf``.

7. Sign-off
===========

``signoff run signoff/fba_slice_eco.toml --record``, in the same ``make
signoff``, started after the GDS at 21:42 and gave its verdict at 22:27;
its longest check, routing, took 2,655 s.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1236 s
   PASS  electrical   13 of 13 items passed, 1230 s
   PASS  clocks       10 of 10 items passed, 2043 s
   PASS  routing      5 of 5 items passed, 2655 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fba_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 29 passed checks are those of route14's sign-off. The worst slack of
each mode and corner is given in the following table (ps).

=====  ======  ========  ======  ========================================================
Mode   Corner  Setup     Hold    Worst setup path
=====  ======  ========  ======  ========================================================
func   SS      +11.0     +27.2   ``u_timer.close_req_instrument[1]`` to ``u_ingress.batch[14][15]``
func   TT      +158.3    +16.5   ``res_ready`` to ``u_egress.res_entry[235]``
func   FF      +220.1    +7.7    ``res_ready`` to ``u_egress.res_entry[235]``
shift  SS      +2,109.3  +27.2   ``scan_en`` to ``g_log[2].u_log.u_sram.u_cg.u_icg/SE``
shift  TT      +2,253.3  +16.5   ``scan_en`` to ``g_log[2].u_log.u_sram.u_cg.u_icg/SE``
shift  FF      +2,342.1  +7.7    ``scan_en`` to ``g_log[2].u_log.u_sram.u_cg.u_icg/SE``
=====  ======  ========  ======  ========================================================

The worst hold path at FF, in both modes, runs from
``g_log[2].u_log.combine_word[30]`` to the SI pin of
``u_alloc.buffer[402]``; at SS it runs from ``u_ingress.total_buy[49][15]``
to the SI pin of ``u_ingress.total_buy[49][14]``, and at TT from
``g_bank[9].u_bank.rd_data[16]`` to the SI pin of
``g_bank[11].u_bank.rd_data[25]``. No pin passes the 320 ps slew limit in
either mode; the worst are 300.6 ps at SS (the SI pin of
``u_alloc.fill_push``), 300.0 ps at TT and 310.9 ps at FF. The other
figures: static drop 2.371 % on VDD and 2.149 % on VSS, power 125.0 mW on
the workload at TT, mean register clock arrival 504.5 ps at SS with a port
register skew of 16.8 ps, clock slew at most 29.2 ps at TT, standard-cell
area 25,654.5 um2, 0 routing violations and shorts, 1,497,215 um of wire,
the deck's 258 rules on 199 of 992 windows with no judged marker, 28 of 30
mutants caught (20 of 20 in control logic), 99.83 % of lines and 99.62 %
of branches covered, and a close-to-result figure of 19 cycles on the
workload run. The run wrote ``runs/signoff.csv``.

8. Measurements and hand-off views
==================================

The measurements and the hand-off views of the same command ran from
22:27 to 22:47 and all passed:

.. code-block:: text

   utilization: utilization                  52.1 %
   slvt_share: SLVT share 1.23% of 188382 logic cells, limit 28%
   check_floorplan: ok   chain_length       flops per chain 365 to 366 (at most 400)
   check_floorplan: PASS
   reset_xcheck: PASS
   scan_shift: 64 chains, longest 366 flops, 748 shift cycles, 0 failed
   clock_figures: func SS insertion min 429.4 ps max 563.9 ps skew 178.0 ps port_skew 35.2 ps
   clock_figures: func FF insertion min 279.7 ps max 370.5 ps skew 124.0 ps port_skew 18.8 ps
   clock_figures: shift SS insertion min 429.4 ps max 563.9 ps skew 178.0 ps port_skew 70.3 ps
   clock_figures: shift SS scan_en insertion min 380.2 ps max 664.1 ps setup slack 2103.8 ps hold slack 304.7 ps
   clock_figures: shift FF insertion min 279.7 ps max 370.5 ps skew 124.0 ps port_skew 49.1 ps
   clock_figures: shift FF scan_en insertion min 261.7 ps max 517.8 ps setup slack 2347.8 ps hold slack 204.3 ps
   bus_plan_table: 26 stages written to .../reports/asap7/fba_slice/base/bus_plan.rst
   handoff_check: PASS
   handoff_readback: netlist 188404 instances, 23412 scan flops, 22 macros, 651 ports
   handoff_readback: PASS
   handoff_gds: 185 cells, 0 other empty, outline 611.280 x 157.680 um
   handoff_gds: PASS

The scan-enable setup slack of ``make clock-figures`` lies 5.5 ps below
sign-off's at SS (2,103.8 against 2,109.3 ps) and 5.7 ps above it at FF
(2,347.8 against 2,342.1 ps); the two tools' sessions differ, and the
difference was not analysed. As in route14, the bus-plan table was written
into the base run's report folder under the variant's name. It was made
again from copies of the same two row files with the run's name, as
``runs/route15_bus_plan.rst``:

.. code-block:: text

   tclsh scripts/bus_plan_table.tcl bus_plan_ss.tsv bus_plan_ff.tsv \
     runs/route15_bus_plan.rst \
     build/flow/results/asap7/fba_slice/eco_vt/6_final.odb route15

Its 26 stages all meet setup at SS and hold at FF; the least setup slack
is 22.4 ps (instrument flops to close register) and the least hold slack
7.6 ps (west pins to skid buffer). The layout picture
``runs/route15_layout.png`` was drawn from the same database with
``scripts/dump_placement.tcl`` and ``scripts/layout_picture.py``.

The hand-off Liberty models were read with a short script outside the
repository for the least and greatest value of each arc type's tables:
clock tree path 444.6 to 568.0 ps in the slow model and 290.6 to 369.4 ps
in the fast one, input setup -337.4 to -96.0 ps and -240.0 to -80.6 ps,
input hold 321.2 to 382.2 ps and 232.3 to 267.8 ps.

9. Release
==========

Commit ``7835400`` differs from ``6a8cfcf`` in ``runs/signoff.csv``, the
figures that the sign-off of section 7 recorded, and in the README and
this record, which no flow stage reads. On 2026-12-27 at
23:10 a fresh clone of it took the same build folder, and ``make release
NUM_CORES=12`` ran until 00:12 on 2026-12-28. No stage of the flow ran
again. The command ran ``signoff run signoff/fba_slice_eco.toml
--release``, whose longest check took 2,520 s, then the measurements and
the hand-off views.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1017 s
   PASS  routing      5 of 5 items passed, 2520 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fba_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared 28 figures with ``runs/signoff.csv`` and found
each within its bound. Every item of the release's sign-off has the text of
the item of section 7, compared in its first 160 characters. The
measurements gave the lines of section 8 again, and every hand-off check
and read-back passed. The manifest names the database of commit
``c5105fd``, with the same SHA-256 as in section 8, and the scripts of
commit ``7835400``. Every view has the checksum of section 8's views except
the three SPEF files, which the release's sign-off extracted again; the two
Liberty models made from them have the same checksums. Release 1.2 is
therefore commit ``7835400``.

10. Function runs on the release commit
=======================================

Two function runs beside the release, on a clean clone of ``7835400`` with
a build folder of its own, at a low CPU priority:

- ``make bench-misses`` ran the listed miss burst_rate on the current RTL.
  It fails as before: 1,000 orders per 1,000 cycles from idle, and 1,024
  orders in 1,079 cycles of acknowledges with 8 closes (948 per 1,000)
  against a derivation of 1,063, a close costing seven cycles against the
  specification's five.

  .. code-block:: text

     FIGURE burst_idle_orders_per_kcycle 1000
     FIGURE burst_closes_orders_per_kcycle 948
     MISMATCH cycle 3077: burst closes: 1024 orders took 1080 cycles with 8 closes, derivation 1064
     bench-misses: burst_rate: BENCH FAIL 1 mismatches

- The sign-off bench's Verilator command, run by hand with ``--assert``
  added, so that the RTL's 61 ``assert property`` statements are compiled
  in, gave ``BENCH PASS`` with exit status 0 and no assertion message in
  each of the twelve sign-off runs. The same build with one assertion of
  the batch timer made false (``!close_grant`` in place of ``!close_grant
  || close_req``) stopped the workload run with ``Assertion failed`` at
  ``batch_timer.sv:491`` and exit status 1, so the assertions are live in
  that build. The script is scratch and not in the repository; no target
  of the repository compiles the assertions.

11. CI
======

``bash .ci/run`` on a clean clone of ``52125c8``, with an empty home
folder, at the lowest CPU priority beside this run's global and detailed
route, gave ``4 passed, 0 failed`` in 1,036 s: documents 9 s, flow through
global placement 915 s, early sign-off 111 s (verdict PARTIAL), and the
function checks beside them (bench, coverage 99.83 % of lines and 99.62 %
of branches, 28 of 30 mutants caught).

On a clean clone of ``6633ea3``, which adds this record and the documents
from the run to release 1.2, with an empty home folder and no other run on
the machine, it gave ``4 passed, 0 failed`` in 1,045 s: documents 9 s,
flow through global placement 922 s, early sign-off 113 s (verdict
PARTIAL), and the function checks beside them.
