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
90). The ECO's final report and the Vt swap's first rounds gave these
lines.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.              (after 59862, 7869, 4901, 144, 9)
   [INFO DRT-0267] cpu time = 09:55:20, elapsed time = 00:55:03, memory = 29443.75 (MB), peak = 36184.91 (MB)
   final_timing: setup WNS -6.8 ps, TNS -53.4 ps, 22 violating endpoints
   final_timing: hold  WNS 7.7 ps, TNS 0.0 ps, 0 violating endpoints
   eco_vt: before   setup WNS -6.8 ps, TNS -53.4 ps, 22 violating; hold WNS 7.7 ps, 0 violating
   eco_vt: shift    setup WNS 2109.7 ps, TNS 0.0 ps, 0 violating; hold WNS 7.7 ps, 0 violating
   eco_vt: round0   setup WNS -1.0 ps, TNS -1.9 ps, 2 violating; hold WNS 7.7 ps, 0 violating
   eco_vt: round1   setup WNS 11.0 ps, TNS 0.0 ps, 0 violating; hold WNS 7.7 ps, 0 violating

7. State at this record
=======================

At 21:32 the Vt-swap stage was still running. Its end, its final report
and GDS, the sign-off, the measurements and the hand-off views had not run
when this record was written, and are not in it. The command was left
running in its build folder. The clone was fast-forwarded at 20:46 from
``c5105fd`` to ``6a8cfcf`` while the command ran; the two commits differ
in the testbench and the documents only, which no flow stage reads, so the
sign-off judges the testbench of ``6a8cfcf``.

8. CI
=====

``bash .ci/run`` on a clean clone of ``52125c8``, with an empty home
folder, at the lowest CPU priority beside this run's global and detailed
route, gave ``4 passed, 0 failed`` in 1,036 s: documents 9 s, flow through
global placement 915 s, early sign-off 111 s (verdict PARTIAL), and the
function checks beside them (bench, coverage 99.83 % of lines and 99.62 %
of branches, 28 of 30 mutants caught).
