.. ===========================================================================
.. 2026-12-25_clk56.rst : clock layer ranges compared on route9's tree
.. ===========================================================================

=================================================
Run record: clock layer ranges on route9's tree
=================================================

1. Run
======

Run route9 missed setup by 21.3 ps on paths between the west and east
halves of the clock trunk: its global route put the west half of the trunk
on M4 and the east half on M6, and after extraction the west taps came 16
to 38 ps after the east ones at the slow corner (route9 record, section 2).
The platform routes clock nets on M4 to M7, where M4 has 20.3 ohm/um and M6
11.9 ohm/um in the platform's layer table.

``trials/clock_layers_grt.tcl`` was run three times on route9's clock tree
database (``4_cts.odb`` of commit ``b0d7ce1``), each with 3 threads, with
the clock layer ranges M4 to M7 (the platform's), M4 to M5 and M5 to M6.
Each run routes globally with the signal range M2 to M7 and the platform's
adjustment, then reports the route guides of every trunk stage by layer
and the arrival at the eight trunk taps with global-route parasitics at
the slow corner. No timing repair runs, so the slacks are those of the
tree before the global-route repair, and only their differences between
the three runs mean anything.

2. Results
==========

Route guide length in um of the trunk stages from the root to the taps
(the short pin-access guides on M1 to M3 left out where below 3 um):

.. code-block:: text

   stage                    M4 to M7                      M4 to M5                          M5 to M6
   clk_trunk_root           M4 77.5  M6 77.0              M4 114.6  M6 39.9                 M6 152.8
   clk_trunk_1_0 (west)     M5 37.6  M6 153.9             M2 42.2  M3 9.7  M4 127.7         M4 6.8  M5 7.4  M6 149.9
   clk_trunk_1_1 (east)     M4 68.4  M6 86.6              M2 12.5  M3 15.4  M4 148.8        M5 4.0  M6 153.3
   clk_trunk_1_0_relay_1    M4 9.7  M5 6.3  M6 70.1       M2 30.2  M3 5.7  M4 58.1          M5 5.7  M6 77.5
   clk_trunk_1_1_relay_1    M4 76.9                       M4 78.7  M5 4.0                   M6 75.8

Late arrival in ps at the outputs of taps 0 to 7 (west to east), slow corner:

.. code-block:: text

   M4 to M7   417.9 417.1 421.5 420.9 430.2 430.0 423.1 424.7    spread 13.1
   M4 to M5   465.5 465.8 465.8 465.2 458.2 463.6 458.9 466.3    spread  8.1
   M5 to M6   382.3 383.6 383.8 383.5 383.9 387.1 385.7 387.7    spread  5.4

Worst setup and hold slack, setup TNS and global route:

.. code-block:: text

   M4 to M7   setup -51.5 ps  hold +15.2 ps  TNS -17,348 ps   overflow 0, 1,778,630 um
   M4 to M5   setup -58.3 ps  hold -58.6 ps  TNS -18,371 ps   overflow 0, 1,785,808 um
   M5 to M6   setup -46.2 ps  hold +17.6 ps  TNS -15,125 ps   overflow 0, 1,778,482 um

3. Reading
==========

- With M4 to M7 the router chose between M4 and M6 for each trunk stage,
  and this time put the east half partly on M4; route9's own route had put
  the west half there. The choice is not steered by anything in the flow.
- With M4 to M5 the horizontal runs must take M4, but the router still left
  the range on some trunk stages (M2 pieces up to 42 um on the west half,
  M6 on the root), and the tree is about 45 ps slower than with M4 to M7.
- With M5 to M6 every trunk stage from the root to the taps runs on M6, the
  taps lie within 5.4 ps, the insertion delay is about 35 ps less than with
  M4 to M7 (so the derate acts on less clock path), and setup and TNS are
  the best of the three. The global route has no overflow, and M5 and M6
  stay at 6.6 and 19.0 % use. Only the easternmost tap stage
  (``clk_trunk_2_3``) keeps some M4 and M7, 60 um in all.

The flow takes M5 to M6 (``flow/cts_trunk.tcl``, commit ``db54bf6``). These
are global-route figures; in route9 the extracted skew was about three
times that of the global route, so the decision stands on the extracted
database of the next clean run (run route10).
