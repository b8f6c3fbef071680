.. ===========================================================================
.. 2026-12-25_route8.rst : kept uncross adders, one clean make signoff
.. ===========================================================================

====================================================================
Run record: the kept uncross adders in one clean make signoff
====================================================================

1. Run
======

``make signoff NUM_CORES=12`` was started once, at 01:41 on 2026-12-25, on
a clean clone of commit ``bf3e948`` with an empty build folder. The commit
holds the RTL of run route7 (every uncross add a kept Kogge-Stone adder)
and the ECO in two OpenROAD sessions (run eco2). Placement, clock tree and
global route ran with 12 threads, beside CI at the lowest CPU priority and
later the clock tree trials of run cts1 on one to three threads.

The base flow is route7's, and it gave route7's figures to the tenth of a
picosecond at every stage. The ECO's router stopped twice on a pin without
an access point, and the make command failed in the ECO's router at 05:42,
so this run has no sign-off, no measurements and no hand-off views.

2. Results
==========

The stages gave the following lines.

.. code-block:: text

   synth_stat: 183910 cells, chip area 4.48E+04
   [INFO FLW-0961] strap_keepout: 112 keep-outs under the M7 straps
   [INFO FLW-0963] strap_keepout: 418 tap cells moved out of the keep-outs
   [INFO RSZ-0032] Inserted 4291 hold buffers.              (tree step)
   route_repair: before repair
   worst slack max -52.5
   worst slack min -17.3
   [INFO RSZ-0032] Inserted 1334 hold buffers.
   route_repair: scan inputs, 20 ps early
   [INFO RSZ-0032] Inserted 107 hold buffers.
   route_repair: after timing repair
   worst slack max -0.4
   worst slack min -15.4
   [INFO DRT-0199]   Number of violations = 0.              (after 60395, 8630, 5684, 156, 11)
   [INFO DRT-0267] cpu time = 12:00:33, elapsed time = 01:06:33, memory = 31748.05 (MB), peak = 37166.11 (MB)
   final_timing: setup WNS -40.2 ps, TNS -938.8 ps, 96 violating endpoints
   final_timing: hold  WNS -21.0 ps, TNS -50.3 ps, 14 violating endpoints

The ECO gave these lines.

.. code-block:: text

   eco: before setup WNS -40.2 ps, TNS -938.8 ps, 96 violating; hold WNS -9.5 ps, TNS -24.7 ps, 9 violating
   [INFO RSZ-0051] Resized 144 instances: 27 up, 0 up match, 0 down, 117 VT
   [INFO RSZ-0032] Inserted 262 hold buffers.
   eco: repair setup WNS 10.2 ps, TNS 0.0 ps, 0 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   [INFO FLW-0970] eco: 869 nets rewired
   eco: DONE
   [ERROR DRT-1231] Pin u_uncross.out_record\[17\]$_DFF_P_/SE does not have access point
   [INFO FLW-0971] eco_route: net29992 rewired for pin u_uncross.out_record\[17\]$_DFF_P_/SE
   [INFO DRT-0199]   Number of violations = 3551.
   [INFO DRT-0199]   Number of violations = 1793.
   [INFO DRT-0267] cpu time = 02:49:18, elapsed time = 00:15:42, memory = 32518.71 (MB), peak = 36152.55 (MB)
   [ERROR DRT-1231] Pin g_bank\[9\].u_bank.rd_data\[43\]$_DFFE_PP_/SI does not have access point
   Error: eco_route.tcl, 38 DRT-1231

The global place took 17 minutes, the tree step 9, global route 38 (peak
6.2 GB) and detailed route 72 (router 67 minutes, peak 37.2 GB, about
10 GB below the machine's 47 GB). The ECO router's peak was 36.2 GB.

3. Diagnosis
============

The worst routed setup path and the worst hold path are route7's
(``runs/2026-12-25_route7.rst``): wire and clock-tap skew in the ingress,
and a scan input at FF. The tree trials of run cts1 on this run's placement
found the cause of the skew and of most hold buffers in the tree of tap 6
(``runs/2026-12-25_cts1.rst``).

The first pin without an access point is route7's. It lies in the 2.05 um
gap between a VSS and a VDD M7 strap, 0.13 um from the VDD strap's stack
(review row P5, ``doc/design_review.rst``). The second, the SI pin of
``g_bank[9].u_bank.rd_data[43]``, lies 1.5 um from the nearest stack,
beside a clock buffer and a dummy clock load of the tree. The ECO's
fallback started the router once more after a stop, and the second stop
ended the run.

The router now starts again after each such stop, up to six routes
(commit ``8d3faa6``). With that change the same build folder was taken
through ``make signoff`` again from the ECO's router; that is no longer
one clean run, and its results are given in section 4 when they exist.

4. The ECO's router again, with a route after each stop
=======================================================

At 05:49 ``make signoff NUM_CORES=12`` was started again in the same clone
and build folder, after a pull of commit ``8d3faa6``; the content keys
left every stage before the ECO's router as it was. The router gave these
lines by 07:05.

.. code-block:: text

   [ERROR DRT-1231] Pin u_uncross.out_record\[17\]$_DFF_P_/SE does not have access point
   [INFO FLW-0971] eco_route: net29992 rewired for pin u_uncross.out_record\[17\]$_DFF_P_/SE
                                                         (and the flop's D, SI and QN nets)
   [INFO DRT-0199]   Number of violations = 3554.
   [INFO DRT-0199]   Number of violations = 1799.
   [ERROR DRT-1231] Pin g_bank\[9\].u_bank.rd_data\[43\]$_DFFE_PP_/SI does not have access point
   [INFO FLW-0971] eco_route: _016596_ rewired for pin g_bank\[9\].u_bank.rd_data\[43\]$_DFFE_PP_/SI
                                                         (and the flop's other three signal nets)
   [INFO DRT-0199]   Number of violations = 3803.
   [INFO DRT-0267] cpu time = 02:25:49, elapsed time = 00:13:30, memory = 32687.83 (MB), peak = 36607.44 (MB)

The first two routes stopped on the same pins as before, about 10 and 30
minutes in. The third passed its first iteration and stopped in its second,
at 07:20, on a third pin, the SE pin of ``u_alloc.buffer[314]$_DFFE_PP_``,
and a fourth route began. Each route starts about 2 GB above the one
before (22.9, 24.2 and 26.2 GB after pin access), and the peak stayed at
36.6 GB. A route after each stop finds one new pin about every 30 minutes,
so it does not answer row P5; the run was stopped in its fourth route and
has no sign-off. The cause was then taken to lie in the router's pin
access on a wired design; run eco3 (``runs/2026-12-25_eco3.rst``) showed
that pin access finds every pin there, and that the stop comes in the
routing of a wired design (``doc/design_review.rst``, row P5).
