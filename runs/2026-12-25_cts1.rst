.. ===========================================================================
.. 2026-12-25_cts1.rst : clock tree trials on route8's placement
.. ===========================================================================

==============================================
Run record: clock tree trials on a fixed place
==============================================

1. Run
======

Runs route6 and route7 missed hold at the scan inputs after routing and
needed thousands of hold buffers, and route7's worst routed setup path had
about 110 ps of clock skew against it between two taps of the trunk. The
trials below build the clock tree on the placed database of run route8
(``3_place.odb`` of commit ``bf3e948``) in a scratch folder, each in one
OpenROAD session with one thread: the trunk hook, ``clock_tree_synthesis``
with the hook's arguments and the variant's, ``detailed_placement``, the
functional constraints against the built tree and placement parasitics. No
timing repair was run, so the slacks are those that the repair starts
from. The scripts of the trials are not kept in the repository; the
variant that is kept is a change of one argument in
``flow/cts_trunk.tcl``. That variant was then taken through the flow's own
tree step (with its repair) and global route, from the same placement,
with 3 threads beside run route8's detailed route and ECO.

The register clock arrival is the late arrival at the CLK pin of every
tenth scan flop at SS, grouped by the trunk tap that drives the flop's
tree. The macro clock pins, which hang on taps of their own one level up
the trunk, are left out.

2. Diagnosis
============

The tree of tap 6 (the segment over order logs 1 to 3) had an average
sink wire of 150.3 um in route8's tree step, against 75.3 to 96.9 um for
the other seven taps. Its buffers sat in the 18 um channel between order
logs 2 and 3: for example the level-4 buffer ``clkbuf_4_10__f_clk_tap_6``
at x 514.6, y 87.8 um drives 16 leaf buffers at x 447, y 123 to 134 um.
Legalization did not put it there: the largest move of a clock buffer by
``detailed_placement`` after the tree was 2.5 um. The tree builder's
obstruction-aware mode moved the tree's branch points off the macros and
their halos, and the nearest free site for the branch points of the
segment's south half was that channel. The late branches arrive up to
about 50 ps after the rest of the tap, and the hold path from
``u_uncross.out_record[17]`` into ``u_alloc.queue`` took five hold buffers
in a row at global route.

3. Results
==========

==============================  ========  ========  ========  ========  ==========
Variant                         Setup     Setup     Hold      Hold      Register
                                WNS (ps)  TNS (ns)  WNS (ps)  TNS (ns)  arrival
==============================  ========  ========  ========  ========  ==========
Hook as built (8 taps)          -74.2     -7.28     -66.3     -14.29    568-649
Taps split north and south      -47.2     -5.55     -87.3     -20.09    -
16 taps, split north and south  -54.0     -6.46     -91.5     -17.13    -
16 taps                         -53.2     -6.46     -68.3     -16.32    -
Taps split at macro edges       -73.0     -18.51    -73.0     -18.79    505-618
``-balance_levels``             -74.2     -7.28     -66.3     -14.29    568-649
``-no_obstruction_aware``       -62.1     -5.75     -65.8     -12.75    548-612
==============================  ========  ========  ========  ========  ==========

Register arrival is in ps at SS, least to greatest over the sample; a
dash marks a trial run before the sample was added. Hold violators before
repair were 960 as built and 747 without the obstruction-aware mode;
setup violators 500 and 462. With ``-no_obstruction_aware`` the tree of
tap 6 arrives at 548.0 to 571.4 ps (as built 572.3 to 649.1), and every
other tap keeps a spread of 18 ps or less. Legalization then moved the
clock buffers that the tree builder had put on macros by up to 18.5 um (99%
of them by 1.0 um or less).

Splitting the taps, in two, into sixteen or at the macro edges, gave each
group a tree of its own depth, and the groups' arrivals then differ by up
to 110 ps, which worsened hold. ``-balance_levels`` changed nothing.

4. Tree step and global route without the obstruction-aware mode
================================================================

The flow's tree step and global route (``do-4_1_cts do-4_cts do-5_1_grt``
with 3 threads, on a build folder copied from run route8 through
placement) gave the following figures, against those of route8's own
stages.

==============================  ==================  ==================
Figure                          route8              Trial
==============================  ==================  ==================
Hold buffers after the tree     4,291               3,654
After the tree and its repair   -0.8 ps, +0.7 ps    -0.4 ps, -0.1 ps
Global route, before repair     -52.5 ps, -17.3 ps  -55.3 ps, -6.6 ps
Setup TNS before repair         -15.68 ns           -18.12 ns
Global-route hold buffers       1,334 and 107       732 and 188
Global route, after repair      -0.4 ps, -15.4 ps   -4.5 ps, -1.0 ps
Setup TNS after repair          -0.4 ps             -19.7 ps
Global-route overflow           0                   0
M2 and M3 usage                 37.9%, 28.6%        37.7%, 28.6%
==============================  ==================  ==================

Each pair is setup WNS, then hold WNS, at the end of the step. The trial
needs 1,158 fewer hold buffers and ends global route 14.4 ps better in
hold, 4.1 ps worse in setup. It was not taken into detailed route, which
would have needed the memory of route8's ECO router.
