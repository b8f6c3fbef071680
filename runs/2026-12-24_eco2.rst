.. ===========================================================================
.. 2026-12-24_eco2.rst : the ECO's router in a session of its own
.. ===========================================================================

====================================================
Run record: the ECO's router in a session of its own
====================================================

1. Run
======

In run route6 the base run's detailed route peaked at 37.0 GB, but the
ECO's router peaked at 42.1 GB, which left about 5 GB of the machine's
47 GB free. The ECO ran the repair and the router in one OpenROAD session,
so the router ran beside the timing data and the parasitics of three
corners that the repair had read. The ECO was therefore split into two
sessions: ``flow/eco.tcl`` repairs, legalizes, removes the wires of the
touched nets, ends the incremental global route and writes
``6_eco_grt.odb`` with its guides. ``flow/eco_route.tcl`` reads that
database alone, routes, places the fillers and writes ``6_1_fill.odb``.

Both sessions were run with the flow of this change on route6's routed base
database (12 threads for the router), beside the global route of run
route7. OpenROAD has no command that frees parasitics, so a second session
is the only way to keep them out of the router's memory.

2. Results
==========

The repair session gave the same lines as route6's ECO.

.. code-block:: text

   eco: before setup WNS -81.6 ps, TNS -2917.7 ps, 275 violating; hold WNS -3.4 ps, TNS -6.8 ps, 3 violating
   eco: repair setup WNS -49.5 ps, TNS -77.7 ps, 3 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   [INFO FLW-0970] eco: 1010 nets rewired

Of the 1,261 signal nets without wires in ``6_eco_grt.odb``, 1,065 hold
guides (read back with ``dbNet::getGuides``). The other 196 nets have no
wires in the base database either. The routing session gave these lines.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2168.      (iteration 0; then 315, 277, 3)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:09:10, elapsed time = 00:36:09, memory = 31931.36 (MB), peak = 35201.16 (MB)
   eco_route: DONE

The router's figures are compared in the following table.

==============================  ==================  ==================
Figure                          route6 ECO          Split ECO
==============================  ==================  ==================
Violations by iteration         2168, 315, 277, 3   2168, 315, 277, 3
Violations at the end           0                   0
Pins without an access point    none                none
Router time                     37 min              36 min
Router peak memory              42.1 GB             35.2 GB
==============================  ==================  ==================

3. Result
=========

With its own session the ECO's router peaks at 35.2 GB, below the base
run's router (37.0 GB in route6), which leaves about 12 GB of the machine
free. The router did the same work, iteration by iteration. This run
stopped at ``6_1_fill.odb``. Its final report, GDS and sign-off were not
made, because the routing is that of route6's ECO. Run route7 was started
before this change and still runs the ECO in one session.
