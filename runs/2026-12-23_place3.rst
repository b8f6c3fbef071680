.. ===========================================================================
.. 2026-12-23_place3.rst : placement of the east port reset change
.. ===========================================================================

===========================================
Run record: placement with a shorter repair
===========================================

1. Run
======

The RTL of commit ``aef24f8`` (east port valids reset from the first reset
register) was placed with ``make place`` (8 threads) on the flow of commit
``49795df``. The first attempt was stopped after 35 minutes in the setup
repair that follows resizing. That repair works through every failing
endpoint (7,989 of them), and in 1,020 iterations it had not moved the worst
slack from -128.4 ps. The repair was then limited to the worst 5% of the
failing endpoints, since the clock tree stage repairs every endpoint again,
and the stage was run again from the saved global placement. The resize and
repair stage then took 37 minutes.

.. image:: place3_layout.png
   :width: 100%

2. Results
==========

The project scripts gave these lines.

.. code-block:: text

   utilization: standard cells           185814 cells    25319.0 um2
   utilization: of which flops            23553 cells     8585.8 um2
   utilization: utilization                  50.9 %
   slvt_share: SLVT share 2.07% of 185814 logic cells, limit 28%
   report_timing: setup WNS -125.1 ps, TNS -101481.6 ps, 2357 violating endpoints (slow corner)
   report_timing: hold  WNS -12.9 ps, TNS -1799.4 ps, 350 violating endpoints
   check_floorplan: ok   chain_length       flops per chain 368 to 369 (at most 400)
   check_floorplan: PASS

The worst register pairs were the following.

.. code-block:: text

   report_timing:    -125.1     29    171  u_uncross.excess_in -> u_uncross.g_quad[3].entry
   report_timing:    -109.9     28     68  u_uncross.g_quad[0].entry -> u_uncross.group_entry
   report_timing:     -87.0     25      1  g_bank[13].u_bank.clear_mask -> g_bank[13].u_bank.close_ready
   report_timing:     -83.4     26      3  u_timer.stage1_span -> u_timer.stage2_high
   report_timing:     -81.2     28     20  g_bank[8].u_bank.apply_side -> g_bank[8].u_bank.entry_word
   report_timing:     -76.1     26      8  u_alloc.buy_sum -> u_alloc.remainder_buy
   report_timing:     -64.2     24    310  u_ingress.p2_payload -> u_ingress.total_buy
   report_timing:     -21.5    106  g_bank[15]     u_ingress

The figures are compared with place2 in the following table.

=====================  ==========  ==========
Figure                 place2      place3
=====================  ==========  ==========
Setup WNS              -137.9 ps   -125.1 ps
Setup TNS              -484.6 ns   -101.5 ns
Violating endpoints    7,280       2,357
Hold WNS               -13.0 ps    -12.9 ps
Cells                  186,102     185,814
Cell area              25,372 um2  25,319 um2
=====================  ==========  ==========

3. Diagnosis
============

The ``rst_n`` path of place2 is gone. The close broadcast from the far bank
into the sequencer now fails by 21.5 ps instead of 131.5 ps, because the
repair reached it. What is left is logic depth inside units: the uncross
running sums (29 levels), the bank's update word select, the timer's length
draw and the allocation remainders. These need RTL stages, not repair, and
they were being changed on the RTL side while this run was made.

4. Not checked
==============

Hold was not repaired, and the clock is ideal. This database is the start
of the first pass through clock tree, routing and sign-off.
