.. ===========================================================================
.. 2026-12-27_route13.rst : clean make signoff stopped before detailed route
.. ===========================================================================

=====================================================================
Run record: clean make signoff, stopped before detailed route
=====================================================================

1. Run
======

``make signoff NUM_CORES=12`` was started at 00:26 on 2026-12-27, on a
clean clone of commit ``e6dbcad`` with an empty build folder. The commit's
flow equals that of run route12 (commit ``0234898``); it removes
``signoff/pending``, whose only row covered the shift-mode slack miss of
release 1.0's layout. Beside it ran CI on a clean clone of the same commit,
at the lowest CPU priority, from 00:28 to 01:04 (section 3).

2. Base flow
============

Synthesis, placement, the tree step and global route gave the same figures
as route12's, line by line: 3,654 hold buffers after the tree, -0.4 / -0.1
ps after its repair, shift-mode hold -68.8 ps after the tree's pass (43
endpoints), -54.8 / -12.5 ps before the global route's repair and -0.9 /
+0.3 ps after it, and in shift mode -1,984.5 ps of setup and -64.4 ps of
hold before that pass, with 7 hold buffers. Only the times differ: the
global route's stage took 58 minutes (route12: 50). The clock-tree
databases of the two runs (``4_cts.odb``) have the same SHA-1; the
global-route databases (``5_1_grt.odb``) do not, and were not compared
further.

At 02:57, with detailed route just started, the run was stopped. Its
remaining stages (detailed route, about 60 to 100 minutes, the ECO and its
route, about 90 minutes, sign-off, 42 minutes, and the measurements and
hand-off views) could not end before the session's landing time. Route12's
build folder held the same flow's base database and ECO repair, so that run
was resumed instead (``runs/2026-12-26_route12.rst``, section 1.1). The
build folder of route13 keeps every stage through global route.

3. CI
=====

``bash .ci/run`` on the clean clone of ``e6dbcad``, with an empty home
folder, at the lowest CPU priority beside this run's synthesis and
placement, gave ``4 passed, 0 failed`` in 2,119 s: documents 17 s, flow
through global placement 1,864 s, early sign-off 238 s (verdict PARTIAL),
and the function checks (lock, design, bench, coverage, mutants, verdict
PARTIAL) beside them.

4. What was not done
====================

The run reached neither detailed route nor sign-off, so it gives no routed
figure. A second clean run of the same flow through sign-off was not made
in this session.
