.. ===========================================================================
.. 2026-12-25_route9.rst : tree without obstruction-aware mode and ECO route from guides, one clean make signoff
.. ===========================================================================

========================================================================
Run record: the cts1 tree and the ECO's route from guides, one clean run
========================================================================

1. Run
======

``make signoff NUM_CORES=12`` was started once, at 08:09 on 2026-12-25, on
a clean clone of commit ``b0d7ce1`` with an empty build folder. The commit
holds route8's RTL (every uncross add a kept Kogge-Stone adder), the clock
tree without the tree builder's obstruction-aware mode (run cts1), and the
ECO's router that removes every wire and routes the whole design from the
incremental guides (run eco3). Synthesis, placement, clock tree and global
route ran with 12 threads beside the trials of run eco3 (10 threads in
detailed route, then 3 in pin access); detailed route ran with 12 threads
beside pin access on 3.

2. Base flow
============

The stages gave the following lines.

.. code-block:: text

   183910 4.48E+04 cells                                    (synthesis, top level)
   [INFO FLW-0961] strap_keepout: 112 keep-outs under the M7 straps
   [INFO FLW-0963] strap_keepout: 418 tap cells moved out of the keep-outs
   worst slack max -4.67                                    (detailed placement, ideal clocks)
   tns max -11.16
   worst slack max -62.1                                    (tree built, before its repair)
   worst slack min -66.1
   [INFO RSZ-0032] Inserted 3654 hold buffers.
   worst slack max -0.4                                     (after the tree's repair)
   worst slack min -0.1
   route_repair: before repair
   worst slack max -55.3
   worst slack min -6.6
   [INFO RSZ-0032] Inserted 732 hold buffers.
   route_repair: scan inputs, 20 ps early
   [INFO RSZ-0032] Inserted 188 hold buffers.
   route_repair: after timing repair
   worst slack max -4.5
   worst slack min -1.0
   tns max -19.7
   [INFO DRT-0199]   Number of violations = 0.              (after 60523, 8389, 5496, 219, 10, 1, 1)
   [INFO DRT-0267] cpu time = 12:21:29, elapsed time = 01:08:44, memory = 30227.82 (MB), peak = 37039.15 (MB)
   final_timing: setup WNS -74.6 ps, TNS -1577.9 ps, 107 violating endpoints
   final_timing: hold  WNS -10.9 ps, TNS -126.7 ps, 35 violating endpoints

Synthesis and placement equal route8's. The tree step took 9 minutes,
global route 39 (peak 6.2 GB) and detailed route 75 (router 69 minutes,
peak 37.9 GB for the step, about 9 GB below the machine's 47 GB). The
tree step and global route gave run cts1's figures to the tenth of a
picosecond, with 4,574 hold buffers against route8's 5,732.

The worst routed setup path before the ECO runs from
``u_ingress.descriptor_instrument[1]`` to ``u_ingress.close_reference[0]``
(-74.6 ps at SS). Its launch clock reaches the flop at 620.7 ps (late)
through tap 2 and its capture clock at 508.5 ps (early) through tap 5, so
112.2 ps, less 27.1 ps of reconvergence credit, stands against it. The two
flops share the clock path only up to the trunk root (219 ps), and the
±5% derate of the constraints acts on the rest of both paths. The
arrivals at the tap outputs (late, SS, one corner loaded, read with
``report_arrival`` on ``5_1_grt.odb`` with global-route parasitics and on
``6_final.odb`` with its extraction) are given in the following table.

=====  ===================  ==================
Tap    Global route (ps)    Routed (ps)
=====  ===================  ==================
0      423.3                421.4
1      425.7                424.5
2      427.6                434.5
3      425.0                431.4
4      414.7                398.8
5      420.5                405.3
6      405.9                396.8
7      410.2                404.8
=====  ===================  ==================

At global route the taps lie within 21.7 ps, and the west half (taps 0 to
3) arrives 2.8 to 21.7 ps after the east half (taps 4 to 7). Routed and
extracted, the west half arrives 16.1 to 37.7 ps after the east half, and
tap 2 29.2 ps after tap 5 (7.1 ps at global route).

The trunk is symmetric in buffers and in length: each level-1 branch is
one relay and one node 152 um apart. The global route's guides
and the routed wires put the west half of it on M4 and the east half on
M6 (read from ``5_1_grt.odb`` and ``6_final.odb`` with the OpenROAD Python
API):

========================  ===================================  ===================================
Trunk net driven by       Guides (um by layer)                 Routed wire (um by layer)
========================  ===================================  ===================================
clk_trunk_1_0_relay_1     M4 79.2, M5 5.7                      M4 75.9, M5 3.7
clk_trunk_1_0             M4 50.7, M5 28.5, M6 104.9           M4 48.6, M5 23.4, M6 99.7
clk_trunk_1_1_relay_1     M6 76.4                              M6 75.5
clk_trunk_1_1             M6 153.3                             M6 149.1
clk_trunk_2_1             M4 41.0, M5 26.8, M6 39.3            M4 37.5, M5 22.9, M6 38.4
clk_trunk_2_2             M4 94.6, M5 62.1, M6 2.9             M4 87.3, M5 57.5, M6 2.3
========================  ===================================  ===================================

The tree step
balances the trunk with one wire model (``set_wire_rc -clock -layer M5``),
and the trunk nets carry no non-default rule or layer range, so the
router's layer choice sets part of the trunk's skew, and the global-route
estimate (the platform's layer resistances) shows less of it than the
extraction. The table leaves out
the short pieces on M1 to M3 under the pins, and the cuts.
The global-route repair saw 7.1 ps of the routed 29.2 ps between taps 2
and 5; its worst slack was -4.5 ps, 70 ps better than the routed design's.
How much of the remaining loss comes from data wires rather than the clock
was not split out.

3. ECO
======

The ECO gave these lines.

.. code-block:: text

   eco: before setup WNS -74.6 ps, TNS -1577.9 ps, 107 violating; hold WNS -10.9 ps, TNS -126.7 ps, 36 violating
   [INFO RSZ-0051] Resized 187 instances: 37 up, 0 up match, 0 down, 150 VT
   [INFO RSZ-0032] Inserted 284 hold buffers.
   eco: repair setup WNS 10.0 ps, TNS 0.0 ps, 0 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   [INFO FLW-0970] eco: 1015 nets rewired
   eco: DONE
   [INFO FLW-0975] eco_route: wires of 187392 nets removed, guides kept
   [INFO DRT-0199]   Number of violations = 0.              (after 61107, 8547, 5513, 145, 2)
   [INFO DRT-0267] cpu time = 14:29:47, elapsed time = 01:20:56, memory = 28480.32 (MB), peak = 35882.40 (MB)
   [INFO FLW-0976] eco_route: route ended
   eco_route: DONE
   final_timing: setup WNS -21.3 ps, TNS -97.0 ps, 10 violating endpoints
   final_timing: hold  WNS 7.7 ps, TNS 0.0 ps, 0 violating endpoints

The ECO's router raised no ``DRT-1231``: routed from its guides with every
wire removed, the repaired design reached no violation in 81 minutes at a
peak of 35.9 GB, with 12 threads. Review row P5 is thereby shown on the
ECO of a clean run. Hold is met at +7.7 ps. Setup misses by 21.3 ps on 10
endpoints, against the repair's estimate of +10.0 ps. The worst path,
``u_ingress.closed_read[2]`` to ``u_ingress.close_start[5]``, is launched
through tap 2 at 619.3 ps and captured through tap 4 at about 508 ps at
SS, so the trunk's skew and the derate of section 2 stand against it as
before (tap 4 at 398.8 ps late against tap 2 at 434.5 ps).

4. Sign-off
===========

``signoff run signoff/fba_slice_eco.toml --record`` on the ECO database
took 49 minutes and gave these lines (notes shortened to those that bear
on a figure).

.. code-block:: text

   signoff 1.6d: fba_slice_eco (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 83 s
           note: the design has 167633 of the 350000 cells planned
   PASS  bench        15 of 15 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 483 s
           note: survivor 20 (all): rtl/order_log.sv:215: g_log[3].u_log.g_read_lane[1].take[3] stuck at 0 ...
           note: survivor 26 (all): rtl/order_log.sv:207: bit 0 of a constant inverted in 'take = DEPTH'(1) << e;' ...
   PASS  coverage     3 of 3 items passed, 503 s
   PASS  gatesim      24 of 24 items passed, 755 s
   PASS  lvs          7 of 7 items passed, 882 s
   PASS  power        3 of 3 items passed, 1089 s
   PASS  drc          3 of 3 items passed, 1211 s
           note: the deck ran on 199 of the die's 992 windows; --seed draws others
   PASS  rtl          6 of 6 items passed, 1213 s
   PASS  electrical   13 of 13 items passed, 1354 s
   FAIL  slack        35 of 36 items passed, 1359 s
           fail setup/func/SS: -0.021289 ns (at least 0), u_ingress.closed_read[2]$_SDFF_PP0_/QN to u_ingress.close_start[5]$_DFFE_PP_/D; 10 of 49261 endpoints miss, by 0.09699 ns in all
   PASS  ir           2 of 2 items passed, 2306 s
   PASS  routing      5 of 5 items passed, 2920 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL fba_slice_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

The other passed checks (grid, structure, design, placement, frozen,
crossings, macros, parasitics, corners, exceptions, constrained, clocks,
sdc) are in the run's report and not repeated here. The ir check's worst
drops were 17.1 mV on VDD (2.441 %) and 16.5 mV on VSS (2.364 %). Hold
slack was +7.7 ps, power 125.0 mW on the workload, standard-cell area
25,619.5 um2 and routed wire 1,452,070 um. The run wrote 26 figures to
``runs/signoff.csv``, which is copied from the clone. Sign-off's setup
figure equals the flow's final report on the ECO database to the tenth of
a picosecond.

5. Measurements and hand-off views
==================================

After sign-off the make command ran the measurements and the hand-off
views on the ECO database and its sign-off extraction, which gave these
lines (chain and bus lines shortened).

.. code-block:: text

   utilization: utilization                  52.1 %
   slvt_share: SLVT share 0.40% of 188462 logic cells, limit 28%
   check_floorplan: ok   chain_length       flops per chain 366 to 367 (at most 400)
   reset_xcheck: PASS
   scan_shift: 64 chains, longest 367 flops, 750 shift cycles, 0 failed
   scan_shift: PASS
   clock_figures: func SS insertion min 459.0 ps max 624.5 ps skew 205.8 ps port_skew 66.5 ps
   clock_figures: func FF insertion min 305.2 ps max 424.5 ps skew 145.0 ps port_skew 51.5 ps
   clock_figures: shift SS insertion min 459.0 ps max 624.5 ps skew 205.8 ps port_skew 66.5 ps
   clock_figures: shift FF insertion min 305.2 ps max 424.5 ps skew 145.0 ps port_skew 51.5 ps
   bus_plan_table: 26 stages written
   handoff_check: PASS
   handoff_check: pin table equals doc/integration_pins.rst
   handoff_readback: netlist 188484 instances, 23460 scan flops, 22 macros, 651 ports
   handoff_readback: PASS
   handoff_gds: 177 cells, 0 other empty, outline 611.280 x 157.680 um
   handoff_gds: PASS
   make: *** [Makefile:110: signoff] Error 1

The make command failed only on the verdict of sign-off; every
measurement and hand-off check passed. Every bus-plan stage has positive
setup slack at SS and hold slack at FF (``route9_bus_plan.rst``, made from
the run's measurement files by ``scripts/bus_plan_table.tcl``). The least
setup slack is 10.4 ps, from the instrument flops to the close register,
and then 10.6 ps from P1 to P2 of the order input. The hand-off views come
from a database that is not signed off, so no release was made.

The listed miss ``burst_rate`` was run again on the RTL of this run
(``make bench-misses``, in the working copy, not in the clone) and still
fails: 1,000 orders per 1,000 cycles from idle, and 1,024 orders with 8
closes in 1,080 cycles against the 1,064 of the derivation (948 per
1,000 cycles).

6. What was not done
====================

The trunk's layer skew is not fixed; a fix needs the trunk's nets routed
on fixed layers or the trunk balanced against extracted wires, and then a
new base run. The run's wall-clock time from start to the end of the
hand-off views was 5 hours 53 minutes.

7. Scan-input hold on the routed base database
==============================================

After the run, ``signoff run signoff/fba_slice.toml --only timing`` was run
on the routed base database (``base/6_final.odb``, before the ECO) with an
output folder of its own, at commit ``b0d7ce1``. It gave setup -74.6 ps and
hold -10.9 ps on 36 endpoints (the worst five at SRAM data inputs of
bank 9; the flow's report of section 2 counted 35), and slew over its limit on up to 36 pins (0.346 ns against
0.32 ns at FF), which the ECO repairs. The hold slacks of the 64 paths from
``scan_in`` in its per-endpoint table are these:

.. code-block:: text

   func/SS   64 endpoints, worst +8.2 ps  at g_bank[2].u_bank.apply_quantity[15]$_DFFE_PP_/SI from scan_in[3]
   func/TT   64 endpoints, worst +3.5 ps
   func/FF   64 endpoints, worst -0.2 ps  (same path)
   shift/*   same figures as func

So the base flow's repair leaves one scan input 0.16 ps short of hold at FF
on the routed database, against misses of up to 18.7 ps in run route4; the
ECO repairs it (sign-off hold +7.7 ps).
