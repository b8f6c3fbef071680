.. ===========================================================================
.. 2026-12-23_place5.rst : placement of the frozen RTL
.. ===========================================================================

=======================================
Run record: placement of the frozen RTL
=======================================

1. Run
======

The RTL of commit ``104b97d``, which is the RTL of place4 with the two batch
timer corrections of the design review (rows T1 and T3), was placed with
``make place`` (12 threads) on the flow of commit ``649959e``, in a build
folder that held nothing of this RTL. This is the RTL that is frozen and
taken through routing (run route2).

.. image:: place5_layout.png
   :width: 100%

2. Results
==========

The project scripts gave these lines.

.. code-block:: text

   utilization: standard cells           178817 cells    22269.9 um2   (synthesis)
   outline: core          606.960 x 153.360 um, aspect 3.96
   utilization: standard cells           175846 cells    24245.6 um2
   utilization: of which flops            23577 cells     8593.9 um2
   utilization: utilization                  50.6 %
   slvt_share: SLVT      1111 cells   0.63%
   report_timing: setup WNS -7.4 ps, TNS -104.0 ps, 49 violating endpoints (slow corner)
   report_timing: hold  WNS -13.4 ps, TNS -1642.2 ps, 286 violating endpoints
   check_floorplan: ok   chain_length       flops per chain 368 to 369 (at most 400)
   check_floorplan: PASS

The worst register pairs were the following.

.. code-block:: text

   report_timing:      -7.4     26      6  u_uncross.group_sum_next -> u_uncross.group_prefix
   report_timing:      -6.6     22      1  g_bank[5].u_bank.clear_mask -> g_bank[5].u_bank.u_sram.u_macro
   report_timing:      -6.2     23      8  u_uncross.gather_word -> u_uncross.quad_prefix
   report_timing:      -5.9     22      1  g_bank[1].u_bank.clear_mask -> g_bank[1].u_bank.u_sram.u_macro
   report_timing:      -4.4     24      8  u_ingress.p2_payload -> u_ingress.total_buy

3. Diagnosis
============

The timer corrections moved neither the cell count (175,846 placed cells
against 175,714) nor the timing: the worst slack is -7.4 ps against -7.7 ps
in place4, on the same kind of paths inside the uncross, the banks and the
ingress. The placed design is within 5% of the period at the slow corner on
the RTL that is taken on. Hold is not repaired at this stage; the clock
tree stage repairs it.

4. Not checked
==============

Nothing beyond placement is part of this record; the clock tree, routing
and sign-off of this placement are recorded as run route2.
