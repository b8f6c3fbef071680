.. ===========================================================================
.. 2026-12-25_route10.rst : clock nets on M5 and M6, one clean make signoff
.. ===========================================================================

==============================================================
Run record: clock nets on M5 and M6, one clean make signoff
==============================================================

1. Run
======

``make signoff NUM_CORES=12`` was started once, at 15:13 on 2026-12-25, on
a clean clone of commit ``db54bf6`` with an empty build folder. The commit
holds route9's RTL and flow with one change: the clock tree hook sets the
clock nets' layer range to M5 to M6 (run clk56). At 15:41, during
placement, the clone was fast-forwarded to commit ``0d6900f``, which
differs from ``db54bf6`` only in ``runs/`` and in ``signoff/pending``
(route9's slack row removed, since a row under which nothing fails fails
its check). No file that the flow, the constraints or the scripts read
differs between the two commits, and ``signoff`` read the later one.
Synthesis, placement, clock tree and global route ran with 12 threads
beside the three 3-thread trials of run clk56 (during synthesis and
floorplan) and ``signoff --only timing`` on route9's base database (during
placement); detailed route ran with 12 threads and one 1-thread timing
session.

2. Base flow
============

The stages gave the following lines.

.. code-block:: text

   [INFO FLW-0961] strap_keepout: 112 keep-outs under the M7 straps
   [INFO FLW-0963] strap_keepout: 418 tap cells moved out of the keep-outs
   worst slack max -62.1                                    (tree built, before its repair)
   worst slack min -66.1
   [INFO RSZ-0032] Inserted 3654 hold buffers.
   worst slack max -0.4                                     (after the tree's repair)
   worst slack min -0.1
   route_repair: before repair
   worst slack max -51.4
   worst slack min -14.0
   [INFO RSZ-0032] Inserted 886 hold buffers.
   route_repair: scan inputs, 20 ps early
   [INFO RSZ-0032] Inserted 109 hold buffers.
   route_repair: after timing repair
   worst slack max -2.8
   worst slack min 0.8
   [INFO DRT-0199]   Number of violations = 0.              (after 59761, 7892, 5325, 189, 8)
   [INFO DRT-0267] cpu time = 11:21:26, elapsed time = 01:02:55, memory = 30367.64 (MB), peak = 37024.59 (MB)
   final_timing: setup WNS -64.9 ps, TNS -2127.6 ps, 184 violating endpoints
   final_timing: hold  WNS -13.2 ps, TNS -239.4 ps, 41 violating endpoints

Synthesis, placement and the tree step equal route9's (the tree step's
figures to the tenth of a picosecond). Global route took 33 minutes (peak
6.1 GB) and ended at -2.8 / +0.8 ps after its repair, against route9's
-4.5 / -1.0 ps. Detailed route took 69 minutes (router 63), with a step
peak of 37.9 GB.

2.1 Trunk layers
----------------

Every trunk stage from the clock port to the taps is guided and routed on
M6, with M5 for the jogs between buffer rows. The routed wire of the level-1
halves, read from ``6_final.odb`` with the OpenROAD Python API (pieces under
3 um on M2 to M4 left out), is:

.. code-block:: text

   clk_trunk_1_0_relay_1 (west)   M5 4.2   M6 75.2
   clk_trunk_1_0         (west)   M5 21.7  M6 150.3
   clk_trunk_1_1_relay_1 (east)   M5 0.2   M6 75.5
   clk_trunk_1_1         (east)   M5 0.8   M6 149.1

2.2 Tap arrivals and the routed skew
------------------------------------

The late arrivals at the tap outputs at SS (one corner loaded, read with
``report_arrival`` on ``5_1_grt.odb`` with global-route parasitics and on
``6_final.odb`` with its extraction) are given in the following table.

==========  ===================  ==================
Tap         Global route (ps)    Routed (ps)
==========  ===================  ==================
0           393.5                414.9
1           395.0                414.2
2           388.6                408.0
3           388.1                408.2
4           389.9                381.0
5           392.8                384.4
6           384.7                384.5
7           388.5                390.9
macro 0     390.7                410.6
macro 1     377.1                398.1
macro 2     382.3                373.0
macro 3     383.6                383.8
==========  ===================  ==================

At global route the eight taps lie within 10.3 ps, with no split between
the halves (route9: 21.7 ps, west late). Routed and extracted, the west
taps (0 to 3) still arrive 17 to 34 ps after the east ones (4 to 7), as
in route9, although both halves now run on M6. So the layer split that
route9's record named was not the whole cause.

The extraction (``base/6_final.spef``) gives the trunk nets these
capacitances, split into capacitance to ground and coupling capacitance to
other nets (route9's in brackets):

.. code-block:: text

   net                          total fF        ground fF      coupling fF     R ohm
   clk_trunk_1_0_relay_1 (west) 19.89 (17.47)    4.59 (3.85)   15.30 (13.62)   1301 (1772)
   clk_trunk_1_1_relay_1 (east) 11.10 (11.37)    8.58 (9.26)    2.52 (2.10)    1058 (1058)
   clk_trunk_1_0         (west) 34.16 (35.18)   17.27 (11.90)  16.89 (23.28)   2553 (3412)
   clk_trunk_1_1         (east) 25.80 (25.31)   12.90 (13.76)  12.90 (11.56)   2389 (2381)

The west half's wires carry 8 to 13 fF more coupling capacitance than the
east half's of the same length and layer: its M6 neighbours run beside it
on the adjacent tracks for most of its length, where the east half's
tracks are mostly free. In route9 the west half had both this coupling and
M4's higher resistance. Global route sees neither neighbour, so its
repair balanced a tree that extraction then skews. On the worst path of
the routed base design (``u_ingress.descriptor_instrument[1]`` to
``u_ingress.close_reference[0]``, -64.9 ps, launched through tap 2 and
captured through tap 5) the west stages take 50.1, 56.6 and 49.2 ps late
against 37.3, 35.7 and 40.2 ps early on the east, and the data path takes
939 ps from the launch clock pin, 490 ps of it in seven buffers along the
wires between the two halves.

3. ECO
======

The ECO gave these lines.

.. code-block:: text

   eco: before setup WNS -64.9 ps, TNS -2127.6 ps, 184 violating; hold WNS -13.2 ps, TNS -241.3 ps, 43 violating
   [INFO RSZ-0051] Resized 235 instances: 39 up, 0 up match, 0 down, 196 VT
   [INFO RSZ-0032] Inserted 397 hold buffers.
   eco: repair setup WNS 10.0 ps, TNS 0.0 ps, 0 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   [INFO FLW-0970] eco: 1372 nets rewired
   [INFO DRT-0199]   Number of violations = 0.              (after 59371, 7925, 5264, 156, 5, 1, 1)
   [INFO DRT-0267] cpu time = 09:46:51, elapsed time = 00:54:36, memory = 30134.41 (MB), peak = 36097.86 (MB)
   [INFO FLW-0976] eco_route: route ended
   eco_route: DONE
   final_timing: setup WNS -27.3 ps, TNS -2208.5 ps, 228 violating endpoints
   final_timing: hold  WNS 8.8 ps, TNS 0.0 ps, 0 violating endpoints

The ECO's router routed the whole design from its guides to no violation
in 55 minutes at a peak of 36.1 GB, with no ``DRT-1231``. Hold is met at
+8.8 ps. Setup misses by 27.3 ps on 228 endpoints against the repair's
estimate of +10.0 ps, a loss of 37.3 ps (route9: 31.3 ps on 10
endpoints). The tap arrivals on the ECO database (414.7, 413.9, 407.2,
407.5, 380.7, 384.0, 383.7 and 390.2 ps late at SS for taps 0 to 7) are
within 0.7 ps of the base database's, so the trunk kept its wires through
the ECO's route and the loss lies in the rewired data and leaf nets. The
worst path, ``u_timer.close_req_instrument[0]`` to
``u_ingress.batch[49][13]``, runs inside the west half (tap 1 to tap 3):
the launch clock comes through ``clk_trunk_2_0`` (56.3 ps late), the data
path takes 936 ps through 22 cells (five of them buffers, and a run of
six AND3 gates), and the reconvergence credit is 38.6 ps.

4. Sign-off
===========

``signoff run signoff/fba_slice_eco.toml --record`` on the ECO database
took 44 minutes and gave these lines (notes shortened to those that bear
on a figure).

.. code-block:: text

   signoff 1.6d: fba_slice_eco (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 67 s
           note: the design has 167633 of the 350000 cells planned
   PASS  bench        15 of 15 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 437 s
           note: survivor 20 (all): rtl/order_log.sv:215: g_log[3].u_log.g_read_lane[1].take[3] stuck at 0 ...
           note: survivor 26 (all): rtl/order_log.sv:207: bit 0 of a constant inverted in 'take = DEPTH'(1) << e;' ...
   PASS  coverage     3 of 3 items passed, 463 s
   PASS  gatesim      24 of 24 items passed, 674 s
   PASS  lvs          7 of 7 items passed, 704 s
   PASS  rtl          6 of 6 items passed, 971 s
   PASS  drc          3 of 3 items passed, 1022 s
           note: the deck ran on 199 of the die's 992 windows; --seed draws others
   PASS  electrical   13 of 13 items passed, 1091 s
   FAIL  slack        35 of 36 items passed, 1095 s
           fail setup/func/SS: -0.027337 ns (at least 0), u_timer.close_req_instrument[0]$_SDFF_PP0_/QN to u_ingress.batch[49][13]$_SDFFCE_PN0P_/D; 228 of 49261 endpoints miss, by 2.209 ns in all
   PASS  power        3 of 3 items passed, 1998 s
   PASS  ir           2 of 2 items passed, 2259 s
   PASS  routing      5 of 5 items passed, 2648 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL fba_slice_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

The other passed checks (structure, design, placement, grid, crossings,
frozen, parasitics, macros, corners, exceptions, clocks, constrained, sdc)
are in the run's report and not repeated here. The ir check's worst drops
were 17.2 mV on VDD (2.453 %) and 16.6 mV on VSS (2.367 %); the worst
slew was 302.2 ps at FF against 320 ps. Hold slack was +8.8 ps, power
124.9 mW on the workload, standard-cell area 25,631.9 um2 and routed wire
1,453,050 um. The run wrote 26 figures to ``runs/signoff.csv``, which is
copied from the clone. Sign-off's setup figure equals the flow's final
report on the ECO database. The routing check's note on non-default rules
concerns 44 clock nets to which the tree builder gave rules of its own
(``CTS_NDR_0`` to ``CTS_NDR_11``), read from the ECO database.

5. Measurements and hand-off views
==================================

After sign-off the make command ran the measurements and the hand-off
views on the ECO database and its sign-off extraction, which gave these
lines (chain and bus lines shortened).

.. code-block:: text

   utilization: utilization                  52.1 %
   slvt_share: SLVT share 0.40% of 188631 logic cells, limit 28%
   check_floorplan: ok   chain_length       flops per chain 366 to 367 (at most 400)
   check_floorplan: PASS
   reset_xcheck: PASS
   scan_shift: 64 chains, longest 367 flops, 750 shift cycles, 0 failed
   scan_shift: PASS
   clock_figures: func SS insertion min 446.1 ps max 603.5 ps skew 199.7 ps port_skew 54.1 ps
   clock_figures: func FF insertion min 292.7 ps max 414.0 ps skew 140.4 ps port_skew 39.7 ps
   clock_figures: shift SS insertion min 446.1 ps max 603.5 ps skew 199.7 ps port_skew 54.1 ps
   clock_figures: shift FF insertion min 292.7 ps max 414.0 ps skew 140.4 ps port_skew 39.7 ps
   bus_plan_table: 26 stages written
   handoff_check: PASS
   handoff_check: pin table equals doc/integration_pins.rst
   handoff_readback: netlist 188653 instances, 23460 scan flops, 22 macros, 651 ports
   handoff_readback: spef SS 2503 unannotated and 0 partially annotated drivers, 0 of them loaded
   handoff_readback: PASS
   handoff_gds: 175 cells, 0 other empty, outline 611.280 x 157.680 um
   handoff_gds: PASS
   make: *** [Makefile:110: signoff] Error 1

The make command failed only on the verdict of sign-off; every
measurement and hand-off check passed. The clock figures are 10 to 21 ps
lower than route9's, and the port registers' greatest deviation from their
mean is 27.1 ps at SS (route9: 43.1 ps). Every bus-plan stage has positive
setup slack at SS and hold slack at FF (``route10_bus_plan.rst``, made from
the run's measurement files by ``scripts/bus_plan_table.tcl``). The least
setup slack is 12.6 ps, from P1 to P2 of the order input, and then 18.1 ps
from the instrument flops to the close register. The hand-off views come
from a database that is not signed off, so no release was made. The run's
wall-clock time from start to the end of the hand-off views was 5 hours
58 minutes.

6. Trials after the run
=======================

Three trials ran on route10's databases while its sign-off ran, each in
a folder of its own and with 1 to 3 threads, and a fourth after the run.

**ECO setup margin.** ``flow/eco.tcl`` with a setup margin of 45 ps in
place of 10 ps ran its repair on route10's routed base database (3
threads, without the route that follows):

.. code-block:: text

   eco: repair setup WNS 31.8 ps, TNS 0.0 ps, 0 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   [INFO RSZ-0051] Resized 2025 instances: 164 up, 0 up match, 0 down, 1861 VT
   [INFO RSZ-0032] Inserted 397 hold buffers.
   [INFO FLW-0970] eco: 5384 nets rewired

The repair stops at +31.8 ps on its estimate, 21.8 ps above the 10 ps
repair of the run. Whether the routed result keeps that gain was not
measured: the ECO's route loses 31 to 37 ps, so the routed slack would lie
near -5 ps if the loss stayed the same.

**Wire capacitance, estimate against extraction.**
``trials/parasitic_correlation.tcl`` wrote the wire capacitance at SS of
every 20th net from the global route's estimate on ``5_1_grt.odb`` and from
the extraction of ``6_final.odb``, and ``trials/parasitic_correlation.py``
compared them:

.. code-block:: text

   nets: 9419 estimated, 9419 extracted, 9416 in both
   wire capacitance: estimate 14242.6 fF, extraction 12416.5 fF, ratio 0.872
   estimate 1 to 5 fF: 1545 nets, ratio median 0.860, quartiles 0.752 to 0.972
   estimate 5 to 20 fF: 688 nets, ratio median 0.961, quartiles 0.859 to 1.057
   estimate 20 to 1e+09 fF: 76 nets, ratio median 1.002, quartiles 0.905 to 1.068

The estimate does not understate wire capacitance on the whole, so the
loss from the global route's -2.8 ps to the routed -64.9 ps is not a
general capacitance error. The trunk's coupling (section 2.2) is one part
of it that the sample's spread hides; wire resistance was not compared.

**Trunk spacing rule at global route.** ``trials/clock_layers_grt.tcl``
with ``CL_NDR="M5:M6 *3"`` gave the 13 trunk nets a rule of three times
the minimum spacing on M5 and M6 and routed route10's tree globally with
clock nets on M5 to M6: no overflow, every trunk stage on M6, and the
taps within 7.3 ps (379.1 to 386.4 ps late at SS with global-route
parasitics). The rule's effect on the routed coupling needs a detailed
route and was not measured.

**Trunk spacing rule in detailed route.** After the run,
``trials/trunk_spacing_route.tcl`` gave the 13 trunk nets of route10's
global-routed database (``5_1_grt.odb``, its guides kept) the rule, routed
the whole design in detail with 10 threads (beside CI at the lowest
priority) and extracted it with the platform's rules. A second session
renamed the nets that share a name with an instance, as
``flow/final_pre.tcl`` does (with the shared names the SPEF reader took the
trunk's nodes for pins), extracted again and read the tap arrivals with
the constraints of ``5_1_grt.sdc``:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.              (after 60100, 7984, 5433, 164, 9, 4, 4)
   [INFO DRT-0267] cpu time = 10:56:23, elapsed time = 01:11:49, memory = 27363.75 (MB), peak = 35139.54 (MB)
   late arrival at taps 0 to 7, SS:  387.8 389.0 389.7 388.9   371.9 375.8 370.5 373.8
   worst slack max -59.1
   tns max -871.2

Route10's own routed base database gave 414.9 414.2 408.0 408.2 and
381.0 384.4 384.5 390.9 ps, so the rule narrows the lag of the west taps
from 17 to 34 ps to 12 to 19 ps and lowers their arrival by about 25 ps.
The trunk nets' capacitance in the trial's extraction (route10's in
brackets):

.. code-block:: text

   net                          total fF        coupling fF     R ohm
   clk_trunk_1_0_relay_1 (west) 13.02 (19.89)    5.25 (15.30)   2101 (1301)
   clk_trunk_1_1_relay_1 (east)  9.97 (11.10)    1.27 (2.52)    1415 (1058)
   clk_trunk_1_0         (west) 26.66 (34.16)    8.68 (16.89)   4044 (2553)
   clk_trunk_1_1         (east) 22.14 (25.80)    8.46 (12.90)   2778 (2389)

The west half still carries more coupling capacitance and resistance than
the east half; the resistances of both halves are higher than in the
run's extraction, which was not explained. The slack figures are those of
the routed base design without the ECO, read with the global-route stage's
constraints, and are not comparable to the flow's final report. The router
reached no violation in 72 minutes, so the rule does not keep the design
from routing.

Both changes are in the flow since commit ``dd3d3db``: the spacing rule
in ``flow/cts_trunk.tcl`` and the 45 ps setup margin in ``flow/eco.tcl``.
The margin has not been through the ECO's route, and neither has been
through a clean run.

7. What was not done
====================

Setup is not met. The trunk spacing rule and the ECO's 45 ps setup margin
are in the flow since commit ``dd3d3db``; the rule was routed in a trial
(section 6) and the margin only repaired, and no clean run has used them. The worst path of the ECO database
runs inside the west half from the timer to the ingress batch registers;
whether its logic depth or its wires should give way was not read
further. The listed miss ``burst_rate`` was not run again; the RTL is that
of route9.
