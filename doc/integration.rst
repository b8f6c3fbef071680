.. ===========================================================================
.. integration.rst : integration notes of fba_slice for the chip
.. ===========================================================================

======================================
Traunsee-FBA slice: integration notes
======================================

The slice ``fba_slice`` is a flat hard block in ASAP7 at 1.0 GHz. The chip
holds 16 slices, stacked as strips between the order spine on the west and
the publisher spine on the east, with sibling slices abutting north and
south. Each slice takes orders and configuration on its west edge and
publishes batch results and fills on its east edge, as the port interface
specifies. These notes give what the chip needs to place, supply, time and
test the slices.

The notes describe release 1.2 (commit ``7835400``). Every figure here
comes from run route15 (RTL and flow of commit ``c5105fd``), from the sign-off run on its database after the
ECO and the Vt swap, which gave SIGNOFF PASS, and from the measurements and
hand-off views of the same ``make signoff`` on commit ``6a8cfcf``, unless
another run is named. Functional setup is met by 11.0 ps at SS and hold by
7.7 ps at FF. Shift mode times ``scan_en`` and meets setup by 2,109.3 ps at
SS and hold by 7.7 ps. The ECO kept the ports, pins and outline of the
routed database, which the sign-off configuration holds frozen.

1. Outline and placement
========================

1.1 Outline
-----------

The outline of run route15 is given in the following table. Coordinates are
in um from the south-west corner of the die.

=======================  ========================  =====================
Item                     Size (um)                 Lower left (um)
=======================  ========================  =====================
Die (abstract SIZE)      611.280 x 157.680         0.000, 0.000
Core rows                606.960 x 153.360         2.160, 2.160
M9 supply straps         1.600 wide, 153.378 long  y from 2.151
=======================  ========================  =====================

The 16 slices stack at a pitch of 157.680 um, so the stack is 2,522.880 um
tall and 611.280 um wide. Every slice must be placed R0, at the same x. The
abstract declares no symmetry, because a mirrored slice would reverse its
pin order against the spines and move its M8 straps.

1.2 Abutment north and south
----------------------------

The north and south edges carry no signal pins, so sibling slices abut with
no channel between them. The core rows stop 2.160 um short of those
edges. The abstract obstructs M1 to M7 over the whole die, so the chip
routes no signal across a slice. Every signal of a slice enters at its own
west or east edge.

1.3 Supply straps across the abutment
-------------------------------------

The slice's grid ends in M9 straps that run north to south over the whole
core, 1.6 um wide, in VDD and VSS pairs 1.0 um apart at a pitch of 10.8 um
(specification, section 10.2). They are the supply pins of the abstract, 56
for each net. M8 straps run east to west under them, 14 for each net, and
stand in the abstract as obstructions on M8. The M9 straps are given in the
following table.

====  =================  ===========  ======  =====================
Net   First centre x     Pitch        Count   y extent
====  =================  ===========  ======  =====================
VSS   10.880 um          10.800 um    56      2.151 to 155.529 um
VDD   13.480 um          10.800 um    56      2.151 to 155.529 um
====  =================  ===========  ======  =====================

Because every slice is placed R0 at the same x, the M9 straps of sibling
slices lie on the same lines. Each strap stops 2.151 um short of the north
and south edges, so at every abutment a gap of 4.302 um is left between the
strap ends. The chip may bridge it with M9 of the same net, width and x,
since the abstract does not obstruct M9. The M8 straps run parallel to the
abutment and need not line up. Their pattern starts 5.360 um above the
south edge (VDD) and ends 7.720 um below the north edge (VSS), so the
spacing of M8 straps across an abutment is 14.680 um centre to centre
against 10.8 um inside a slice.

1.4 Bump array
--------------

The static drop was analysed with a modelled bump array of 50 um pitch for
each net (``signoff/fba_slice.bumps.toml``, made by
``signoff/bump_sources.tcl``). VDD and VSS bumps alternate 25 um apart along
three rows at y = 28.840, 78.840 and 128.840 um, 12 bumps for each net in a
row, and each bump feeds the nearest M9 strap of its net. The pattern is
centred on the core, because the chip's array was not known.

The slice pitch of 157.680 um is not a multiple of 50 um, so a chip-wide
array at a 50 um pitch lie 7.680 um lower in each slice than in the slice
below it. A slice then gets three or four rows of each net, and the
row nearest an edge can lie up to 50 um from it, against 28.840 um in the
model. Along x, the bumps of a 50 um array can't all stand over a strap of
their own net, because the straps of each net repeat every 10.8 um. The
model feeds each bump into the nearest strap of its net, at most 5.4 um
away, so the chip's path from a bump to its strap must be as short. All
slices share the same x, so an alignment along x that suits one slice
suits all 16. The drop figures of section 5 hold for the modelled
array only, and the chip must rerun the analysis with its own bumps.

2. Pins
=======

Signal pins stand on the west and east edges only. Stream and control pins
are on M4 (0.240 x 0.024 um), scan pins on M6 (0.240 x 0.032 um), each on a
track of its layer. The west edge carries, from north to south, the
acknowledge stream, the upper half of the order stream, ``clk``, ``rst_n``
and ``scan_en``, and the lower half of the order stream, with scan chains 0
to 31 on M6 over the same span. The east edge carries the result stream,
then the fill stream, with scan chains 32 to 63 on M6. The pin order of the
routed database and its abstract is given in the following table, in which
y is the pin's centre in um.

.. include:: integration_pins.rst

``make handoff`` generates this table from the database and the abstract,
checks every pin's side, layer and place in the abstract against the
database, and fails when the table differs from the committed one. The
abstract lists the pins in the same order. Ports and their protocol are
specified in the port interface, section 1.

3. Timing
=========

3.1 Port budgets
----------------

Every port budget counts from the mean clock arrival at the slice's port
registers, so the chip must time the spine registers against a clock that
arrives with the insertion delay of section 3.2. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs are loaded with 10 fF. The budgets by
mode are given in the following table. The external delay is the part of
the period that the chip may use outside the slice, and the minimum
external delay is 0 on every port.

=========================================  =====  ======  =========  =========
Ports                                      Mode   Period  External   Internal
=========================================  =====  ======  =========  =========
``ord_*``, ``ack_*``, ``rst_n``, scan      func   1.0 ns  400 ps     570 ps
chains 0 to 31
``fill_*``, ``res_*``, scan chains 32      func   1.0 ns  450 ps     520 ps
to 63
``scan_en``                                func   1.0 ns  Held at 0  Not timed
All ports but ``clk``                      shift  5.0 ns  2,000 ps   2,970 ps
=========================================  =====  ======  =========  =========

The internal budget is the period less the external delay and the setup
uncertainty of 30 ps. Hold uncertainty is 8 ps, and OCV is 5 % on cells and
nets. Functional mode holds ``scan_en`` at 0 by case analysis, so no path
from it is timed in that mode, and the chip must keep it low and steady
while the slice carries traffic. Shift mode leaves ``scan_en`` free and
times both of its edges like any other input, to the SE pin of every scan
flop and the test enable of every macro clock gate (section 4). The
constraints of each mode are handed off as used for sign-off. They source
the sign-off tool's ``at_mean_arrival`` procedure for the clock reference,
which the chip's own constraints must replace with the insertion delay of
section 3.2.

3.2 Clock insertion delay
-------------------------

The clock enters at ``clk`` on the west edge (M4, y = 63.372 um) and runs on
the slice's own trunk and tree (specification, section 7.4). The chip
balances its spine registers against the figures of the sign-off run on
route15, given in the following table. Latency is the mean arrival at the
register clock pins, measured from ``clk``.

=====================================  =========  =========  =========
Figure (run route15, func mode)        SS         TT         FF
=====================================  =========  =========  =========
Mean register clock latency            504.53 ps  393.94 ps  330.36 ps
Port register skew (limit 50 ps)       16.76 ps   11.71 ps   8.82 ps
=====================================  =========  =========  =========

The skew across all registers (``clock_skew_ns``) is 65.3 ps at SS, and the
clock slew is at most 29.2 ps at TT. Shift mode has the same tree and the
same latency; its port registers are all 23,412 scan flops, since
``scan_en`` reaches every SE pin, and their skew is 43.1 ps at SS (limit
250 ps in that mode). With the 5 % derates of the constraints, ``make
clock-figures`` gives an insertion delay of 429.4 to 563.9 ps at SS and
279.7 to 370.5 ps at FF (specification, section 7.4).

3.3 Timing models
-----------------

The Liberty models ``fba_slice_slow.lib`` (SS, with the slow Liberty views)
and ``fba_slice_fast.lib`` (FF, with the fast views) model the functional
mode. Each was written in a session of its own, with the sign-off
parasitics of its corner and with the functional constraints less
``set_driving_cell``, so that neither the other corner nor the port
driver is counted into the arcs. Both are marked as estimates in their
library ``comment``, because every SRAM arc rests on the typical-only
fakeram views with a 10 % derate. The sign-off extraction uses one set of
RC rules, so the SPEF of the three corners are equal and the models differ
by cell delay alone.

Every arc refers to the edge at ``clk``, so the slice's insertion delay
stands in the arcs, as given in the following table for run route15. Each
range runs from the least to the greatest value of the arc's rise and fall
tables over every pin.

===================================  =====================  =====================
Arc                                  Slow model (SS)        Fast model (FF)
===================================  =====================  =====================
Clock tree path, min to max          444.6 to 568.0 ps      290.6 to 369.4 ps
Input setup                          -337.4 to -96.0 ps     -240.0 to -80.6 ps
Input hold                           321.2 to 382.2 ps      232.3 to 267.8 ps
===================================  =====================  =====================

For the rising edge of ``clk``, which clocks every register, the clock tree
path is 444.6 ps (min) and 528.2 ps (max) in the slow model, and 290.6 ps
and 348.4 ps in the fast model. The upper ends of the table's clock tree
path ranges belong to the falling edge. An input therefore must stay steady
for 0.23 to 0.38 ns after the edge at ``clk``, which a spine register
clocked with the insertion delay of section 3.2 provides. Some pins have no
arc in functional mode: ``scan_en``, which the mode holds at 0, the 164 bits
of ``ord_data`` that no packet kind reads, and the constant outputs
``ack_data[49:48]``, ``fill_data[15]`` and ``fill_data[7]``.

3.4 Reset
---------

``rst_n`` is synchronous to ``clk``, active low, and timed like a west
input. The chip's reset controller must hold it low for at least 16
consecutive rising edges of ``clk`` (port interface, section 2). The slice
clears every flop through a two-stage register tree by edge 2 of the reset
(specification, section 7.2), and the minimum covers the tree with margin.
After ``rst_n`` is sampled high, the ladder sweep keeps ``ord_ready`` low,
and it first rises 256 to 272 cycles later. The chip's reset net must meet
the west input budget of section 3.1 at every slice.

4. Scan
=======

Every flop is a scan flop. The slice has 64 chains, stitched by location,
which hold 23,412 flops in run route15. The chains are given in the
following table.

======  ====  ===========================  ==================  ==========
Chains  Edge  Ports                        Flops each          Layer
======  ====  ===========================  ==================  ==========
0-31    west  ``scan_in``, ``scan_out``    365 or 366          M6
32-63   east  ``scan_in``, ``scan_out``    365 or 366          M6
======  ====  ===========================  ==================  ==========

On each edge 6 chains hold 365 flops and 26 hold 366. In shift mode
``clk`` runs at 200 MHz and ``scan_en`` is high while the chains shift, so a
chain of 366 flops loads in 1.830 us. Every stage inverts, because the ASAP7 scan flop
has only an inverted output, so a chain of odd length delivers its data
inverted at ``scan_out``. Each chain has a buffer at each of its ports. The
chain description ``fba_slice_scan_chains.txt`` lists each chain's ports,
length and flops from the scan input to the scan output, traced from the ECO
database. The shift simulation through every chain of the ECO database's
netlist passed on run route15 (64 chains, 0 failed), with the 365-flop chains
inverting and the 366-flop chains not.

``scan_en`` reaches the SE pins of the scan flops and the test enables of
the 22 macro clock gates through a relay buffer at the port, on the west
edge, and a buffer tree of fanout 12 behind it (specification, section 8),
which the ECO builds over the leaf buffers of the daisy chain that
``repair_design`` makes. The port therefore sees one buffer input a few
microns away. Shift mode times the port against its 2,000 ps budget
(section 3.1), and functional mode holds it at 0. In run route15 the tree
has 940 leaf buffers and 148 buffers above them, the relay included, in 4
levels. Its insertion delay is the arrival at those pins less the port's
own arrival, with the port's driving cell and the 5 % derates, the least
taken early and the greatest late over both edges, as ``make
clock-figures`` reports it in shift mode. The budget and the figures of
run route15 are given in the following table.

=====================================  ===================  ===================
Figure (run route15)                   SS                   FF
=====================================  ===================  ===================
External budget, functional mode       Held at 0            Held at 0
External budget, shift mode            2,000 ps             2,000 ps
Insertion delay to SE and test enable  380.2 to 664.1 ps    261.7 to 517.8 ps
Setup slack, shift mode (sign-off)     2,109.3 ps           2,342.1 ps
=====================================  ===================  ===================

At SS the least insertion is at the SE pin of ``g_bank[6].u_bank.stale[60]``
and the greatest at ``g_log[3].u_log.combine_word[168]``. Sign-off's worst
shift-mode setup path runs from ``scan_en`` to the test enable of a macro
clock gate (``g_log[2].u_log.u_sram.u_cg.u_icg`` at SS), and its worst
shift-mode hold path (7.7 ps) is not on the scan-enable tree. Release 1.0
(run route11) has the daisy chain instead, whose insertion delay ran from
93.5 to 4,644.0 ps at SS on route12's routed base database, which the same
flow steps built.

The chip's scan-enable source must settle within the 2,000 ps external
budget of section 3.1 after the edge at ``clk``, for the fall after the
last shift as well as for the rise after a capture.

5. Power and IR drop
====================

The static drop of run route15 is given in the following table against the
specification's limit of 3 % per rail, which is the chip's whole budget
from the bumps to the cells. The drops of the chip's levels add, so the
share left above the slice's M9 straps is the difference.

=====  ==================  ================  =================
Rail   Slice drop          Share of the 3 %  Left for the chip
=====  ==================  ================  =================
VDD    2.371 % (16.6 mV)   79 %              0.629 %
VSS    2.149 % (15.0 mV)   72 %              0.851 %
=====  ==================  ================  =================

The worst drop on VDD lies at a ``BUFx12`` of the clock tree at
x = 296.4 um, y = 126.1 um, near the middle of the strip, and the worst on
VSS at a leaf buffer of the clock tree at x = 40.8 um, y = 88.0 um. The analysis held the modelled bumps
of section 1.4 at the ideal supply.

The power on the sustained bench workload, in functional mode at TT, is
125.0 mW in run route15. Of this, 88.2 mW comes from the Liberty views
with the simulated activity (65.5 mW internal, 19.7 mW switching, 3.1 mW
leakage), and 36.8 mW from the specification's full-load figures for the
22 macros. The clock takes 29.9 mW of it. Glitch power is left out,
because the activity comes from a simulation without cell delays.

6. Hand-off views
=================

``make handoff`` writes every view into ``build/handoff`` from one routed
database, named by ``HANDOFF_RESULTS`` (by default the ECO run's) and its
sign-off parasitics, named by ``HANDOFF_PARASITICS``. The views are listed
in the following table.

==============================  ==================================================
File                            Content
==============================  ==================================================
``fba_slice.gds``               Layout, merged with the kit's cells
``fba_slice.lef``               Abstract: pins, M9 supply pins, obstructions
``fba_slice.v``                 Scan-inserted netlist
``fba_slice_scan_chains.txt``   Chain ports, lengths and flop order
``fba_slice_slow.lib``          Timing model at SS, functional mode (estimate)
``fba_slice_fast.lib``          Timing model at FF, functional mode (estimate)
``fba_slice_SS.spef``           Sign-off parasitics, SS
``fba_slice_TT.spef``           Sign-off parasitics, TT
``fba_slice_FF.spef``           Sign-off parasitics, FF
``fba_slice_func.sdc``          Functional mode constraints
``fba_slice_shift.sdc``         Scan shift mode constraints
``manifest.txt``                Source database, commits and SHA-256 of each view
==============================  ==================================================

Each view is then read back once: the abstract, the models, the netlist and
the SPEF in OpenROAD, and the GDS in KLayout. ``make handoff-bad`` runs the
abstract check on a copy with two pins swapped and one moved to the other
edge, and passes only when the check fails there.

The views of run route15 were written from the database that its sign-off
judged (``eco_vt/6_final.odb``) and the sign-off parasitics of each corner
by the same ``make signoff``, from the same build folder. Their manifest
names commit ``c5105fd`` for the flow that made the database and commit
``6a8cfcf`` for the scripts that wrote the views. Release 1.2 (commit
``7835400``) wrote the views again from the same database, after its own
sign-off; every view has the same checksum as before except the three SPEF
files, which that sign-off extracted again.

On the views of run route15 every read-back passed. The abstract's 651
signal pins (391 west, 260 east) matched the database in side, layer and
place, its pin table equals that of section 2, and both models hold a port
for each of them. The netlist linked with 188,404 instances, 23,412 scan
flops and 22 macros. Each SPEF left 2,552 drivers unannotated, none of them
with a load. The read-back gives only their number; for route6's 2,515 the
netlist held 164 unread bits of ``ord_data``, 2,319 dummy loads of the
clock tree and 32 unused SRAM output bits, which route15's count was not
split into. The GDS holds one top cell, ``fba_slice``, and 185 cells in
all, with no empty cell but the three SRAM placeholders, and its outline is
611.280 x 157.680 um.

The kit has no layout for the fakeram SRAMs, so their cells in the GDS are
empty, as the flow allows. The chip must take them from the kit's
abstracts. The abstract carries no antenna figures for its pins.

7. Estimates
============

The following figures are estimates, for the reasons given.

==================================  ==================================================
Figure                              Reason
==================================  ==================================================
SRAM paths, timing models           Typical-only fakeram views with a 10 % derate
Power on the workload               Typical-only views, macro full-load figures
IR drop                             Macro full-load figures, modelled bump array
==================================  ==================================================
