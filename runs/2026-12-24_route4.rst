.. ===========================================================================
.. 2026-12-24_route4.rst : frozen RTL routed on the rebuilt grid
.. ===========================================================================

=====================================================
Run record: the frozen RTL routed on the rebuilt grid
=====================================================

1. Run
======

The RTL of commit ``104b97d`` was taken from the synthesis of run route3
through the floorplan, placement, clock tree, global and detailed route
and the final report with ``make final``, on the flow of commit
``e978b63``. It differs from route3 only in the power grid of commit
``a0d78a5`` (specification, section 10.2): M7 straps centred under the M9
straps, the rails and macro pins stacked to M7, and 1.6 um M8 straps. The
stages up to the clock tree ran with 11 threads, and global route, detailed
route and the final report with 13 (the placement, clock-tree and
global-route figures are those of 11 threads).

.. image:: route4_layout.png
   :width: 100%

2. Results
==========

The stages gave the following lines.

.. code-block:: text

   report_timing: setup WNS -6.1 ps, TNS -207.9 ps, 90 violating endpoints (slow corner)
   [INFO RSZ-0032] Inserted 3603 hold buffers.
   worst slack max -1.1           (after the tree and its repair)
   worst slack min 7.9
   route_repair: before repair
   worst slack max -78.3
   worst slack min -5.9
   route_repair: slew violations 16
   route_repair: after timing repair
   worst slack max -18.5
   worst slack min 0.1
   route_repair: slew violations 0
   [INFO DRT-0199]   Number of violations = 60197.   (iteration 0; then 8171, 5194, 128, 8, 2, 2)
   [INFO DRT-0199]   Number of violations = 0.
   final_timing: setup WNS -17.8 ps, TNS -466.6 ps, 84 violating endpoints
   final_timing: hold  WNS -12.0 ps, TNS -137.6 ps, 37 violating endpoints
   utilization: standard cells           185651 cells    25433.8 um2
   utilization: utilization                  51.9 %
   slvt_share: SLVT share 2.72% of 185651 logic cells, limit 28%
   check_floorplan: ok   layers             signals on M2/M3/M4/M5/M6/M7, supplies on M1/M2/M7/M8/M9: 0
   check_floorplan: PASS

The stages are compared with run route3 in the following table. Slack is
taken at the slow corner for setup and at either corner for hold, from the
flow's own reports.

================================  ==================  ==================
Figure                            route3              route4
================================  ==================  ==================
Placement setup WNS               -9.4 ps             -6.1 ps
Hold buffers after the tree       3,683               3,603
Setup WNS at global route         -74.7, then -24.1   -78.3, then -18.5
Slew pins left at global route    8                   0
Detailed route                    71 min, 49.0 GB     80 min, 48.7 GB
Router violations at the end      0                   0
Routed setup WNS                  -44.5 ps            -17.8 ps
Routed setup endpoints missed     17                  84
Routed hold WNS                   -28.1 ps            -12.0 ps
Routed hold endpoints missed      6                   37
Standard cells                    185,829             185,651
SLVT share                        2.70%               2.72%
================================  ==================  ==================

The bus plan table (``make bus-plan`` on the routed database, committed as
``route4_bus_plan.rst``) has every stage positive. Its two least stages
have less slack than in route3 (87.2 and 134.1 ps).

.. code-block:: text

   bus_plan: Close descriptor Sequencer to uncross slots   336 ends  978 nets  longest 187.5 um  ...  slack  44.7 ps
   bus_plan: Log append       P2 register to log append queues  544 ends  1572 nets  longest 208.9 um  ...  slack  75.1 ps

The table was made again on a read-only copy of this database with the
sign-off extraction of each corner, setup at SS and hold at FF in sessions
of their own, and with every stage from the first register of each bus to
the last (26 stages in place of 13). Its stages now start at one station
alone. The close descriptor's old stage started at every register of the
sequencer and the timer that reaches the slot registers, not at the close
register alone, and its 44.7 ps path was not named, so which register
started it is not known. The close register itself reaches the uncross
slots with 491.7 ps. The least setup slack is now -17.8 ps, in the
stage into the close register, which holds the sign-off's worst path, and
the least hold slack is -0.4 ps, from the ``ord_data`` pins into the skid
buffer.

.. code-block:: text

   bus_plan: Close descriptor Instrument flops to close register    89 ends  11820 nets  longest 209.7 um  ...  setup -17.8 ps at SS
   bus_plan: Close descriptor Close register to uncross slots      312 ends    731 nets  longest 133.7 um  ...  setup 491.7 ps at SS
   bus_plan: Order input      West pins to skid buffer              hold    -0.4 ps at FF

3. Diagnosis
============

The grid took M7 tracks over the straps (about 14% of them) and changed the
blockages that the placer and the router see, so the placement and every
later stage differ from route3. Routing was not harder: global route had no
overflow, and detailed route converged in eight iterations to no violation.
It took 80 minutes on 13 threads, against route3's 71 on 14.

The routed misses are smaller but more widespread than route3's. The worst
setup path again starts at the batch timer's close request and ends in the
ingress close queue (``u_timer.close_req_instrument[0]`` to
``u_ingress.close_tail[1]``). The final report's own figure of the
stock IR analysis (vectorless activity at the slow corner, 383 mW, fed from
every M9 strap) was a worst drop of 39.5 mV (6.27%). That analysis is not
the sign-off check, which uses the workload's activity and the bumps.

The misses were handed to the ECO on this database (run eco1), which did
not finish.

4. Sign-off checks
==================

``signoff run signoff/fba_slice.toml --record`` was run on this database in
one command (both modes, slow, typical and fast corners, 65 minutes) and
wrote ``runs/signoff.csv``. The tool gave these lines.

.. code-block:: text

   PASS  lock, structure, design, bench, placement, equiv, crossings, coverage, mutants,
         gatesim (24 of 24), grid, power, rtl, drc, lvs, macros, parasitics, corners,
         exceptions, constrained, clocks, sdc, routing, goals
   OPEN  size         1 of 2 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row fba_slice:electrical: remove the row
   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.017789 ns (at least 0), u_timer.close_req_instrument[0]$_SDFF_PP0_/QN
                to u_ingress.close_tail[1]$_DFFE_PP_/D; 84 of 49495 endpoints miss, by 0.4666 ns in all
           fail hold/func/SS: -0.018714 ns (at least 0), scan_in[3] to g_bank[0].u_bank.entry_word[1][57]$_DFFE_PP_/SI;
                4 of 49495 endpoints miss
           fail hold/func/FF: -0.017978 ns (at least 0), scan_in[3] to g_bank[0].u_bank.entry_word[1][57]$_DFFE_PP_/SI;
                40 of 49495 endpoints miss
           (the same hold misses in mode shift, and at TT)
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row fba_slice:ir: remove the row
   SIGNOFF FAIL fba_slice (not signed off): 24 passed; failed: ir, electrical; open: size, slack

The drop scripts of the ir check gave a worst drop of 15.1 mV (2.16%) on
VDD and 14.1 mV (2.01%) on VSS, within the 3% limit, so the rebuilt grid
passes. No pin breaks the slew limit. The ir and electrical checks failed
only on their pending rows, which were then removed. The run was not
repeated after that. The power check gave 125.8 mW on the workload, and the
DRC deck found no judged rule broken in the 199 windows that it drew.
