.. ===========================================================================
.. 2026-12-24_eco1.rst : timing ECO on route4, stopped in detailed route
.. ===========================================================================

===========================================================
Run record: timing ECO on route4, stopped in detailed route
===========================================================

1. Run
======

``make eco`` (``flow/eco.tcl``, 13 threads) was run twice on the routed
database of run route4. The script reads the database and the flow's
parasitics at both corners, sources the constraints again against the
built tree, repairs slew, setup (to a 10 ps margin) and hold in both modes,
legalizes only new and resized cells, removes the wires of every net whose
pins changed or moved, and routes them again. The second attempt also gave
each moving cell one free site on each side, and caught the router's stop
to remove the wires of the blocked pins' nets and route once more. The
padding is taken out again (section 3).

2. Results
==========

Both attempts repaired the same way and stopped in the same place. The
script gave these lines.

.. code-block:: text

   eco: before setup WNS -17.8 ps, TNS -466.6 ps, 84 violating; hold WNS -18.8 ps, TNS -171.4 ps, 44 violating
   [INFO RSZ-0038] Inserted 7 buffers in 8 nets.
   [INFO RSZ-0094] Found 277 endpoints with setup violations.
   [INFO RSZ-0051] Resized 167 instances: 28 up, 0 up match, 0 down, 139 VT
   [INFO RSZ-0032] Inserted 485 hold buffers.
   eco: repair setup WNS 10.2 ps, TNS 0.0 ps, 0 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   [INFO FLW-0970] eco: 1358 nets rewired
   [INFO DRT-0199]   Number of violations = 2833.     (iteration 0; 2561 in the first attempt)
   [INFO DRT-0199]   Number of violations = 305.      (iteration 1; 288 in the first attempt)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_log\[0\].u_log.combine_word\[195\]$_SDFFCE_PP0P_/SE does not have access point
   [ERROR DRT-1231] Pin u_alloc.queue\[232\]$_DFFE_PP_/SE does not have access point

Each attempt took about an hour, most of it in the router, at 47 GB and
12 GB of swap. In the second attempt the retry after the stop failed at
once, because it stripped the backslashes from the pin names and found no
instance. That is fixed in the script, and the fix was tried only by
looking up both pins on the route4 database. No routed ECO database exists,
so no sign-off was run on the ECO.

3. Diagnosis
============

Neither scan-enable net was touched by the repair, so they most likely
became part of the router's work only when it ripped up neighbours in the
second iteration. This was not traced in the router. Both flops are SDFHx1 cells at x = 431.838 um (rows at y = 68.85
and 108.81 um), under the same 0.544 um M7 VSS strap (x = 431.808 to
432.352 um). The rail-to-M7 stacks of the rebuilt grid stand there, with
their M2 to M6 cuts and pads at x = 432.00 to 432.16 um over the cells.
The base run routed both SE pins, so its router found access points on
the design before wiring. The likely reason that the ECO's router found
none is the wiring of the other nets around the stacks, which was not
checked shape by shape. One
free site around moved cells could not help, since neither flop moved.

The grid change thus left pins under the M7 stacks with little access, a
case that the review of the change did not test (the router check on the
new straps was not made). Ways to remove it, none tried yet:

- keep cells out from under the stacks by a narrow placement blockage at
  each strap, or keep only cells whose pins lie clear of them;
- remove the wires of every net with a pin under a stack before the ECO's
  router runs, so that those pins are given access while their
  neighbourhood is still free.

The retry in the script follows the second way for the pins that stop the
router, at the cost of a further full pass of the router.
