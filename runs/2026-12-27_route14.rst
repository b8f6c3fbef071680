.. ===========================================================================
.. 2026-12-27_route14.rst : relay at the scan_en port and a Vt-swap stage
.. ===========================================================================

=====================================================================
Run record: relay at the scan_en port and a Vt-swap stage
=====================================================================

1. Run
======

Run route12's sign-off failed on two items: functional setup at SS by
0.9 ps at one endpoint, and the slew at the input of the scan-enable
tree's root, 324.7 ps at SS against 320, where the port drove about 290
um of wire to the root at the design's centroid
(``runs/2026-12-26_route12.rst``, section 4). Commit ``0c113ee`` changes
three things, all after the base flow:

- ``flow/scan_enable_tree.tcl`` puts a relay buffer (``BUFx12f``) at the
  port, on the west edge, which drives the root, so the port's own net is a
  few microns long and the long wire has a cell driver that the ECO's
  shift-mode ``repair_design`` can buffer.
- ``flow/eco_vt.tcl``, a new ORFS variant ``eco_vt`` after the ECO's route
  and final report: cells of the worst setup paths go to their SLVT twins
  (same footprint and pins, so no placement or wiring changes) until no
  path has less than 10 ps of setup slack; a swap on a path whose hold
  slack falls below its floor, in functional or in shift mode, is undone
  and that cell is not tried again. The floor is the flow's hold margin
  of 10 ps, or the worst hold slack before the swaps where that lies lower.
  The extraction is read again after each batch of swaps (section 3). The
  variant's final report and GDS are the views that sign-off, the
  measurements and the hand-off read.
- ``flow/flow.mk``: the ECO's stages are keyed by content like the base
  stages, so a build folder carried into a fresh clone no longer needs its
  scripts' dates set by hand.

No file that a base stage reads changed, so the base flow was started at
07:29 on 2026-12-27, before the commit, on a clean clone of ``491fdfe``
with an empty build folder: ``make
build/flow/results/asap7/fba_slice/base/6_final.odb NUM_CORES=12``. When
it ended (11:06), the clone was fast-forwarded to ``0c113ee`` and ``make
signoff NUM_CORES=12`` was started in the same build folder; it found every
base key unchanged, ran no base stage again and began at the ECO. Beside
the base flow ran CI on a clean clone of ``0c113ee`` (section 10) and
one- and two-thread test sessions of the new scripts (section 3).

2. Base flow
============

Every stage ran with 12 threads. The stage logs ended at these times:
synthesis 07:37, floorplan 07:43, global placement 08:03, resizing 08:10,
detailed placement 08:17, clock tree 08:31, global route 09:13, detailed
route 10:52, final report 11:06 (790 s). The figures equal route12's line
by line: shift-mode hold -68.8 ps before and after the tree step's pass,
-0.4 / -0.1 ps after the tree's repair, -54.8 / -12.5 ps before the
global route's repair and -0.9 / +0.3 ps after it, shift mode -1,984.5 ps
of setup and -64.4 ps of hold before that pass and -1,970.8 / +10.0 ps
after it. The detailed router took 91 minutes at a peak of 36.9 GB, with
the same count of violations in each pass as route12's.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.              (after 60163, 8332, 5132, 226, 18)
   [INFO DRT-0267] cpu time = 15:58:01, elapsed time = 01:31:09, memory = 30397.05 (MB), peak = 36936.94 (MB)
   final_timing: setup WNS -31.1 ps, TNS -347.3 ps, 53 violating endpoints
   final_timing: hold  WNS -3.8 ps, TNS -5.0 ps, 2 violating endpoints

3. Tests of the new scripts
===========================

Both scripts were run, before the commit, in sessions of their own (ORFS
``run`` target, scratch work folder) on this run's clock-tree database
(``4_cts.odb``), with placement parasitics instead of the extraction.

Scan-enable tree (one thread, shift constraints, ``scan_en`` free): the
script found 951 leaves and built 4 levels and the relay, 148 buffers in
all, removing 2 chain buffers left without a load. The relay stood at
(2.160, 62.277) um and the root at (288.145, 84.709) um. The root's input
slew was 654.0 ps behind the relay with placement parasitics, and the
level-2 buffers' inputs 366.4 to 385.8 ps; ``repair_design -slew_margin 10
-cap_margin 10`` then inserted 7 buffers in 4 nets and left no slew
violation, with the root's input at 181.5 ps. Shift-mode setup at the worst
scan-enable endpoint (a macro clock gate's SE) was +2,040.2 ps and hold at
the worst SE pin +210.5 ps.

Vt swap (two threads, setup margin set to -12 ps for the test, since the
database meets setup within a few ps after its repair): the first version
stopped with STA-2204 after undoing a swap, because the paths found before a
``replace_cell`` held pins that the replacement had removed; the script
now collects every path's cells before it replaces any. A summary taken
right after a batch of swaps read hold WNS -34.9 ps, and -23.8 ps (the
value before the swaps) once the parasitics were estimated again:
``replace_cell`` drops the estimated parasitics of the nets at the
replaced cell. The stage therefore reads the extraction again after each
batch. The whole script then ran to its DONE line: 29 cells swapped in 4
rounds, setup from -23.0 to -11.9 ps at the test margin, hold unchanged at
-23.8 ps functional and -90.3 ps shift (the clock-tree database's own
figures with placement parasitics), no swap undone.

The committed script was then run on this run's routed base database with
its extraction, from 11:07 to 11:45 (two threads, beside the ECO; a copy
that adds a summary before each reading of the extraction, and writes its
database into the scratch folder). With parasitics read from SPEF, the
summary before reading again equalled the one after in every round (-23.4
ps after the first batch, -3.7 ps after the second), so ``replace_cell``
keeps read parasitics, and route12's Vt-swap trial, which did not read
them again, stands. The run's lines:

.. code-block:: text

   eco_vt: before   setup WNS -31.1 ps, TNS -347.3 ps, 53 violating; hold WNS -3.1 ps, 2 violating
   eco_vt: hold floor -3.1 ps functional, -3.1 ps shift
   eco_vt: round0   setup WNS -23.4 ps, TNS -113.8 ps, 11 violating; hold WNS -3.1 ps, 2 violating
   eco_vt: round1   setup WNS -3.7 ps, TNS -12.1 ps, 4 violating; hold WNS -3.1 ps, 2 violating
   eco_vt: round2   setup WNS 0.5 ps, TNS 0.0 ps, 0 violating; hold WNS -3.1 ps, 2 violating
   eco_vt: round3   setup WNS 9.4 ps, TNS 0.0 ps, 0 violating; hold WNS -3.1 ps, 2 violating
   eco_vt: round4   setup WNS 10.1 ps, TNS 0.0 ps, 0 violating; hold WNS -3.1 ps, 2 violating
   eco_vt: 159 cells swapped to SLVT, 0 swaps undone for hold
   eco_vt: DONE

The rounds swapped 100, 39, 13, 5 and 2 cells (31 ``OR3x1``, 30
``OA211x2``, 27 ``AO221x1``, 12 ``AND3x1``, the rest buffers and other
gates). The base database's hold misses (two endpoints) and its
scan-enable daisy chain are untouched by a swap, so this database still
needs the ECO; but the swap alone closed the 31.1 ps that the base route
loses against its global-route repair.

4. ECO
======

The ECO's repair ran from 11:06 to 11:34 and gave these lines.

.. code-block:: text

   eco: before setup WNS -31.1 ps, TNS -347.3 ps, 53 violating; hold WNS -3.1 ps, TNS -4.3 ps, 2 violating
   eco: estimate setup WNS -0.9 ps, TNS -1.8 ps, 3 violating; hold WNS 0.3 ps, TNS 0.0 ps, 0 violating
   eco: re-read setup WNS -31.1 ps, TNS -347.3 ps, 53 violating; hold WNS -3.1 ps, TNS -4.3 ps, 2 violating
   [INFO RSZ-0038] Inserted 11 buffers in 8 nets.
   [INFO RSZ-0040] Inserted 114 buffers.
   [INFO RSZ-0051] Resized 1703 instances: 125 up, 0 up match, 0 down, 1578 VT
   [INFO RSZ-0032] Inserted 307 hold buffers.
   eco: shift  setup WNS -1802.3 ps, TNS -5014532.7 ps, 5976 violating; hold WNS 6.1 ps, TNS 0.0 ps, 0 violating
   [INFO FLW-0980] scan_enable_tree: 953 leaves, 4 levels and a relay at the port, 148 buffers added, 9 relay buffers removed
   eco: shift-tree setup WNS 2471.6 ps, TNS 0.0 ps, 0 violating; hold WNS 5.5 ps, TNS 0.0 ps, 0 violating
   [INFO RSZ-0038] Inserted 3 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: shift-repaired setup WNS 2075.9 ps, TNS 0.0 ps, 0 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   eco: repair setup WNS -29.1 ps, TNS -426.2 ps, 82 violating; hold WNS 10.0 ps, TNS 0.0 ps, 0 violating
   [INFO FLW-0970] eco: 5615 nets rewired

The functional repair equals route12's line by line (114 buffers, 1,703
cells resized, 307 hold buffers). The shift-mode pass differs by the relay:
148 tree buffers against 147, hold +5.5 ps after the tree against -3.4 ps,
3 buffers in 5 nets for slew against 2 in 4, and shift-mode setup +2,075.9
ps after the repair against +2,307.4 ps, all with placement estimates. The
last summary times the functional mode with placement estimates on the
nets that the shift pass estimated again, as in route12, so its -29.1 ps
is not the repair's own figure. The ECO rewired 5,615 nets (route12:
5,613). Its route from the guides started at 11:34; its first pass left
60,333 violations after 29 minutes (route12: 60,400), its second 8,211
after 34 more (route12: 8,296), and it reached no violation at 13:20.

.. code-block:: text

   [INFO FLW-0975] eco_route: wires of 183207 nets removed, guides kept
   [INFO DRT-0199]   Number of violations = 0.              (after 60333, 8211, 5294, 120, 1)
   [INFO DRT-0267] cpu time = 16:14:38, elapsed time = 01:30:19, memory = 28227.22 (MB), peak = 34988.00 (MB)

The ECO's final report (13:12 to 13:25) read setup and hold with the new
extraction at both corners:

.. code-block:: text

   final_timing: setup WNS -1.1 ps, TNS -1.1 ps, 1 violating endpoints
   final_timing: hold  WNS 6.3 ps, TNS 0.0 ps, 0 violating endpoints

The one failing endpoint is ``u_ingress.p1_head[5]``, from
``u_ingress.skid_read``, the same start point as route12's miss. The
ECO's route from the guides lost the rest of the repair's 45 ps margin on
it, as in route12.

5. Vt swap
==========

The Vt-swap stage ran from 13:34 to 13:42 and its final report and GDS
to 13:55. It swapped four cells in two rounds, undid none, and left hold
at 6.3 ps in both modes.

.. code-block:: text

   eco_vt: before   setup WNS -1.1 ps, TNS -1.1 ps, 1 violating; hold WNS 6.3 ps, 0 violating
   eco_vt: shift    setup WNS 2209.3 ps, TNS 0.0 ps, 0 violating; hold WNS 6.3 ps, 0 violating
   eco_vt: hold floor 6.3 ps functional, 6.3 ps shift
   eco_vt: swap place25254 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
   eco_vt: swap _189844_ OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL
   eco_vt: swap _189978_ OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL
   eco_vt: round0   setup WNS 8.3 ps, TNS 0.0 ps, 0 violating; hold WNS 6.3 ps, 0 violating
   eco_vt: swap _189318_ OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL
   eco_vt: round1   setup WNS 15.4 ps, TNS 0.0 ps, 0 violating; hold WNS 6.3 ps, 0 violating
   eco_vt: round2   setup WNS 15.4 ps, TNS 0.0 ps, 0 violating; hold WNS 6.3 ps, 0 violating
   eco_vt: 4 cells swapped to SLVT, 0 swaps undone for hold
   eco_vt: after    setup WNS 15.4 ps, TNS 0.0 ps, 0 violating; hold WNS 6.3 ps, 0 violating
   eco_vt: shift    setup WNS 2209.3 ps, TNS 0.0 ps, 0 violating; hold WNS 6.3 ps, 0 violating
   eco_vt: DONE
   final_timing: setup WNS 15.4 ps, TNS 0.0 ps, 0 violating endpoints
   final_timing: hold  WNS 6.3 ps, TNS 0.0 ps, 0 violating endpoints

The stage's final report extracts the design again and reads the same
figures as the stage's last summary.

6. Sign-off
===========

The first sign-off, ``signoff run signoff/fba_slice_eco.toml --record``
in the same ``make signoff`` on ``0c113ee``, started at 13:57 and gave its
verdict at 14:55: SIGNOFF FAIL, 27 checks passed, slack and electrical
failed. Each of the two failed on one item only, its row in
``signoff/pending`` (route12's setup miss and route12's slew miss at the
scan-enable root), with "nothing fails under the pending row ...: remove
the row". Every other item of both checks passed, with the figures given
below. The session ended while the measurements after it ran, before the
clock figures, the bus plan and the hand-off views.

Commit ``e20d384`` removes ``signoff/pending`` and changes nothing else.
On 2026-12-27 at 15:45 a fresh clone of it took the same build folder
(``build`` linked to it) and ``make signoff NUM_CORES=12`` was started
again. Every stage key of the flow was unchanged, so no stage ran, and the
command began at the sign-off. Its verdict came at 16:30 (2,766 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1336 s
   PASS  electrical   13 of 13 items passed, 1330 s
   PASS  clocks       10 of 10 items passed, 2280 s
   PASS  routing      5 of 5 items passed, 2766 s
   SIGNOFF PASS fba_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 29 passed checks are lock, size, structure, design, bench, placement,
equiv, crossings, coverage, mutants, frozen, gatesim, grid, lvs, drc,
rtl, power, macros, ir, parasitics, electrical, slack, corners,
exceptions, constrained, clocks, sdc, routing and goals. The items of the
two sign-offs, compared in the first 160 characters of their text, are
equal but for the two pending items. The worst slack of each mode and corner is given in the
following table (ps).

=====  ======  ========  ======  ==================================================
Mode   Corner  Setup     Hold    Worst setup path
=====  ======  ========  ======  ==================================================
func   SS      +15.4     +24.6   ``u_ingress.skid_read`` to ``u_ingress.p1_head[5]``
func   TT      +162.7    +15.2   ``fill_ready`` to ``u_egress.fill_data[108]``
func   FF      +224.9    +6.3    ``fill_ready`` to ``u_egress.fill_data[57]``
shift  SS      +2,209.5  +24.6   ``scan_en`` to ``g_log[2].u_log.u_sram.u_cg.u_icg/SE``
shift  TT      +2,346.0  +15.2   ``scan_en`` to ``g_bank[13].u_bank.u_sram.u_cg.u_icg/SE``
shift  FF      +2,424.6  +6.3    ``scan_en`` to ``g_bank[13].u_bank.u_sram.u_cg.u_icg/SE``
=====  ======  ========  ======  ==================================================

The worst hold path at FF, in both modes, runs from
``u_uncross.g_quad[1].entry[204]`` to the SI pin of
``u_uncross.level[526]``, and at SS and TT from ``scan_in[4]`` to an SI
pin. No pin passes the 320 ps slew limit in either mode; the worst are
286.0 ps at SS, 281.4 ps at TT and 294.5 ps at FF. The other figures:
static drop 2.519 % on VDD and 2.377 % on VSS, power 124.9 mW on the
workload at TT, mean register clock arrival 509.8 ps at SS with a port
register skew of 25.1 ps, clock slew at most 28.4 ps at TT, standard-cell
area 25,684.6 um2, 0 routing violations and shorts, the deck's 258 rules
on 199 of 992 windows with no judged marker, and 28 of 30 mutants caught
(20 of 20 in control logic). The run wrote ``runs/signoff.csv``.

7. Measurements and hand-off views
==================================

The measurements and the hand-off views of the same command ran from
16:30 to 16:51 and all passed:

.. code-block:: text

   utilization: utilization                  52.2 %
   slvt_share: SLVT share 1.13% of 188895 logic cells, limit 28%
   check_floorplan: ok   chain_length       flops per chain 366 to 367 (at most 400)
   check_floorplan: PASS
   reset_xcheck: PASS
   scan_shift: 64 chains, longest 367 flops, 750 shift cycles, 0 failed
   clock_figures: func SS insertion min 431.9 ps max 567.8 ps skew 182.3 ps port_skew 39.7 ps
   clock_figures: func FF insertion min 286.1 ps max 391.5 ps skew 126.2 ps port_skew 29.6 ps
   clock_figures: shift SS insertion min 431.9 ps max 567.8 ps skew 182.3 ps port_skew 64.4 ps
   clock_figures: shift SS scan_en insertion min 351.4 ps max 590.0 ps setup slack 2216.1 ps hold slack 266.2 ps
   clock_figures: shift FF insertion min 286.1 ps max 391.5 ps skew 126.2 ps port_skew 45.7 ps
   clock_figures: shift FF scan_en insertion min 242.4 ps max 448.5 ps setup slack 2424.1 ps hold slack 189.1 ps
   bus_plan_table: 26 stages written to .../reports/asap7/fba_slice/base/bus_plan.rst
   handoff_check: PASS
   handoff_readback: netlist 188917 instances, 23460 scan flops, 22 macros, 651 ports
   handoff_readback: PASS
   handoff_gds: 184 cells, 0 other empty, outline 611.280 x 157.680 um
   handoff_gds: PASS

The scan-enable setup slack of ``make clock-figures`` at SS (2,216.1 ps)
lies 6.6 ps above sign-off's (2,209.5 ps); the two tools' sessions differ,
and the difference was not analysed. The bus-plan table was written into
the base run's report folder under the variant's name; it was made again
from the same two row files with the run's name, as
``runs/route14_bus_plan.rst``:

.. code-block:: text

   tclsh scripts/bus_plan_table.tcl build/flow/measure/bus_plan_ss.tsv \
     build/flow/measure/bus_plan_ff.tsv runs/route14_bus_plan.rst \
     build/flow/results/asap7/fba_slice/eco_vt/6_final.odb route14

Its 26 stages all meet setup at SS and hold at FF; the least setup slack
is 24.6 ps (instrument flops to close register) and the least hold slack
8.6 ps (combining registers to log macros). The layout picture
``runs/route14_layout.png`` was drawn from the same database with
``scripts/dump_placement.tcl`` and ``scripts/layout_picture.py``.


8. Release
==========

Commit ``296941a`` differs from ``e20d384`` only in ``runs/signoff.csv``,
the figures that the sign-off of section 6 recorded. The clone was moved to
it, and ``make release NUM_CORES=12`` ran from 16:57 to 17:55 in the same
build folder. No stage of the flow ran again. The command ran ``signoff run
signoff/fba_slice_eco.toml --release``, then the measurements and the
hand-off views.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1070 s
   PASS  routing      5 of 5 items passed, 2508 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS fba_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared 28 figures with ``runs/signoff.csv`` and found
each within its bound. The measurements gave the lines of section 7 again,
and every hand-off check and read-back passed. The manifest names the
database of commit ``0c113ee``, with the same SHA-256 as in section 7, and
the scripts of commit ``296941a``. Every view has the checksum of section
7's views except the three SPEF files, which the release's sign-off
extracted again; the two Liberty models made from them have the same
checksums. Release 1.1 is therefore commit ``296941a``.

9. Hold swap probe
==================

The routed base database misses hold by 3.1 ps at two endpoints, which a
swap to SLVT cannot mend. ``trials/vt_hold_probe.tcl`` asks whether a swap
to the slower RVT twin can, with no wire changed: after the SLVT swaps of
``flow/eco_vt.tcl`` it takes, on each hold path below +2 ps, the data-path
cell with the most setup slack at its output, if that is at least 40 ps,
and swaps it to RVT. It ran on this run's routed base database with its
extraction (two threads, from 12:11 to 12:45; a first version stopped with
a segmentation fault, since querying a pin's slack updates the timing and
frees the paths found, and the script now collects the pins first).

.. code-block:: text

   probe: setup4   setup WNS 10.1 ps, TNS 0.0 ps, 0 violating; hold WNS -3.1 ps, 2 violating
   probe: 159 cells swapped to SLVT
   probe: 0 cells swapped to RVT for hold
   probe: after    setup WNS 10.1 ps, TNS 0.0 ps, 0 violating; hold WNS -3.1 ps, 2 violating

It found no cell to swap. The worst hold path in the base run's final
report at FF runs from the port ``scan_in[3]`` through two ``BUFx2`` (a
hold buffer and the chain's input buffer) to the SI pin of
``g_bank[2].u_bank.apply_quantity[15]``, 3.8 ps short. The probe does not
print the setup slack that it read at those two cells, so why neither
qualified is not known. Hold on such a path needs a delay that a swap does
not give, so the routed base database still needs a repair that changes
wiring.

10. CI
======

``bash .ci/run`` on a clean clone of ``0c113ee``, with an empty home
folder, at the lowest CPU priority beside this run's detailed route, gave
``4 passed, 0 failed`` in 1,802 s: documents 14 s, flow through global
placement 1,610 s, early sign-off 177 s (verdict PARTIAL), and the function
checks beside them.

On a clean clone of ``e20d384``, in the same way beside the sign-off of
section 6, it gave ``4 passed, 0 failed`` in 1,229 s: documents 12 s, flow
through global placement 1,094 s, early sign-off 122 s (verdict PARTIAL),
and the function checks beside them.
