.. ===========================================================================
.. 2026-12-24_route5.rst : frozen RTL routed with strap keep-outs
.. ===========================================================================

======================================================
Run record: the frozen RTL routed with strap keep-outs
======================================================

1. Run
======

The RTL of commit ``104b97d`` was taken from synthesis to detailed route
on the flow of commit ``79c2705``. Against run route4 the flow changed in
three ways.

- Hard placement keep-outs cover the 112 M7 strap footprints from the grid
  step to detailed route, and are removed before the fillers
  (``flow/strap_keepout.tcl``, ``flow/fill_keepout.tcl``). The 418 tap
  cells that lay under a strap were moved out by the fewest sites. This is
  the fix of review row P5.
- The M1 to M2 rail connection has one cut every 0.54 um, which took the
  router's memory down (run record router_memory).
- The repair at global route repairs the scan inputs to 20 ps beyond the
  hold margin, because route4's sign-off found them 18.7 ps short at SS
  after this repair had left them at +0.1 ps.

.. image:: route5_layout.png
   :width: 100%

Placement, clock tree and global route ran with 8 threads, detailed route
with 12. A first placement stopped in legalisation, because the tap cells
under the keep-outs counted as off their rows (``DPL-0004``, 418 cells).
The tap move was added and placement was run again.

2. Results
==========

The stages gave the following lines.

.. code-block:: text

   [INFO FLW-0961] strap_keepout: 112 keep-outs under the M7 straps
   [INFO FLW-0963] strap_keepout: 418 tap cells moved out of the keep-outs
   report_timing: setup WNS -12.0 ps, TNS -127.3 ps, 54 violating endpoints (slow corner)
   [INFO RSZ-0032] Inserted 3711 hold buffers.
   worst slack max -1.7           (after the tree and its repair)
   worst slack min 3.3
   route_repair: before repair
   worst slack max -85.0
   route_repair: scan inputs, 20 ps early
   worst slack min -11.3
   route_repair: after timing repair
   worst slack max -13.7
   worst slack min 6.2
   [INFO DRT-0199]   Number of violations = 56061.   (iteration 0; then 6599, 3709, 98, 9, 5, 5)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:05:43, elapsed time = 01:03:04, memory = 29401.91 (MB), peak = 36599.14 (MB)
   Elapsed time: 1:09:14[h:]min:sec. ... Peak memory: 37477516KB.
   final_timing: setup WNS -40.6 ps, TNS -156.5 ps, 32 violating endpoints
   final_timing: hold  WNS -1.9 ps, TNS -3.4 ps, 3 violating endpoints

The stages are compared with run route4 in the following table.

================================  ==================  ==================
Figure                            route4              route5
================================  ==================  ==================
Placement setup WNS               -6.1 ps             -12.0 ps
Placement utilization             -                   50.7 %
Hold buffers after the tree       3,603               3,711
Setup WNS at global route         -78.3, then -18.5   -85.0, then -13.7
Hold WNS at global route          +0.1                +6.2
Global-route overflow             0                   0
Detailed route                    80 min, 48.7 GB     69 min, 37.5 GB
Router violations at the end      0                   0
Routed setup WNS                  -17.8 ps            -40.6 ps
Routed setup endpoints missed     84                  32
Routed hold WNS                   -12.0 ps            -1.9 ps
Routed hold endpoints missed      37                  3
================================  ==================  ==================

3. Diagnosis
============

The keep-outs take about 10 % of the row length, and placement came out
6 ps worse than route4's, but the repair at global route ended 4.8 ps
better, with hold positive. Detailed route converged in eight iterations
to no violation. Its peak of 37.5 GB leaves about 9.5 GB of the 47 GB
machine free, against swap in route4.

The routed hold misses fell from 37 endpoints to 3 and from -12.0 to
-1.9 ps, so the scan-input margin held. Setup is worse at its worst and
better in its count: the worst path again runs from the timer's close
request to the ingress close queue (``u_timer.close_req_instrument[1]``
to ``u_ingress.close_head[3]``), the 64-way read of the descriptor in the
issue cycle. The changed RTL reads the descriptor one cycle later from a
kept copy of the close register, so this path no longer exists there
(specification, section 2.3); the ECO would have to mend it here.

4. What was not done
====================

The final report above and the GDS were made, and the layout picture is
``route5_layout.png``. The sign-off ir check alone was run on the routed database
(``signoff run signoff/fba_slice.toml --only ir``, 14 minutes) and passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 835 s
   VDD  Worstcase IR drop: 1.96e-02 V   (2.80 %)
   VSS  Worstcase IR drop: 1.72e-02 V   (2.46 %)

The drop rose from route4's 2.16 % and 2.01 %, which leaves 0.2 points of
the 3 % limit on VDD. The thinner M1 to M2 cut array is the likely cause,
as it is the grid's only change, but the placement also differs, and no run
separates the two. The ECO stage, the whole sign-off run, the clock figures
and the bus plan were not run on this database, so review row P5 (pins
under the stacks in the ECO's router) is not yet shown fixed.
