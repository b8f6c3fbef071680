.. ===========================================================================
.. 2026-12-23_route3.rst : frozen RTL routed with repair at global route
.. ===========================================================================

=============================================================
Run record: the frozen RTL routed with repair at global route
=============================================================

1. Run
======

The RTL of commit ``104b97d`` was built from an empty build folder with
``make place`` and ``make final`` (14 threads, nothing else running) on the
flow of commit ``c34a9c1``. Two flow changes separate it from run route2.

- The macro supply stacks from M4 to the M9 straps are held to two columns
  of cuts (``flow/pdn.tcl``). In route2 they spanned the 1.6 um strap, and
  their M7 pads gave the 388 markers of rule M7.W.2.
- A hook after global route (``flow/route_repair.tcl``) repairs slew and
  capacitance with a 10% margin, then setup and hold, against global-route
  parasitics, and routes the changed nets again. In route2 the only repair
  after the tree used parasitics estimated from placement.

.. image:: route3_layout.png
   :width: 100%

2. Results
==========

The stages gave the following lines.

.. code-block:: text

   report_timing: setup WNS -9.4 ps, TNS -150.3 ps, 70 violating endpoints (slow corner)
   [INFO FLW-0963] cts_trunk: trunk at y 102.3 um, 8 taps for 23577 flops, 4 macro taps for 22 clock gates
   worst slack max -71.5          (after the tree, before repair)
   [INFO RSZ-0032] Inserted 3683 hold buffers.
   worst slack max -1.9           (after repair and legalisation)
   worst slack min 3.5
   [INFO GRT-0018] Total wirelength: 1690218 um
   route_repair: before repair
   worst slack max -74.7
   worst slack min -10.4
   route_repair: slew violations 53
   [INFO RSZ-0038] Inserted 30 buffers in 19 nets.
   [INFO RSZ-0040] Inserted 226 buffers.
   [INFO RSZ-0032] Inserted 290 hold buffers.
   route_repair: after timing repair
   worst slack max -24.1
   worst slack min 10.0
   route_repair: slew violations 8
   [INFO DRT-0199]   Number of violations = 60210.   (iteration 0; then 7586, 5505, 206, 7)
   [INFO DRT-0199]   Number of violations = 0.
   final_timing: setup WNS -44.5 ps, TNS -243.1 ps, 17 violating endpoints
   final_timing: hold  WNS -28.1 ps, TNS -39.5 ps, 6 violating endpoints
   utilization: standard cells           185829 cells    25440.2 um2
   utilization: utilization                  51.9 %
   slvt_share: SLVT share 2.70% of 185829 logic cells, limit 28%
   check_floorplan: ok   chain_length       flops per chain 368 to 369 (at most 400)
   check_floorplan: PASS
   scan_shift: 64 chains, longest 369 flops, 754 shift cycles, 0 failed
   scan_shift: PASS

The stages are compared with run route2 in the following table. Slack is
taken at the slow corner for setup and at either corner for hold.

================================  ==================  ==================
Figure                            route2              route3
================================  ==================  ==================
Placement setup WNS               -7.4 ps             -9.4 ps
Clock tree stage                  23 min              14 min
Global route stage                16 min              27 min
Setup WNS at global route         not measured        -74.7 ps, then -24.1 ps
Detailed route                    119 min, 49.0 GB    71 min, 49.0 GB
Router violations at the end      0                   0
Routed setup WNS                  -77.2 ps            -44.5 ps
Routed setup endpoints missed     706                 17
Routed hold WNS                   -34.5 ps            -28.1 ps
Routed hold endpoints missed      34                  6
Standard cells                    185,783             185,829
SLVT share                        1.79%               2.70%
================================  ==================  ==================

The worst bus stages of the bus plan table (``make bus-plan`` on the routed
database, committed as ``route3_bus_plan.rst``) are the following.

.. code-block:: text

   Close descriptor  Sequencer to uncross slots        336   980   ...  188.4  18.9   87.2
   Log append        P2 register to log append queues  544   1570  ...  258.9  24.4  134.1

3. Diagnosis
============

Global-route parasitics agreed with the routed design far better than the
estimates from placement. The setup slack at global route before repair
(-74.7 ps) was within 3 ps of route2's routed slack, so the hook repaired the
misses that route2 found only after extraction. The routed slack is 20 ps
worse than at the end of the hook. Most of that is one path, which the
repair left at -24 ps.

The worst routed setup path runs from the batch timer's close request
(``u_timer.close_req_instrument``) to the ingress close head, through eight
repair buffers across the strip, two of which take 144 and 127 ps. The worst
hold paths run from a scan input port to a scan flop's SI pin in the east
half (``scan_in[57]`` to ``u_alloc.queue[967]``). The port's input delay
counts from the clock arrival at a reference flop in the ingress (348 ps at
the fast corner), and the capturing flop's clock arrives at 407 ps, so the
port buffer and wire (49 ps) fall 17 ps short of the hold requirement. The
repair at global route had left every hold path with 10 ps of slack. Which
of the routed clock or data wires took the rest was not traced.

4. Sign-off checks
==================

``signoff run signoff/fba_slice.toml --record`` was run on this database in
one command (both modes, slow, typical and fast corners, 74 minutes) and
wrote ``runs/signoff.csv``. The tool gave these lines.

.. code-block:: text

   PASS  lock, structure, design, bench, equiv, coverage, mutants, gatesim (24 of 24), rtl
   PASS  parasitics, corners, grid, crossings, placement, lvs, exceptions, constrained,
         clocks, sdc, macros, power, routing, goals
   OPEN  size         1 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row fba_slice:drc: remove the row
           note: the deck ran on 199 of the die's 992 windows; --seed draws others
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 9 pins over; worst _291817_/A 0.3771 ns (at most 0.32)
           fail slew/func/FF: 8 pins over; worst _291817_/A 0.3679 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.044508 ns (at least 0), u_timer.close_req_instrument[1]$_SDFF_PP0_/QN
                to u_ingress.close_head[4]$_DFFE_PP_/D; 17 of 49495 endpoints miss, by 0.2431 ns in all
           fail hold/func/SS: -0.028328 ns (at least 0), scan_in[57] to u_alloc.queue[967]$_DFFE_PP_/SI;
                3 of 49495 endpoints miss
           fail hold/func/FF: -0.017607 ns (at least 0), scan_in[57] to u_alloc.queue[967]$_DFFE_PP_/SI;
                6 of 49495 endpoints miss
           (the same slew and hold misses in mode shift)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 196.97 % (at most 3), 1.38e+03 mV at u_egress.fill_data[118]$_DFFE_PP_ (608.337, 94.23)
           fail drop/VSS: 216.51 % (at most 3), 1.52e+03 mV at hold36705 (2.403, 94.5)
   SIGNOFF FAIL fba_slice (not signed off): 23 passed; failed: ir, drc; open: size, slack, electrical

The M7.W.2 markers of route2 are gone in the windows that the deck drew,
so the pending row for them was stale and the drc check failed on it
alone. The row was removed, and ``signoff run --only drc`` on the same
database then gave ``PASS  drc  3 of 3 items passed``. The power check gave
124.5 mW on the workload.

The drop figures were traced in the solver's node voltages. The VDD rail at
y 94.23 um lies under an M8 VDD strap, and the connection between these two
parallel shapes was made as one via of two cuts, so the whole 607 um rail
hangs on one stack. The tool then placed no stack from that rail to the M9
straps. The same holds for all 14 rails under M8 straps, which got 1 to 10
stacks each against 56 for the others. On the other rails the mean drop is
20 mV (2.9%) and the worst 55 mV (7.9%), with 39% of the nodes over 3%,
because the 0.2 um M8 straps at a 21.6 um pitch spread little current
between the M9 straps and the bumps. The grid needs rebuilding, which sends
the design back to the floorplan.

5. Not checked
==============

The ECO stage (``make eco``) was not run on this database, since the grid
change reroutes the design. The hand-off views were not written from it.
