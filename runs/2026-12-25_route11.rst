.. ===========================================================================
.. 2026-12-25_route11.rst : trunk spacing rule and ECO margin, one clean make signoff
.. ===========================================================================

===========================================================================
Run record: trunk spacing rule and ECO repair, one clean make signoff
===========================================================================

1. Run
======

``make signoff NUM_CORES=12`` was started once, at 21:58 on 2026-12-25, on
a clean clone of commit ``371105a`` with an empty build folder. The commit
holds route10's RTL and flow with two changes to the flow since route10's
``db54bf6``: a rule of three times the minimum spacing on M5 and M6 for the
13 clock-trunk nets (``flow/cts_trunk.tcl``) and a setup margin of 45 ps
in the ECO's repair (``flow/eco.tcl``), both from commit ``dd3d3db``; it
removes ``signoff/pending``, which held route10's slack row. At
22:45, during global route, the clone was fast-forwarded to commit
``4b67a0c``, which changes only ``flow/eco.tcl``: the nets that the ECO's
repair changes take the global route's estimate instead of no parasitics
(section 6). The ECO stage started at 00:19 and read the changed script;
no file that a base stage reads differs between the two commits. Every
stage ran with 12 threads.
Beside it ran one- to three-thread timing sessions and one ECO repair on
route10's databases (section 6) during synthesis, placement and global
route, and two one-thread timing sessions on this run's base database
during the ECO's repair.

2. Base flow
============

The stages gave the following lines.

.. code-block:: text

   [INFO FLW-0963] cts_trunk: trunk at y 102.3 um, 8 taps for 23460 flops, 4 macro taps for 22 clock gates
   worst slack max -62.1                                    (tree built, before its repair)
   worst slack min -66.1
   [INFO RSZ-0032] Inserted 3654 hold buffers.
   worst slack max -0.4                                     (after the tree's repair)
   worst slack min -0.1
   route_repair: before repair
   worst slack max -54.8
   worst slack min -12.5
   [INFO RSZ-0032] Inserted 968 hold buffers.
   route_repair: scan inputs, 20 ps early
   [INFO RSZ-0032] Inserted 103 hold buffers.
   route_repair: after timing repair
   worst slack max -0.9
   worst slack min 0.3
   [INFO DRT-0199]   Number of violations = 0.              (after 59953, 8216, 5368, 230, 18, 1, 1)
   [INFO DRT-0267] cpu time = 10:50:47, elapsed time = 01:00:11, memory = 29455.74 (MB), peak = 36843.46 (MB)
   final_timing: setup WNS -36.6 ps, TNS -418.0 ps, 48 violating endpoints
   final_timing: hold  WNS -3.6 ps, TNS -4.3 ps, 2 violating endpoints

Synthesis, placement and the tree step equal route10's (the tree step's
figures to the tenth of a picosecond). Global route took 27 minutes and
ended at -0.9 / +0.3 ps after its repair (route10: -2.8 / +0.8 ps).
Detailed route reached no violation in 60 minutes at a step peak of 36.8
GB. The routed base design misses setup by 36.6 ps on 48 endpoints
(route10: 64.9 ps on 184, TNS -2.13 ns against -0.42 ns) and hold by 3.6
ps on 2. Its worst path, ``u_ingress.descriptor_instrument[1]`` to
``u_ingress.close_reference[3]``, is launched through tap 2 in the west
half and captured in the east half; 130 ps of its data path lie in one
buffer's stage on the wire between the halves.

2.1 Tap arrivals
----------------

The late arrivals at the tap outputs at SS (one corner loaded, read with
``report_arrival`` on ``5_1_grt.odb`` with global-route parasitics and on
``6_final.odb`` with its extraction) are given in the following table,
route10's routed arrivals beside them.

==========  ===================  ==================  ==================
Tap         Global route (ps)    Routed (ps)         route10 routed (ps)
==========  ===================  ==================  ==================
0           382.8                372.8               414.9
1           384.9                374.4               414.2
2           383.1                374.3               408.0
3           382.8                374.1               408.2
4           384.5                365.6               381.0
5           387.4                368.7               384.4
6           379.3                364.7               384.5
7           382.0                367.5               390.9
==========  ===================  ==================  ==================

With the spacing rule the routed west taps (0 to 3) arrive 4 to 10 ps
after the east ones (route10: 17 to 34 ps), and every tap arrives 15 to 42
ps earlier than in route10.

3. ECO
======

The ECO gave these lines.

.. code-block:: text

   eco: before setup WNS -36.6 ps, TNS -418.0 ps, 48 violating; hold WNS -3.7 ps, TNS -4.5 ps, 2 violating
   eco: extracted setup WNS -36.6 ps, TNS -418.0 ps, 48 violating; hold WNS -3.7 ps, TNS -4.5 ps, 2 violating
   eco: estimate setup WNS -6.7 ps, TNS -33.0 ps, 11 violating; hold WNS 0.3 ps, TNS 0.0 ps, 0 violating
   eco: re-read setup WNS -36.6 ps, TNS -418.0 ps, 48 violating; hold WNS -3.7 ps, TNS -4.5 ps, 2 violating
   [INFO RSZ-0040] Inserted 114 buffers.
   [INFO RSZ-0051] Resized 1705 instances: 115 up, 0 up match, 0 down, 1590 VT
   [INFO RSZ-0032] Inserted 324 hold buffers.
   eco: repair setup WNS 41.8 ps, TNS 0.0 ps, 0 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   [INFO FLW-0970] eco: 4915 nets rewired
   [INFO FLW-0975] eco_route: wires of 183779 nets removed, guides kept
   [INFO DRT-0199]   Number of violations = 0.              (after 60386, 8338, 5376, 184, 12, 4, 4)
   [INFO DRT-0267] cpu time = 11:22:21, elapsed time = 01:03:09, memory = 30145.24 (MB), peak = 36229.53 (MB)
   [INFO FLW-0976] eco_route: route ended
   final_timing: setup WNS 13.8 ps, TNS 0.0 ps, 0 violating endpoints
   final_timing: hold  WNS 6.0 ps, TNS 0.0 ps, 0 violating endpoints

The global route's estimate of the routed base design is 29.9 ps above
its extraction (route10: 62.1 ps). The repair reached +41.8 ps on its
estimate, and the routed and extracted ECO database met setup by 13.8 ps
and hold by 6.0 ps, a loss of 28.0 ps from the estimate (route10: 37.3
ps from +10.0 ps). The router routed the whole design from its guides to
no violation in 63 minutes at a peak of 36.2 GB, with no ``DRT-1231``.
The worst setup path, ``u_ingress.skid_read`` to ``u_ingress.p1_head[5]``,
is launched through tap 0 and captured through tap 2, both in the west half,
and its data path passes ten buffers.

4. Sign-off
===========

``signoff run signoff/fba_slice_eco.toml --record`` on the ECO database
took 42 minutes and gave these lines (notes shortened to those that bear
on a figure).

.. code-block:: text

   signoff 1.6d: fba_slice_eco (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 73 s
           note: the design has 167633 of the 350000 cells planned
   PASS  bench        15 of 15 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  mutants      2 of 2 items passed, 456 s
           note: survivor 20 (all): rtl/order_log.sv:215: g_log[3].u_log.g_read_lane[1].take[3] stuck at 0 ...
           note: survivor 26 (all): rtl/order_log.sv:207: bit 0 of a constant inverted in 'take = DEPTH'(1) << e;' ...
   PASS  coverage     3 of 3 items passed, 462 s
   PASS  gatesim      24 of 24 items passed, 776 s
   PASS  lvs          7 of 7 items passed, 845 s
   PASS  rtl          6 of 6 items passed, 914 s
   PASS  drc          3 of 3 items passed, 1024 s
           note: the deck ran on 199 of the die's 992 windows; --seed draws others
   PASS  power        3 of 3 items passed, 1052 s
   PASS  electrical   13 of 13 items passed, 1079 s
   PASS  slack        36 of 36 items passed, 1090 s
   PASS  ir           2 of 2 items passed, 2009 s
   PASS  routing      5 of 5 items passed, 2545 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fba_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other passed checks (structure, design, placement, grid, crossings,
frozen, parasitics, corners, exceptions, constrained, clocks, sdc, macros)
are in the run's report and not repeated here; antenna (the kit has no
antenna rules), rebuilt (no view listed), levels (no hardened block),
faults (none listed) and record (written, not compared, under
``--record``) had nothing to judge. Setup slack was +13.8 ps and hold
slack +6.2 ps (both at func; the flow's final report gave +13.8 and +6.0
ps). The ir check's worst drops were 17.6 mV on VDD (2.520 %) at
``input206`` (2.7, 111.5 um) and 16.7 mV on VSS (2.379 %) at
``hold31262`` (2.4, 103.1 um); the worst slew was 290.4 ps at SS against
320 ps. Power was 124.9 mW on the workload at TT, standard-cell area
25,646.2 um2 and routed wire 1,452,426 um. The clocks check gave a clock
slew of at most 28.0 ps at TT and a port register skew of 24.9 ps at SS,
20.3 ps at TT and 17.1 ps at FF (limit 50 ps). The run wrote 26 figures to
``runs/signoff.csv``, which is copied from the clone and committed as
``f358d4e``.

5. Measurements and hand-off views
==================================

After sign-off the make command ran the measurements and the hand-off
views on the ECO database and its sign-off extraction, which gave these
lines (chain and bus lines shortened).

.. code-block:: text

   utilization: utilization                  52.1 %
   slvt_share: SLVT share 1.14% of 188758 logic cells, limit 28%
   check_floorplan: ok   chain_length       flops per chain 366 to 367 (at most 400)
   check_floorplan: PASS
   reset_xcheck: PASS
   scan_shift: 64 chains, longest 367 flops, 750 shift cycles, 0 failed
   scan_shift: PASS
   clock_figures: func SS insertion min 430.4 ps max 567.6 ps skew 180.1 ps port_skew 40.2 ps
   clock_figures: func FF insertion min 285.0 ps max 391.4 ps skew 124.9 ps port_skew 29.3 ps
   clock_figures: shift SS insertion min 430.4 ps max 567.6 ps skew 180.1 ps port_skew 40.2 ps
   clock_figures: shift FF insertion min 285.0 ps max 391.4 ps skew 124.9 ps port_skew 29.3 ps
   bus_plan_table: 26 stages written
   handoff_check: PASS
   handoff_check: pin table equals doc/integration_pins.rst
   handoff_readback: netlist 188780 instances, 23460 scan flops, 22 macros, 651 ports
   handoff_readback: spef SS 2503 unannotated and 0 partially annotated drivers, 0 of them loaded
   handoff_readback: PASS
   handoff_gds: 184 cells, 0 other empty, outline 611.280 x 157.680 um
   handoff_gds: PASS
   exit 0

Every measurement and hand-off check passed, and the make command ended
with status 0 at 02:56, 4 hours 58 minutes after its start. The clock
figures are 8 to 36 ps lower than route10's, and the port registers'
greatest deviation from their mean is 23.8 ps at SS and 16.6 ps at FF
(route10: 27.1 ps at SS). Every bus-plan stage has positive setup slack at
SS and hold slack at FF (``route11_bus_plan.rst``, made from the run's
measurement files by ``scripts/bus_plan_table.tcl``). The least setup
slack is 18.0 ps, from the instrument flops to the close register, and
the least hold slack 8.1 ps, from the combining registers to the log
macros. The views' manifest names commit ``4b67a0c``.

6. Diagnosis of route10's ECO and of the routed loss
====================================================

These sessions ran on route10's databases (commit ``0d6900f``) during
this run's synthesis, placement and global route, each with one to three
threads in a folder of its own.

**The failing endpoints of route10's ECO.** The 400 worst setup endpoints
of route10's ECO database were timed with its extraction, and their paths
were read net by net. 217 of the 228 failing endpoints run through one net,
``net26139``: a BUFx10 (``place26140``) drives 51 loads and 44.5 fF over
35 um. The repair had swapped the inputs of three of its loads (pins B and
C of ``_196882_``, ``_197015_`` and ``_197143_``, the cells unmoved), so
the base extraction no longer matched the net, and the timer gave it no
wire at all: the log warns ``EST-0027 no estimated parasitics. Using wire
load models.``, and the kit's libraries hold no wire load model. Routed
and extracted, the far load ``_197143_/C`` sees a slew of 210.1 ps and a
wire delay of 69.4 ps, and the OA211 behind it takes 92.4 ps; the worst
path, ``u_timer.close_req_instrument[0]`` to ``u_ingress.batch[49][13]``,
now runs through that load. The clock latencies of the 400 endpoints
moved by less than 1 ps on average between the repair and the route, so
the loss lies in the data paths.

**Changed nets from the global route.** ``flow/eco.tcl`` now makes the
global route's estimate for every net after the incremental global route
starts, and reads the base extraction again over it. Each net that the
repair changes then gets the incremental global route's parasitics, and
every other net keeps its extracted ones. On route10's routed base
database (3 threads, repair only, with the 45 ps margin) it gave:

.. code-block:: text

   eco: spef           setup WNS -64.9 ps
   eco: grt-estimate   setup WNS -2.8 ps
   eco: spef-again     setup WNS -64.9 ps
   [INFO RSZ-0040] Inserted 129 buffers.
   [INFO RSZ-0051] Resized 1986 instances: 126 up, 0 up match, 0 down, 1860 VT
   eco: repair setup WNS 31.0 ps, TNS 0.0 ps, 0 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   eco: all-grt setup WNS 0.1 ps, TNS 0.0 ps, 0 violating; hold WNS 0.7 ps, TNS 0.0 ps, 0 violating

The extraction read a second time restores the first figure, so it
replaces the estimate net by net. The last line times the repaired
netlist with every net estimated, for comparison only. The change went
into the flow at commit ``4b67a0c``, and this run's ECO used it (section 1).

**The global route's estimate against the extraction.** On route10's
routed base database the 300 worst endpoints by the extraction were timed
once with the extraction and once with the global route's estimate of the
same database. The estimate's slack is 23.8 ps higher on average (standard
deviation 15.9 ps, largest 91.3 ps). The launch clock arrives 4.1 ps later
and the capture clock 9.5 ps earlier with the extraction, which is the
trunk's coupling (route10, section 2.2); the rest lies in long two- and
three-pin wires between buffers. One of them, ``net24401``, runs 109 um on
M4 in the global route's guides and in the routed wire alike, with 2,249
ohm, which the platform's M4 resistance of 20.3 ohm per um accounts for.
Its extracted capacitance, 27.0 fF, is 22.0 fF of it coupling, and the
extraction puts all of that coupling on the node at the far end of the
109 um piece, with 2.4 fF to ground at each end. The timer's reduction of
the net then has 25.9 fF behind the 2 kohm (global route: 13.2 fF), and
the wire delay to the far load is 47.0 ps against 25.4 ps estimated.
Signoff extracts with the same command (``extract_parasitics`` with the
platform's rules and its default settings) and its figure matched the
flow's in route10, so this is the delay that sign-off times. Scaling the
estimate's M2 to M7 capacitance (resistance kept) by 1.25 turned the mean
difference on these endpoints to -24.8 ps and the total negative slack of
the whole design to -54.2 ns against the extraction's -2.1 ns, so no
single factor calibrates the estimate; the flow was not changed on this.

7. What was not done
====================

The run signs the slice off, with the listed misses of the function
unchanged, since its RTL is route9's and route10's: the burst_rate run was
not run again, the spread mixes at the short batch range stay at 474 to
496 orders per 1,000 cycles, mutants 20 and 26 survive and are argued and
not proven unable to change a port, and mutant 30's dead entry stays. The
global route's estimate still lies about 24 ps above the extraction on the
worst paths of a routed design (section 6); the ECO's margin covers it in
this run, and the flow does not correct the estimate. The trunk's west
half still arrives 4 to 10 ps after the east half once extracted.

8. Release
==========

After the run, the clone was moved to commit ``f358d4e``, which differs
from ``4b67a0c`` only in ``runs/signoff.csv`` (the figures that the run's
``--record`` wrote), and ``make release NUM_CORES=12`` was started at
02:57 in the same build folder. No stage of the flow ran again: the
command ran ``signoff run signoff/fba_slice_eco.toml --release`` on the
ECO database, then the measurements and the hand-off views. It gave these
lines (notes left out).

.. code-block:: text

   signoff 1.6d: fba_slice_eco (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  bench        15 of 15 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 425 s
   PASS  coverage     3 of 3 items passed, 452 s
   PASS  gatesim      24 of 24 items passed, 672 s
   PASS  slack        36 of 36 items passed, 1181 s
   PASS  routing      5 of 5 items passed, 2549 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fba_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The measurements and the hand-off views then gave the same lines as in
section 5 (utilization 52.1 %, SLVT share 1.14 %, reset check and scan
shift passed, the same clock figures, 26 bus-plan stages, every hand-off
check and read-back passed, GDS 184 cells), and the command ended with
status 0 at 03:59. The record check compared 28 figures with
``runs/signoff.csv`` and found each within its bound. The manifest names
the database of commit ``4b67a0c``, with the same SHA-256 as in the run,
and the scripts of commit ``f358d4e``. Every view has the checksum of the
run's views except the three SPEF files, which the release's sign-off
extracted again; the Liberty models made from them are equal to the run's,
but the SPEF files themselves were not compared beyond their checksums.

Release 1.0 is therefore commit ``f358d4e``: from it, the clean run
route11 (``make signoff``, started on ``371105a`` and carried to
``4b67a0c``) and then ``make release`` give SIGNOFF PASS with the release
bars and nothing open, with every hand-off view built and read back.
