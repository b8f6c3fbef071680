.. ===========================================================================
.. 2026-12-24_route6.rst : changed RTL, one clean make signoff
.. ===========================================================================

=====================================================
Run record: the changed RTL in one clean make signoff
=====================================================

1. Run
======

``make signoff NUM_CORES=12`` was started once, at 15:46, on a clean clone
of commit ``db61027`` with an empty build folder. It took the changed RTL
(stale flags, closed-batch list, shortest batch length, review rows C1,
C3, C4 and C8) from synthesis through the base flow and the ECO, and ran
``signoff`` with ``--record`` on the ECO database, then the project's
measurements and the hand-off views. The flow is that of run route5 (strap
keep-outs, thinner M1 to M2 cuts, scan-input hold margin). Placement,
clock tree and global route ran with 12 threads beside a trial placement
with 3, and detailed route with 12.

.. image:: route6_layout.png
   :width: 100%

2. Results
==========

The stages gave the following lines.

.. code-block:: text

   synth_stat: 174858 cells, chip area 43800.150260
   [INFO FLW-0961] strap_keepout: 112 keep-outs under the M7 straps
   [INFO FLW-0963] strap_keepout: 418 tap cells moved out of the keep-outs
   detailed place: wns max -48.54, tns max -498.25    (ideal clocks)
   [INFO RSZ-0032] Inserted 3530 hold buffers.
   worst slack max -70.8                                (after the tree and its repair)
   worst slack min 6.4
   route_repair: before repair
   worst slack max -95.4
   worst slack min -6.3
   route_repair: after timing repair
   worst slack max -87.8
   worst slack min 5.2
   [INFO DRT-0199]   Number of violations = 55638.    (iteration 0; then 6928, 4054, 109, 6)
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:16:48[h:]min:sec. ... Peak memory: 36978552KB.
   final_timing: setup WNS -81.6 ps, TNS -2917.7 ps, 275 violating endpoints
   final_timing: hold  WNS -3.4 ps, TNS -6.8 ps, 3 violating endpoints

The ECO stage gave these lines.

.. code-block:: text

   eco: before setup WNS -81.6 ps, TNS -2917.7 ps, 275 violating; hold WNS -3.4 ps, TNS -6.8 ps, 3 violating
   [INFO RSZ-0051] Resized 40 instances: 9 up, 0 up match, 0 down, 31 VT
   [INFO RSZ-0032] Inserted 443 hold buffers.
   eco: repair setup WNS -49.5 ps, TNS -77.7 ps, 3 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   [INFO FLW-0970] eco: 1010 nets rewired
   [INFO DRT-0199]   Number of violations = 2168.      (iteration 0; then 315, 277, 3)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:20:36, elapsed time = 00:37:08, memory = 38510.75 (MB), peak = 42114.43 (MB)
   eco: DONE
   final_timing: setup WNS -98.5 ps, TNS -370.3 ps, 37 violating endpoints
   final_timing: hold  WNS 5.7 ps, TNS 0.0 ps, 0 violating endpoints

``signoff run signoff/fba_slice_eco.toml --record`` on the ECO database
took 60 minutes and gave these lines.

.. code-block:: text

   PASS  size         2 of 2 items passed, 91 s
           note: the design has 158767 of the 350000 cells planned
   PASS  gatesim      24 of 24 items passed, 778 s
   PASS  lvs          7 of 7 items passed, 987 s
   PASS  rtl          6 of 6 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 1353 s
           note: the deck ran on 199 of the die's 992 windows; --seed draws others
   PASS  electrical   13 of 13 items passed, 1436 s
   FAIL  slack        35 of 36 items passed, 1451 s
           fail setup/func/SS: -0.098513 ns (at least 0), u_uncross.gather_word[111]$_DFF_P_/QN to u_uncross.group_sum_next[174]$_DFF_P_/D; 37 of 49261 endpoints miss, by 0.3703 ns in all
   PASS  ir           2 of 2 items passed, 2908 s
   PASS  routing      5 of 5 items passed, 3582 s
   SIGNOFF FAIL fba_slice_eco (not signed off): 27 passed; failed: slack; not applicable: lock, antenna, rebuilt, levels, faults, record

The ir check's worst drops were 15.1 mV on VDD (2.16 %) and 14.7 mV on
VSS (2.10 %). The run wrote 26 figures to ``runs/signoff.csv``. The lock
check was not applicable because the clone had no lock folder beside it.
The ECO database's own reports gave a utilization of 51.3 %, an SLVT share
of 2.84 % and 64 chains of 366 to 367 flops, and the floorplan check
passed.

The stages are compared with run route5 in the following table.

================================  ==================  ==================
Figure                            route5              route6
================================  ==================  ==================
RTL                               ``104b97d``         ``db61027``
Synthesized cells                 -                   174,858
Placement setup WNS               -12.0 ps            -48.5 ps
Hold buffers after the tree       3,711               3,530
Setup WNS after the tree          -1.7 ps             -70.8 ps
Setup WNS at global route         -85.0, then -13.7   -95.4, then -87.8
Hold WNS at global route          +6.2                +5.2
Global-route overflow             0                   0
Detailed route                    69 min, 37.5 GB     77 min, 37.0 GB
Router violations at the end      0                   0
Routed setup WNS                  -40.6 ps (32)       -81.6 ps (275)
Routed hold WNS                   -1.9 ps (3)         -3.4 ps (3)
ECO setup WNS, final report       -                   -98.5 ps (37)
ECO hold WNS, final report        -                   +5.7 ps
ECO router                        -                   37 min, 42.1 GB
================================  ==================  ==================

3. Diagnosis
============

Every stage from placement on has the same worst path: the first
running-sum stage of the uncross engine, from ``u_uncross.gather_word`` to
the quad prefix register (named ``u_uncross.group_sum_next[174]`` in the
netlist, data ``u_uncross.prefix_next[174]``). It is logic depth, not
wire. After placement the path holds 26 cells, all SLVT, and about 970 ps
of logic at the slow corner, so it misses by 48.5 ps with ideal clocks.
After the tree the launching register's leaf buffer adds about 64 ps of
skew, and no repair moved it. The stage is two carry-save steps and one
22-bit carry-propagate add, and the synthesized add is a long chain of
OA211, OR and AO cells. The same code placed at -12.0 ps in run route5, so
the mapping of this add is not stable from one synthesis to the next. The
ECO repaired every other path to a 10 ps margin, but its estimate on the
uncross path (-49.5 ps) was 49 ps short of the final report after rerouting
(-98.5 ps, 37 endpoints). In sign-off's report the four worst endpoints are
bits 172 to 175 of that register (-98.5 to -36.3 ps), and the fifth is the
allocation engine's ``u_alloc.buy_sum[43]`` (-18.8 ps), also the end of a
carry-propagate sum. The other 32 endpoints, which the report does not
list, miss by 0.137 ns together.

The at-cause fix is in the RTL. Each add of the uncross stages was then
written as a Kogge-Stone adder in a kept module of its own, with the same
function, widths and latency, so that synthesis maps each adder against
its own carry. A trial placement of that RTL (3 threads, beside this run)
gave a placement setup WNS of -4.7 ps, with stage 1 at +292.4 ps through
10 cells. That RTL is not part of this run and is not on the main branch.

Hold is met after the ECO, and the scan-input margin held in the base
run. Review row P5 is shown fixed: the ECO's router started from the wired
design, rewired 1,010 nets and ended at no violation without a pin lacking
an access point (no ``DRT-1231``). The base run's detailed route peaked at
37.0 GB, about 10 GB below the machine's 47 GB. The ECO's router peaked at
42.1 GB, because it holds the timing data and both corners' parasitics
beside the routing, which leaves only about 5 GB free.

4. What was not done
====================

The make command stopped after sign-off, in the measurements, because the
four-state reset check could not elaborate the changed RTL (read_slang
rejects its assertions that index a memory). With assertions left out at
elaboration, the check then failed on its own traffic, whose RANGE packet
asked for 16-cycle batches that the changed RTL rejects. Both were fixed
(commits ``831f7db`` and ``098012c``), and the reset check, scan shift,
clock figures, bus plan and hand-off views were then run from the same
build folder, so the run is not one command from end to end. Their
results are given in section 5.

The slack miss is open. The RTL with kept adders was not routed, and the
ECO's router memory (42.1 GB) is above the 39 GB that leaves 8 GB free.

5. Measurements after the fix
=============================

The reset check (commit ``098012c``), scan shift, clock figures, bus plan
and hand-off views were run on the ECO database and its sign-off
extraction from the same build folder, and gave these lines.

.. code-block:: text

   reset_xcheck: ok   traffic    6 acknowledges, 1 results, 2 fills
   reset_xcheck: PASS
   scan_shift: 64 chains, longest 367 flops, 750 shift cycles, 0 failed
   scan_shift: PASS
   clock_figures: func SS insertion min 477.7 ps max 647.1 ps skew 209.9 ps port_skew 36.6 ps
   clock_figures: func FF insertion min 315.0 ps max 446.3 ps skew 153.4 ps port_skew 27.6 ps
   clock_figures: shift SS insertion min 477.7 ps max 647.1 ps skew 209.9 ps port_skew 36.6 ps
   clock_figures: shift FF insertion min 315.0 ps max 446.3 ps skew 153.4 ps port_skew 27.6 ps
   bus_plan_table: 26 stages written (runs/route6_bus_plan.rst)
   handoff_check: liberty slow 653 ports, 651 of 651 abstract pins, estimate mark present
   handoff_check: liberty fast 653 ports, 651 of 651 abstract pins, estimate mark present
   handoff_check: pin table equals doc/integration_pins.rst
   handoff_check: PASS
   handoff_readback: netlist 182732 instances, 23460 scan flops, 22 macros, 651 ports
   handoff_readback: PASS
   handoff_gds: 193 cells, 0 other empty, outline 611.280 x 157.680 um
   handoff_gds: PASS

Every bus-plan stage has positive setup slack at SS and hold slack at FF
(``route6_bus_plan.rst``). The least setup slack is 9.7 ps, from the
instrument flops to the close register, which missed by 17.8 ps in run
route4, and its longest net is 196.1 um. The gather station to the uncross
lanes keeps 11.5 ps. The hand-off views were written from the ECO database
and its sign-off parasitics. The three SPEF files are equal, because one
set of RC rules serves every corner in the sign-off extraction. The views
come from a database that is not signed off, so no release was made.
