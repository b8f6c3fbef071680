.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

=====================
Traunsee-FBA: runs
=====================

Each implementation run of ``fba_slice`` is listed in the following table,
with the stage it reached and its figures at the slow corner. Area is the
standard-cell area without macros, taps or fill. A dash marks a figure that
the stage does not produce. Each run that decided something has a record
beside this table.

=======  ===============================  =========================  ========  ========  =========  ========  ======  ==========  =====================
Run      RTL                              Stage                      WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC     Area (um2)  Record
=======  ===============================  =========================  ========  ========  =========  ========  ======  ==========  =====================
place1   before the timing and size pass  placement                  -281.2    -592.7    -12.5      -         -       26,288      2026-12-22_place1.rst
place2   6a0ad07                          placement                  -137.9    -484.6    -13.0      -         -       25,372      2026-12-22_place2.rst
place3   aef24f8                          placement                  -125.1    -101.5    -12.9      -         -       25,319      2026-12-23_place3.rst
place4   5790394                          placement                  -7.7      -0.14     -13.2      -         -       24,197      2026-12-23_place4.rst
route1   aef24f8                          stopped in detailed route  -123.9    -240.4    +9.3       0         30,388  -           2026-12-23_route1.rst
place5   104b97d                          placement                  -7.4      -0.10     -13.4      -         -       24,246      2026-12-23_place5.rst
route2   104b97d                          GDS                        -77.2     -14.6     -34.5      0         0       25,434      2026-12-23_route2.rst
route3   104b97d                          GDS and sign-off           -44.5     -0.24     -28.1      0         0       25,440      2026-12-23_route3.rst
grid1    104b97d                          placement                  -6.2      -0.13     -13.3      -         -       24,251      2026-12-24_grid1.rst
route4   104b97d                          GDS and sign-off           -17.8     -0.47     -12.0      0         0       25,434      2026-12-24_route4.rst
eco1     104b97d                          stopped in detailed route  +10.2     0.0       +10.0      -         305     -           2026-12-24_eco1.rst
width8   104b97d, uncross width 8 patch   synthesis                  -         -         -          -         -       20,039      2026-12-24_width8.rst
route5   104b97d                          GDS                        -40.6     -0.16     -1.9       0         0       24,296      2026-12-24_route5.rst
route6   db61027                          ECO, GDS and sign-off      -98.5     -0.37     +5.7       0         0       24,925      2026-12-24_route6.rst
eco2     db61027, ECO in two sessions     ECO detailed route         -         -         -          -         0       -           2026-12-24_eco2.rst
route7   8553e39                          stopped in ECO route       -40.2     -0.94     -21.0      0         0       -           2026-12-25_route7.rst
route8   bf3e948                          stopped in ECO route       -40.2     -0.94     -21.0      0         0       -           2026-12-25_route8.rst
cts1     bf3e948, tree without obstr.     global route               -4.5      -0.02     -1.0       0         -       -           2026-12-25_cts1.rst
eco3     bf3e948, ECO route from guides   ECO detailed route         -         -         -          -         0       -           2026-12-25_eco3.rst
route9   b0d7ce1                          ECO, GDS and sign-off      -21.3     -0.10     +7.7       0         0       25,620      2026-12-25_route9.rst
clk56    b0d7ce1, clock layer ranges      global route, no repair    -46.2     -15.1     +17.6      0         -       -           2026-12-25_clk56.rst
route10  0d6900f, clock on M5 and M6      ECO, GDS and sign-off      -27.3     -2.21     +8.8       0         0       25,632      2026-12-25_route10.rst
route11  4b67a0c, trunk spacing, ECO      ECO, GDS and sign-off      +13.8     0.0       +6.2       0         0       25,646      2026-12-25_route11.rst
route12  e6dbcad, scan_en timed, tree     ECO, GDS and sign-off      -0.9      -0.00     +6.0       0         0       -           2026-12-26_route12.rst
route13  e6dbcad                          stopped before det. route  -0.9      -         +0.3       0         -       -           2026-12-27_route13.rst
route14  0c113ee, relay, Vt-swap stage    ECO, Vt swap, sign-off     +15.4     0.0       +6.3       0         0       25,685      2026-12-27_route14.rst
route15  c5105fd, close queue change      ECO, Vt swap, sign-off     +11.0     0.0       +7.7       0         0       25,655      2026-12-27_route15.rst
=======  ===============================  =========================  ========  ========  =========  ========  ======  ==========  =====================

For route1 the slack figures are those after the clock tree and its repair,
with estimated wire parasitics, and the DRC figure is the detailed router's
violation count when the run was stopped. For route2 to route5 they are those of the
flow's final report with extracted parasitics (setup at the slow corner,
hold the worst over both corners), and the DRC figure is the detailed router's count
at its last iteration; the kit's DRC deck is run by ``signoff``. The width8
run is a trial synthesis of a patched copy of the RTL, and its area is the
synthesized standard-cell area. For route5 the area is the placed standard-cell area. For route6 the slack figures are those of the ``signoff`` run on the ECO database, and the area is its standard-cell area. For eco2 the DRC figure is the ECO router's count on route6's routed base database, and for eco3 on route8's ECO database, routed from its guides with every wire removed. For cts1 the figures are those of the global-route repair's own report, with global-route parasitics. For clk56 the figures are those of its M5 to M6 trial, before any repair, with global-route parasitics. For route10 and route11 the slack figures are those of the ``signoff`` run on the ECO database, and the area is its standard-cell area. For route12 the slack figures are those of the ``signoff`` run on the ECO database (TNS -0.0009 ns); the run was started on ``3aff00a``, stopped in the ECO's route and resumed on ``e6dbcad``, whose flow files equal those it ran, and its area was not yet read from the sign-off report. For route13 the figures are those of the global route's repair. For route15 the slack figures are those of the ``signoff`` run on the database after the ECO and the Vt swap, and the area is its standard-cell area; the run's clone moved from ``c5105fd`` to ``6a8cfcf`` while it ran, and the two commits' flow files are equal. For route14 the slack figures are those of the ``signoff`` run on the database after the ECO and the Vt swap, and the area is its standard-cell area; the base stages ran on ``491fdfe``, the ECO stages on ``0c113ee`` and the sign-off of the verdict on ``e20d384``, whose flow files equal those they ran. For route9 the slack figures are those of the ``signoff`` run on the ECO database (equal to the flow's final report there), and the area is its standard-cell area. For route7 and route8 the figures are those of the flow's final report on the routed base database, before the ECO, and the DRC figure is the base router's count at its last iteration; route7's area was not recorded before the run was lost, and route8 stopped before its area was reported. For eco1 the slack figures are the repair's
own, with global-route parasitics on the changed nets, and the DRC figure
is the router's count after its last finished iteration.
