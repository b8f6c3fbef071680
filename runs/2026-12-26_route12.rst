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

The ECO's route from the guides was in its second pass when the run was
stopped: its first pass left 60,400 violations (route11: 60,386), and
route11's route took 63 minutes to reach none.

4. Sign-off
===========

The run could not reach sign-off before the session's landing time, and it
was stopped at 23:55, in the second pass of the ECO's detailed route. No
``signoff`` run was made on route12's ECO database, so ``runs/signoff.csv``
still holds route11's figures, and the miss stays in ``signoff/pending``.

5. Measurements and hand-off views
==================================

The make command did not reach the measurements and the hand-off views.

6. What was not done
====================

The run did not reach sign-off, the measurements or the hand-off views, so
the scan-enable tree is not signed off in shift mode, and the issue it
serves stays open. The base flow's shift-mode passes after the tree and
after global route cannot repair the chain (section 2.1), so the tree is
built only in the ECO, and the base database misses shift-mode setup by
about 1.8 ns until then. Building the tree in the scan-stitch step, after
placement, would let every later pass time it. This was not done, so that
the committed flow stays the one this run used. The ECO's last summary line
times the functional mode with placement estimates on the nets that the
repair changed (section 3), and a summary with the global route's estimate
after the repair is still to be added. The function's listed misses are
unchanged, since the RTL is route11's.
