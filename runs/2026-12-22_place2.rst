.. ===========================================================================
.. 2026-12-22_place2.rst : placement after the timing and size pass
.. ===========================================================================

========================================
Run record: placement after the RTL pass
========================================

1. Run
======

The RTL of commit ``6a0ad07`` (timing and size pass) was taken through
synthesis, floorplan, power grid, scan stitching, global and detailed
placement with ``make place`` (8 threads), with the same flow settings as
place1. The outline was recomputed from the synthesized area.

.. image:: place2_layout.png
   :width: 100%

The colours are those of place1. The ingress, timer and tables now sit at
the west end, the uncross engine in the street between the two halves of
the ladder, and the order logs, allocation and fill egress at the east end.

2. Results
==========

The project scripts gave these lines.

.. code-block:: text

   outline: core          619.056 x 153.360 um, aspect 4.04
   utilization: standard cells           186102 cells    25372.1 um2
   utilization: of which flops            23553 cells     8585.6 um2
   utilization: utilization                  50.8 %
   slvt_share: SLVT share 2.62% of 186102 logic cells, limit 28%
   report_timing: setup WNS -137.9 ps, TNS -484565.5 ps, 7280 violating endpoints (slow corner)
   report_timing: hold  WNS -13.0 ps, TNS -2417.0 ps, 465 violating endpoints
   check_floorplan: ok   chain_length       flops per chain 368 to 369 (at most 400)
   check_floorplan: PASS

The worst register pairs were the following.

.. code-block:: text

   report_timing:    -137.9     10    126  . -> u_egress.fill_data
   report_timing:    -135.9     28    175  u_uncross.excess_in -> u_uncross.g_quad[3].entry
   report_timing:    -131.5     19    120  g_bank[15].u_bank.close_ready -> g_log[2].u_log.queue_entry
   report_timing:    -130.8     13      6  g_bank[15].u_bank.close_ready -> u_table_odd.u_macro
   report_timing:    -127.5     16      1  g_bank[15].u_bank.close_ready -> g_bank[7].u_bank.close_ready

The figures before and after the RTL pass are compared in the following
table.

=====================  ==========  ==========
Figure                 place1      place2
=====================  ==========  ==========
Setup WNS              -281.2 ps   -137.9 ps
Setup TNS              -592.7 ns   -484.6 ns
Violating endpoints    6,248       7,280
Hold WNS               -12.5 ps    -13.0 ps
Cells                  192,492     186,102
Flip-flops             26,126      23,553
Flops per chain        408 to 409  368 to 369
Cell area              26,288 um2  25,372 um2
=====================  ==========  ==========

3. Diagnosis
============

The close issue decision still waits for ``close_ready`` from every bank,
and bank 15 sits at the far end of the ladder. The decision then stalls P1
and P2, which fan out to the log append queues, the table address and the
other banks, so a wire across half the strip lies in front of a wide enable
tree. This is the round trip that the specification's section on wide buses
says needs register stations near the bank columns. The uncross running sums
(``excess_in`` to the per-quad entries) are still 28 levels deep. The worst path
starts at the ``rst_n`` pin. The fill egress took the raw pin into the load
enables of its port registers, so the 400 ps west input budget and a wire
across the whole die came before the logic. The east port registers now
take the reset from its first register instead, which this run does not
include.

The worst slack halved, but more endpoints fail by small amounts, which
points at the same wide enables rather than at single long paths.

4. Next
=======

Register stations for the close broadcast and the update bus near the bank
columns, and one more stage in the uncross sums (the latency budget has one
spare cycle). These are RTL changes and are not made yet. Synthesis also
merges the registers of the reset tree into one flop, which needs keep
attributes if the tree is to survive.

5. Not checked
==============

Clock tree, routing and sign-off were not run, and hold was not repaired.
The timing figures are at the slow corner with ideal clocks and estimated
wire parasitics, and the SRAM paths rest on typical-only models.
