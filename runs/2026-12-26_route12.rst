.. ===========================================================================
.. 2026-12-26_route12.rst : scan enable timed in shift mode, one clean make signoff
.. ===========================================================================

===========================================================================
Run record: scan enable timed in shift mode, one clean make signoff
===========================================================================

1. Run
======

The functional constraints hold ``scan_en`` at 0 by case analysis, and the
shift constraints held it at 1 up to run route11. No path from the port to
the SE pins of the 23,460 scan flops or to the test enables of the 22 macro
clock gates was therefore timed in either sign-off mode, and the scan-enable
tree was buffered once, after global placement, and never checked again.
Commit ``3aff00a`` leaves ``scan_en`` free in shift mode, with the 2,000 ps
input budget of the mode, and lifts the functional case analysis in the
shift-mode passes after the tree, after global route and in the ECO, which
now also repair slew, capacitance and hold there.

``make signoff NUM_CORES=12`` was started once, at 18:28 on 2026-12-26, on
a clean clone of commit ``3aff00a`` with an empty build folder. At 20:20,
during global route, the clone was fast-forwarded to commit ``9a8bc44``,
which adds the scan-enable tree of section 3 to the ECO
(``flow/scan_enable_tree.tcl``, ``flow/eco.tcl``), the scan-enable figures
to ``scripts/clock_figures.tcl`` and documents, and at 20:50, during
detailed route, to commit ``0234898``, which changes a comment of
``flow/scan_enable_tree.tcl``. No file that a base stage reads differs
between the three commits, and the make command had read ``flow/flow.mk``
before the change. Every stage ran with 12 threads. Beside
it ran CI on clean clones of commit ``2097dc6`` during synthesis and
placement and of commit ``0234898`` (at the lowest CPU priority) during
detailed route, one- to three-thread sessions on this run's clock-tree
database during global route (section 2.1), and two two-thread sessions
on its routed base database during the ECO (section 3).

1.1 Resume
----------

The run was stopped at 23:55 on 2026-12-26, at the session's end, in the
second pass of the ECO's detailed route, and resumed at 03:02 on
2026-12-27 in the same build folder: ``make signoff NUM_CORES=12`` on a
clean clone of commit ``e6dbcad``, whose flow files equal those of
``0234898``, and which removes ``signoff/pending``. The base stages and the
ECO's repair are keyed or dated by their inputs, and no input had changed,
so the make command began at the ECO's route. Its repair compares the file
dates of its scripts with its database, and a fresh clone dates every file
at the clone; the five ECO scripts of the clone were therefore given the
dates of their last commits (``touch -d``), which lie before the database,
so that the repair of 22:52, made with the same scripts, stood. A dry run
(``make -n signoff``) before the resume ran the sign-off command for about
three minutes, since make runs a recipe line that calls make even under
``-n``; it wrote only into ``build/signoff``, which the run's own sign-off
emptied. Run route13 (``runs/2026-12-27_route13.rst``), a clean start of
the same flow, was stopped at the start of its detailed route to free the
machine for this resume; its base stages through global route gave
route12's figures line by line.

2. Base flow
============

Synthesis, placement and the tree step equal route11's (the tree step's
figures to the tenth of a picosecond, and the same 3,654 hold buffers).
The shift-mode passes gave these lines.

.. code-block:: text

   cts_repair: shift mode, before repair
   worst slack min -68.8
   [INFO RSZ-0046] Found 43 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   cts_repair: shift mode, after repair
   worst slack min -68.8
   route_repair: shift mode, before repair
   worst slack max -1984.5
   worst slack min -64.4
   [INFO RSZ-0046] Found 24 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   route_repair: shift mode, after repair
   worst slack max -1970.8
   worst slack min 10.0

The shift-mode hold repair after the tree took 233 s and the one after
global route 85 s. The functional figures of both passes equal route11's
(-0.4 / -0.1 ps after the tree, -0.9 / +0.3 ps after global route). The
global route's repair took 38 minutes in all. Detailed route reached no
violation in 96 minutes at a step peak of 37.4 GB (route11: 60 minutes,
with no CI beside it), and the routed base design missed setup by 31.1 ps
on 53 endpoints and hold by 3.8 ps on 2 (route11: 36.6 ps on 48 and 3.6
ps).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.              (after 60163, 8332, 5132, 226, 18)
   [INFO DRT-0267] cpu time = 16:50:46, elapsed time = 01:35:37, memory = 30751.77 (MB), peak = 37364.14 (MB)
   final_timing: setup WNS -31.1 ps, TNS -347.3 ps, 53 violating endpoints
   final_timing: hold  WNS -3.8 ps, TNS -5.0 ps, 2 violating endpoints

2.1 The scan-enable chain
-------------------------

The tree step's pass inserted no buffer, and its hold miss stayed. Sessions
on this run's clock-tree database (``4_cts.odb``, shift constraints,
placement parasitics, two or three threads) read the paths:

- The port's own net drove one SE pin directly,
  ``u_timer.stage2_high[0]``, besides the first load buffer. Its hold
  slack was -90.0 ps at SS: the port's minimum input delay of 0 counts from
  the mean clock arrival (631.9 ps), and the flop's clock arrives at 712.1
  ps. The repair inserted no buffer on that net.
- The rest of the net was a daisy chain of load buffers, as
  ``repair_design`` builds a net of 23,482 loads: each buffer drives about
  25 SE pins and the next buffer. The path to
  ``g_log[2].u_log.rd_data[41]`` passed 85 of them and arrived
  4,054 ps after the port at SS, so shift-mode setup missed by 1,238.5 ps
  before global route and by 1,984.5 ps after it.
- Hold repair after a buffer at the port found 1,434 failing endpoints
  and had inserted 8 buffers after its first 10 iterations, about three
  minutes. A chain of ten ``BUFx2``
  behind the port would have met hold (+94.4 ps at SS) but left setup at
  -1,457.0 ps.

The chain cannot be repaired pin by pin, so the ECO rebuilds it as a tree
(section 3). On the same database with placement parasitics, the tree and
``repair_design`` gave shift-mode setup slack of +2,055.4 ps at SS and
hold slack of +292.9 ps at SS and +188.6 ps at FF.

3. ECO
======

``flow/scan_enable_tree.tcl`` finds every buffer of the scan-enable net,
cuts each from its driver and removes those left without a load. Each
remaining buffer keeps its SE pins and becomes a leaf, and so does any SE
pin left on the port's net. A tree of ``BUFx12f_ASAP7_75t_L`` then drives
the leaves, built level by level: the leaves are split at the median of the
wider side of their bounding box until a group holds at most 12, and each
group gets a buffer at its centroid. The ECO runs it in its shift-mode pass,
estimates every net from placement, reads the extraction again over the
unchanged nets, and repairs slew, capacitance and hold in shift mode.

On the routed base database with the flow's extraction, the scan-enable
figures of ``scripts/clock_figures.tcl`` (one session, shift mode, SS, two
threads) show the chain:

.. code-block:: text

   clock_figures: shift SS scan_en reaches 23460 scan flops and 22 clock gates, least at u_ingress.range_max[0]$_SDFFE_PP1P_/SE, greatest at g_log[2].u_log.rd_data[41]$_DFFE_PP_/SE
   clock_figures: shift SS scan_en insertion min 93.5 ps max 4644.0 ps setup slack -1797.2 ps hold slack 23.3 ps

The same session with ``tests/cases/bad_scan_enable.tcl``, which cuts one
scan flop's SE pin from the net, failed as it must (``clock_figures: shift
SS: 1 of 23482 SE pins have no arrival from scan_en``, exit status 2).

The ECO gave these lines.

.. code-block:: text

   eco: before setup WNS -31.1 ps, TNS -347.3 ps, 53 violating; hold WNS -3.1 ps, TNS -4.3 ps, 2 violating
   eco: estimate setup WNS -0.9 ps, TNS -1.8 ps, 3 violating; hold WNS 0.3 ps, TNS 0.0 ps, 0 violating
   eco: re-read setup WNS -31.1 ps, TNS -347.3 ps, 53 violating; hold WNS -3.1 ps, TNS -4.3 ps, 2 violating
   [INFO RSZ-0040] Inserted 114 buffers.
   [INFO RSZ-0051] Resized 1703 instances: 125 up, 0 up match, 0 down, 1578 VT
   [INFO RSZ-0032] Inserted 307 hold buffers.
   eco: shift  setup WNS -1802.3 ps, TNS -5014532.7 ps, 5976 violating; hold WNS 6.1 ps, TNS 0.0 ps, 0 violating
   [INFO FLW-0980] scan_enable_tree: 953 leaves, 4 levels, 147 buffers added, 9 relay buffers removed
   eco: shift-tree setup WNS 2471.6 ps, TNS 0.0 ps, 0 violating; hold WNS -3.4 ps, TNS -82.6 ps, 53 violating
   [INFO RSZ-0038] Inserted 2 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: shift-repaired setup WNS 2307.4 ps, TNS 0.0 ps, 0 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   eco: repair setup WNS -29.1 ps, TNS -426.2 ps, 82 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   [INFO FLW-0970] eco: 5613 nets rewired

The functional repair is close to route11's (114 buffers, 1,705 cells
resized, 324 hold buffers). The tree turned shift-mode setup from -1,802.3
ps on 5,976 endpoints to +2,471.6 ps. Its pass re-estimated every net from
placement, so the nets that the functional repair had changed lost their
global-route estimate. The last summary therefore times the functional
mode with placement estimates on those nets, and its -29.1 ps is not the
repair's own figure, which this script does not print (route11, with the
global-route estimate: +41.8 ps). The ECO rewired 5,613 nets (route11:
4,915).

The ECO's route from the guides, stopped at 23:55 in its second pass, ran
again in full after the resume and gave these lines; the final report
followed.

.. code-block:: text

   [INFO FLW-0975] eco_route: wires of 183207 nets removed, guides kept
   [INFO DRT-0199]   Number of violations = 0.              (after 60400, 8296, 5281, 170, 11, 4)
   [INFO DRT-0267] cpu time = 18:42:21, elapsed time = 01:46:26, memory = 29717.57 (MB), peak = 35913.23 (MB)
   [INFO FLW-0976] eco_route: route ended
   final_timing: setup WNS -0.9 ps, TNS -0.9 ps, 1 violating endpoints
   final_timing: hold  WNS 6.0 ps, TNS 0.0 ps, 0 violating endpoints

The router reached no violation in 106 minutes at a peak of 35.9 GB
(route11: 63 minutes, with a similar count of violations in each pass), on
a machine with no other run beside it. The routed and extracted ECO
database misses functional setup by 0.9 ps at one endpoint at SS. Its path,
``u_ingress.skid_read`` to ``u_ingress.p1_head[1]``, is the same register
pair as route11's worst path: launched through tap 0 and captured through
tap 1, both in the west half, it runs through a chain of five ``BUFx6f``
buffers (45.9 to 63.4 ps each) and an ``OA211x2`` of 114.3 ps, and arrives
at 1,482.5 ps against 1,481.6 ps required. The ECO's functional repair
prints no figure of its own on the global route's estimate (section 3), so
how much of its 45 ps margin the route lost is not known; route11 lost 28.0
ps.

4. Sign-off
===========

``signoff run signoff/fba_slice_eco.toml --record`` on the ECO database
started at 05:13 and gave these lines by 06:03 (notes shortened to those
that bear on a figure).

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 122 s
           note: the design has 167633 of the 350000 cells planned
   PASS  structure    7 of 7 items passed, 166 s
   PASS  design       14 of 14 items passed, 169 s
   PASS  placement    4 of 4 items passed, 220 s
   PASS  bench        15 of 15 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 466 s
   PASS  mutants      2 of 2 items passed, 638 s
           note: survivor 20 (all): rtl/order_log.sv:215: g_log[3].u_log.g_read_lane[1].take[3] stuck at 0 ...
           note: survivor 26 (all): rtl/order_log.sv:207: bit 0 of a constant inverted in 'take = DEPTH'(1) << e;' ...
   PASS  coverage     3 of 3 items passed, 655 s
   PASS  crossings    4 of 4 items passed, 735 s
   PASS  frozen       6 of 6 items passed, 939 s
   PASS  gatesim      24 of 24 items passed, 1171 s
   PASS  grid         7 of 7 items passed, 1322 s
   PASS  lvs          7 of 7 items passed, 1508 s
   PASS  drc          3 of 3 items passed, 1751 s
   PASS  rtl          6 of 6 items passed, 1785 s
   PASS  power        3 of 3 items passed, 1803 s
   PASS  ir           2 of 2 items passed, 2100 s
   PASS  macros       15 of 15 items passed, 2100 s
   FAIL  electrical   11 of 13 items passed, 2233 s
           fail slew/func/SS: 1 pins over; worst scan_enable_tree_4_0/A 0.3247 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst scan_enable_tree_4_0/A 0.3247 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 2241 s
   FAIL  slack        35 of 36 items passed, 2253 s
           fail setup/func/SS: -0.000902 ns (at least 0), u_ingress.skid_read$_SDFF_PP0_/QN to u_ingress.p1_head[1]$_DFFE_PP_/D; 1 of 49261 endpoints miss, by 0.000902 ns in all
   PASS  corners      11 of 11 items passed, 2253 s

The run's remaining checks (routing, clocks, exceptions, constrained, sdc,
goals and record) and its verdict line had not been printed when this
record was written, at 06:10; with two checks failed, the verdict cannot
be a pass. ``runs/signoff.csv`` is written by ``--record`` at the end of
the run and still holds route11's figures here.

The worst setup and hold of each mode and corner, read from the run's
timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), are
given in the following table, in ps.

=====  ======  =========  =========
Mode   Corner  Setup      Hold
=====  ======  =========  =========
func   SS      -0.9       +23.9
func   TT      +160.3     +14.6
func   FF      +217.2     +6.0
shift  SS      +2,226.9   +23.9
shift  FF      +2,427.3   +6.0
=====  ======  =========  =========

Shift mode, which times ``scan_en`` from the port to every SE and
clock-gate test-enable pin against its 2,000 ps budget, meets setup and
hold at both corners. The functional setup miss is the path of section 3.
The slew miss is at the input of the scan-enable tree's root buffer
``scan_enable_tree_4_0``: ``flow/scan_enable_tree.tcl`` places each
buffer at the centroid of the sinks it drives, so the root is placed at
(287.7, 85.6) um, and the ``scan_en`` port at (0.1, 62.4) um drives the
wire to it alone (read from the ECO database's DEF). The ECO's shift-mode
``repair_design`` ran on placement estimates and left the net unbuffered.

4.1 Vt swap trial
-----------------

``trials/vt_swap_probe.tcl`` ran on the ECO database and the flow's
extraction (``6_final.spef``), with the functional constraints and two
threads, beside the sign-off run. In each round it takes the worst path of
every endpoint with setup slack below 10 ps and swaps the data-path cell of
the largest stage delay that has an SLVT twin of the same footprint
(``replace_cell``), so no wire changes. It gave these lines.

.. code-block:: text

   probe: before   setup WNS -0.9 ps, TNS -0.9 ps, 1 violating; hold WNS 6.0 ps, 0 violating
   probe: round0   setup WNS 12.2 ps, TNS 0.0 ps, 0 violating; hold WNS 6.0 ps, 0 violating
   probe: 3 cells swapped to SLVT
   probe: swap _189844_ OA211x2_ASAP7_75t_SL
   probe: swap place25254 BUFx10_ASAP7_75t_SL
   probe: swap _189318_ OA211x2_ASAP7_75t_SL
   probe: after    setup WNS 12.2 ps, TNS 0.0 ps, 0 violating; hold WNS 6.0 ps, 0 violating
   probe: shift    setup WNS 2226.8 ps, TNS 0.0 ps, 0 violating; hold WNS 6.0 ps, 0 violating

Three swaps met functional setup by 12.2 ps with hold unchanged, and shift
mode kept its figures. An earlier session of the same script, whose
margin was read in seconds and so stood at about 0, swapped only
``_189844_`` and gave +2.8 ps. The probe wrote no database, so the swaps
are not in the layout that was signed off; they are not a flow stage
yet.

5. Measurements and hand-off views
==================================

The make command runs the measurements and the hand-off views after the
sign-off run. They had not started when this record was written, so the
scan-enable tree's insertion delay from ``make clock-figures``, the bus
plan, the hand-off views and the layout picture of route12 are not
recorded here.

6. What was not done
====================

The run does not sign the slice off: slack fails by 0.9 ps of functional
setup at SS and electrical by one pin over the slew limit, both listed in
``signoff/pending``. Neither is repaired in the flow yet. The Vt swap of
section 4.1 is a trial that wrote no database; making it a scripted stage
on the routed ECO database, and placing the scan-enable tree's root buffer
at the port, each need a further ``make signoff`` from the stage that
changes. ``make release`` was not run. The base flow's shift-mode passes
still cannot repair the daisy chain, so the base database misses
shift-mode setup until the ECO builds the tree. The ECO's last summary
line still times functional mode with placement estimates on the repaired
nets (section 3). The function's listed misses are unchanged, since the
RTL is route11's.
