.. ===========================================================================
.. 2026-12-23_place4.rst : placement after the sequencer and uncross stages
.. ===========================================================================

=============================================================
Run record: placement after the sequencer and uncross changes
=============================================================

1. Run
======

The RTL of commit ``5790394`` was placed with ``make place`` (4 threads) in a
build folder of its own, on the flow of commit ``d523e55``, whose placement
repair still works through every failing endpoint. Later RTL commits up to
``ef657d7`` change only comments, so the placed logic is that of the
current RTL. The RTL changes behind it are these:

- The sequencer keeps a copy of every bank's cache tags and tracks each
  bank's busy cycles itself, so the banks send no ready flags back.
- Log appends use four credits per log instead of a ready flag.
- Updates, appends and the close broadcast leave the ingress from registers.
- Pending-clear room comes back through one registered AND per half of the
  ladder.
- The uncross forms supply and demand per tick in a stage of its own.
- The second register of the reset tree is kept in every unit, bank and log.

.. image:: place4_layout.png
   :width: 100%

2. Results
==========

Synthesis gave 178,124 cells (22,184.5 um2) at an uncross width of 16,
the only width tried. Width 8 was not tried, because the bank read path and
the uncross engine are built for four read groups of 16 ticks, so the
width is not a parameter that synthesis alone can change. The project
scripts gave these lines.

.. code-block:: text

   utilization: standard cells           178124 cells    22184.5 um2   (synthesis)
   outline: core          606.096 x 153.360 um, aspect 3.95
   utilization: standard cells           175714 cells    24196.6 um2
   utilization: of which flops            23572 cells     8592.4 um2
   utilization: utilization                  50.6 %
   slvt_share: SLVT share 0.70% of 175714 logic cells, limit 28%
   report_timing: setup WNS -7.7 ps, TNS -140.0 ps, 77 violating endpoints (slow corner)
   report_timing: hold  WNS -13.2 ps, TNS -1397.7 ps, 248 violating endpoints
   check_floorplan: ok   chain_length       flops per chain 368 to 369 (at most 400)
   check_floorplan: PASS

The worst register pairs were the following.

.. code-block:: text

   report_timing:      -7.7     27      9  u_uncross.quad_prefix -> u_uncross.group_prefix
   report_timing:      -6.2     27      1  u_alloc.sell_carry -> u_alloc.remainder_sell
   report_timing:      -4.1     25     10  u_uncross.gather_word -> u_uncross.quad_prefix
   report_timing:      -3.6     25      6  g_bank[8].u_bank.apply_side -> g_bank[8].u_bank.entry_word
   report_timing:      -3.4     23     16  u_ingress.p2_payload -> u_ingress.total_buy

The figures are compared with the earlier placements in the following
table.

=====================  ==========  ==========  ==========
Figure                 place2      place3      place4
=====================  ==========  ==========  ==========
Setup WNS              -137.9 ps   -125.1 ps   -7.7 ps
Setup TNS              -484.6 ns   -101.5 ns   -0.14 ns
Violating endpoints    7,280       2,357       77
Hold WNS               -13.0 ps    -12.9 ps    -13.2 ps
Cells                  186,102     185,814     175,714
Flip-flops             23,553      23,553      23,572
Cell area              25,372 um2  25,319 um2  24,197 um2
=====================  ==========  ==========  ==========

3. Diagnosis
============

No path crosses the strip among the failing ones. The close register to
the banks' pending-clear logic has 25 ps to spare, and the update register
to the far banks 186 ps. What is left fails by less than 8 ps inside the
uncross, the allocation remainders and the bank update loop, which the
requirements keep in one cycle. The placed design is within 5% of the
period at the slow corner.

4. Not checked
==============

Clock tree, routing and hold repair were not run on this RTL. The first
pass through routing and sign-off was made on the RTL of place3, which was
being routed when these changes were made.
