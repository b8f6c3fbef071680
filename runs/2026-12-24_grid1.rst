.. ===========================================================================
.. 2026-12-24_grid1.rst : placement on the rebuilt power grid
.. ===========================================================================

===============================================
Run record: placement on the rebuilt power grid
===============================================

1. Run
======

The static drop of run route3 failed (run record route3, section 4). The
grid was rebuilt with M7 straps under the M9 straps and 1.6 um M8 straps
(specification, section 10.2), and the frozen RTL of commit ``104b97d`` was
placed on it with ``make place`` (8 threads) in a separate checkout and
build folder. This run used a first version of the grid script, in which
each M7 strap lay flush with the east edge of its M9 strap. The committed
script centres them (review table, row P1). The committed script was then
taken through the floorplan and placement in the same checkout, which gave
setup WNS -6.1 ps (TNS -207.9 ps, 90 endpoints), no PDN-0110 line,
``check_floorplan: PASS``, and SIGNOFF PARTIAL from ``signoff run --early``
on its global placement (placement, exceptions, constrained and sdc pass).

2. Results
==========

The stages gave the following lines.

.. code-block:: text

   utilization: standard cells           175918 cells    24250.9 um2
   slvt_share: SLVT share 0.61% of 175918 logic cells, limit 28%
   report_timing: setup WNS -6.2 ps, TNS -126.9 ps, 56 violating endpoints (slow corner)
   report_timing: hold  WNS -13.3 ps, TNS -1627.2 ps, 290 violating endpoints
   check_floorplan: ok   layers             signals on M2/M3/M4/M5/M6/M7, supplies on M1/M2/M7/M8/M9: 0
   check_floorplan: PASS

The grid step alone, run on the floorplan database of route3 with each
version of the script, gave the following stack counts. A rail has about 56
crossings with the straps of its net, and fewer where macros cut it.

=================================  ============  ===============  ============
Grid                               Rails         Stacks per rail  PDN-0110
=================================  ============  ===============  ============
Route3 (M8 over rails, to M9)      284 VDD       1 to 56          Present
First version (M7 flush east)      284 VDD       29 to 56         109
Committed (M7 centred)             284 VDD       29 to 56         0
=================================  ============  ===============  ============

``signoff run --only power,ir,grid -D stage=3_place`` on this run's placed
database gave these lines.

.. code-block:: text

   PASS  grid         7 of 7 items passed, 153 s
   ERROR power        0 of 1 items passed, 352 s
           error run: extraction found no routed net; see .../parasitics/SS.log
   ERROR ir           0 of 1 items passed, 352 s

3. Diagnosis
============

The drop cannot be judged before routing, since the power check extracts
the routed nets. The estimate comes from the review of the change (review
table, section 5): the first version of the grid, rebuilt on the routed
database of route3 and fed to the sign-off drop scripts unchanged, gave a
worst drop of 2.21 % on VDD and 1.93 % on VSS. Placement timing is within
the noise of route3's placement (-9.4 ps).

4. Not checked
==============

The design was not routed on the new grid, so ``signoff`` has not judged
its drop, DRC or routing. The router's check of the new straps did not end
in the review.
