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
  run on the database with every wire in place, by
  ``trials/pin_access_count.tcl`` with 3 threads: it counts each signal
  pin of the standard cells that holds no preferred access point, clears
  the access points that the base route stored, runs the access step and
  counts again, and reports the pins of ``trials/eco_stopped_pins.txt``
  one by one. A first, scratch version of the count (without the clearing,
  and whose per-pin lookup did not match the escaped instance names) ran
  with the wires in place and with them removed, and gave the same totals.
  The committed script was run with ``PA_MODE=wired`` and, in section 4,
  with ``PA_MODE=nowire``.
- **Route from guides.** Every wire of the 188,680 routed nets was removed,
  the guides of the incremental global route were kept, and
  ``detailed_route -verbose 1`` routed the whole design, with 10 threads
  beside run route9's placement, clock tree and global route (12 threads).

2. Results
==========

Pin access with the wires in place gave these lines:

.. code-block:: text

   pin_access_count: before access: 547 of 682009 signal pins without a preferred access point
   pin_access_count: before access: u_uncross.out_record\[17\]$_DFF_P_/SE 1 preferred access points
   pin_access_count: stored access points of 681462 pins cleared
   pin_access_count: after clearing: 682009 of 682009 signal pins without a preferred access point
   #unique  instances     = 423
   #stdCellPinNoAp        = 0
   [INFO DRT-0267] cpu time = 00:50:37, elapsed time = 00:16:54, memory = 2554.58 (MB), peak = 2567.79 (MB)
   pin_access_count: after access: 0 of 682009 signal pins without a preferred access point
   pin_access_count: after access: u_uncross.out_record\[17\]$_DFF_P_/SE 1 preferred access points
   pin_access_count: after access: g_bank\[9\].u_bank.rd_data\[43\]$_DFFE_PP_/SI 1 preferred access points
   pin_access_count: after access: u_alloc.buffer\[314\]$_DFFE_PP_/SE 1 preferred access points

The count does not name the 547 pins that held no access point before the
step; the ECO had added 262 hold buffers and resized 144 cells since the
base route stored its access points. The three
pins on which route8's ECO router stopped get one access point each from
the step, with the other nets' wires in place.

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
finds an access point for every pin with the wires in place, those three
included. The stops came in the router's iterations, and only in routes
that started from the wired design; the base routes and this route from
guides never stopped. The condition inside the router that raises the
error was not found, since the router's source is not on this machine.
The ECO's router therefore routes the whole design from
its guides (commit ``b0d7ce1``), at the cost of a full detailed route
(about 70 minutes in place of 15 to 40). Timing after this route was not
extracted in this trial; run route9 gives it.

4. Pin access without wires
===========================

The same script with ``PA_MODE=nowire`` removed every wire before the
step, as for a route from guides, and gave the same counts:

.. code-block:: text

   pin_access_count: wires of 188680 nets removed
   pin_access_count: after access: 0 of 682009 signal pins without a preferred access point
   pin_access_count: after access: u_uncross.out_record\[17\]$_DFF_P_/SE 1 preferred access points
   pin_access_count: after access: g_bank\[9\].u_bank.rd_data\[43\]$_DFFE_PP_/SI 1 preferred access points
   pin_access_count: after access: u_alloc.buffer\[314\]$_DFFE_PP_/SE 1 preferred access points
