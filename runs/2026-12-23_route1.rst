.. ===========================================================================
.. 2026-12-23_route1.rst : first pass through clock tree and routing
.. ===========================================================================

========================================================
Run record: first pass through clock tree and routing
========================================================

1. Run
======

The placed database of run place3 (RTL of commit ``aef24f8``) was taken
through the clock tree, global route and detailed route with the flow of
commit ``73fa9ef`` (``make final``, 8 threads). Other jobs shared the
machine, so the wall times below are longer than the stages need alone.
Detailed routing was stopped by hand after 100 minutes, inside its first
iteration, because it could not have finished with the fill, the GDS and
the sign-off run in the time that was left. No routed database, GDS or
sign-off run came out of this pass.

2. Results
==========

The stages gave the following lines.

.. code-block:: text

   [INFO FLW-0963] cts_trunk: trunk at y 102.3 um, 8 taps for 23553 flops, 4 macro taps for 22 clock gates
   worst slack max -150.8          (after the tree, before repair)
   worst slack min -34.1
   [INFO RSZ-0032] Inserted 3118 hold buffers.
   worst slack max -123.9          (after setup and hold repair)
   worst slack min 9.3
   tns max -240446.5
   Total         12295973       2324575           18.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1680248 um
       Completing 90% with 30388 violations.
       elapsed time = 01:14:21, memory = 43254.48 (MB).

The clock latency at the slow corner was 468 ps to the earliest SRAM clock
pin and 630 ps to the latest register. The largest setup skew that a path
saw was 189 ps, from a far bank register to the clock gate of an
instrument table.

The stages are summarised in the following table.

==============  ==========  ============  ====================================
Stage           Wall time   Peak memory   Outcome
==============  ==========  ============  ====================================
Clock tree      33 min      4.0 GB        WNS -123.9 ps, hold +9.3 ps
Global route    19 min      5.7 GB        No overflow, 18.9% of resources used
Detailed route  over 100    over 43 GB    Stopped in iteration 1 of 30, with
                min                       30,388 violations at 90% of it
==============  ==========  ============  ====================================

3. Diagnosis
============

The clock trunk and the tree below it are built, and hold is repaired to
+9.3 ps without chains at the SRAM inputs. Global routing has room to
spare. Setup after the tree is set by the RTL paths of place3, which the
RTL of place4 removes. The detailed router's memory grew to the size of
the machine's memory at 186,000 cells and 1.7 m of wire, and it then
slowed as memory was paged out, so the size of the design, not routing
congestion, stops this pass. The next pass routes the RTL of place4 with
the machine to itself.

4. Not checked
==============

Detailed routing, fill, GDS, the ECO stage, the hand-off views, the bus plan
table on a routed database and every check of the ``signoff`` run that
needs a routed database were not run.
