.. ===========================================================================
.. 2026-12-24_router_memory.rst : where the detailed router's memory goes
.. ===========================================================================

===================================================
Run record: where the detailed router's memory goes
===================================================

1. Run
======

Detailed route took 49.0 GB in run route3 and 48.7 GB in run route4, and
the ECO's router 47.6 GB in run eco1, on a machine with 47 GB of memory and
24 GB of swap. A run that can be killed by memory is not repeatable, so the
memory was traced on route4's global-route database (``5_1_grt.odb``) with
the router's first pass alone (``detailed_route -droute_end_iter 1``), each
probe stopped once its memory curve was clear. The router prints its memory
at every tenth of a pass. The probes ran beside the placement of the next run
and the testbench runs, so their times are not comparable, only their
memory.

2. Results
==========

The router gave these lines. The first block is route4's own log, the
others are the probes.

.. code-block:: text

   route4, 13 threads
   [INFO DRT-0033] V1 shape region query size = 7416397.
       Completing 10% with 0 violations.       memory = 23671.72 (MB).
       Completing 20% with 8792 violations.    memory = 35974.29 (MB).
       Completing 40% with 12105 violations.   memory = 38029.95 (MB).
   [INFO DRT-0267] ... peak = 47553.89 (MB)

   13 threads, MALLOC_MMAP_THRESHOLD_=1048576
       Completing 10% with 0 violations.       memory = 22469.86 (MB).

   6 threads
       Completing 10% with 0 violations.       memory = 21219.79 (MB).
       Completing 20% with 8792 violations.    memory = 33661.93 (MB).

   13 threads, grid rebuilt with one M1 to M2 cut every 0.54 um
   [INFO DRT-0033] V1 shape region query size = 827001.
       Completing 10% with 0 violations.       memory = 14624.08 (MB).
       Completing 20% with 8792 violations.    memory = 22120.30 (MB).
       Completing 40% with 12105 violations.   memory = 24308.66 (MB).
       Completing 50% with 21271 violations.   memory = 24097.52 (MB).

The probes are compared in the following table, in GB at the same points of
the first pass.

==================================  =======  =======  =======
Probe                               10 %     20 %     40 %
==================================  =======  =======  =======
route4, 13 threads                  23.7     36.0     38.0
13 threads, large blocks by mmap    22.5     -        -
6 threads                           21.2     33.7     -
13 threads, sparse M1 to M2 cuts    14.6     22.1     24.3
==================================  =======  =======  =======

A fifth probe with ``MALLOC_ARENA_MAX=2`` was stopped in pin access, which it
had not finished after 12 minutes against 4 minutes without the limit, so
the allocator's arenas were not the cause either.

3. Diagnosis
============

The memory follows neither the thread count (6 threads saved 2 GB) nor the
allocator's handling of large blocks. It grows with the share of the pass
done, so it is held by the routed workers. Each worker loads the fixed
shapes of its region, and by far the most numerous were the V1 cuts of the
power grid: the M1 and M2 rails overlap along their whole length, and the
grid filled that overlap with a dense cut array, 7.4 million cuts in all
against 3.8 million M1 shapes of the cells and rails. With one cut every
0.54 um (``add_pdn_connect -layers {M1 M2} -cut_pitch {0.54 0.54}`` in
``flow/pdn.tcl``) 0.8 million remain, the memory at 40 % of the pass fell
from 38.0 to 24.3 GB, and the router found exactly the same violation count
at every point, so its routing did not change. The two rails still join
every 0.54 um, and between two stacks each carries only the current of
the cells along it.

4. Fix and what is left
=======================

The sparse cut array is part of the grid from the next run on, together
with the strap keep-outs of review row P5. Run route5, the first whole
detailed route with it (12 threads), peaked at 36.6 GB by the router's
own count and 37.5 GB for the process, against 48.7 GB in route4, which
leaves about 9.5 GB of the machine free. The
sign-off ir check on route5 gave 2.80 % on VDD and 2.46 % on VSS, within
the 3 % limit but up from route4's 2.16 % and 2.01 % (run record route5). The probes' databases and logs are not kept.
