.. ===========================================================================
.. 2026-12-25_eco3.rst : pin access and a route from guides on route8's ECO
.. ===========================================================================

=========================================================
Run record: pin access and a route from guides in the ECO
=========================================================

1. Run
======

In runs route7 and route8 the ECO's detailed route started from the wired
design and stopped with ``DRT-1231`` (a pin without an access point) on a
new pin after each restart (review row P5). Two trials on route8's ECO
database (``6_eco_grt.odb`` of commit ``bf3e948``, after the repair and the
incremental global route) looked for the cause, in a scratch folder beside
run route9:

- **Pin access alone.** The router's own pin access (``pin_access``) was
  run on the database twice, once with every wire in place and once with
  every wire removed, with 6 threads each. Before and after it, each
  signal pin of the standard cells was counted as having or lacking a
  preferred access point in the database. The script that ran was a
  scratch copy of ``trials/pin_access_count.tcl``; the committed script is
  the same count with its inputs checked, and was run only on bad inputs.
- **Route from guides.** Every wire of the 188,680 routed nets was removed,
  the guides of the incremental global route were kept, and
  ``detailed_route -verbose 1`` routed the whole design, with 10 threads
  beside run route9's placement, clock tree and global route (12 threads).

2. Results
==========

Pin access gave the same counts with the wires in place and without them:

.. code-block:: text

   before access: 547 of 682009 signal pins without a preferred access point
   #unique  instances     = 423
   #stdCellPinNoAp        = 0
   after access: 0 of 682009 signal pins without a preferred access point
   u_uncross.out_record[17]$_DFF_P_/SE       has an access point
   g_bank[9].u_bank.rd_data[43]$_DFFE_PP_/SI has an access point
   u_alloc.buffer[314]$_DFFE_PP_/SE          has an access point

The 547 pins without an access point before the step are those of cells
that the ECO added or resized, which the base route never saw. The three
pins on which route8's ECO router stopped have an access point in both
cases.

The route from guides gave these lines:

.. code-block:: text

   [INFO DRT-0164] Number of unique instances = 427.
   [INFO DRT-0199]   Number of violations = 61183.   (iteration 0; then 8441, 5476, 187, 8, 4, 4)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:11:04, elapsed time = 01:14:57, memory = 29276.95 (MB), peak = 35696.13 (MB)

No ``DRT-1231`` was raised. The route passed iteration 2, in which route8's
second ECO route had stopped, and ended with no violation after 75 minutes
at a peak of 35.7 GB.

3. Diagnosis
============

The row's earlier reading, that the ECO's router computes pin access again
with the other nets' wires in place and finds none, is wrong: pin access
finds an access point for every pin with the wires in place. The stop
comes later, while the router reroutes a net whose pin lies in a worker
next to other nets' kept wires, and only when it starts from a wired
design; the base routes and this route from guides never stopped. The
exact condition inside the router was not found, since its source is not
on this machine. The ECO's router therefore routes the whole design from
its guides (commit ``b0d7ce1``), at the cost of a full detailed route
(about 70 minutes in place of 15 to 40). Timing after this route was not
extracted in this trial; run route9 gives it.
