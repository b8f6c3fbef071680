.. ===========================================================================
.. 2026-12-23_route2.rst : frozen RTL through routing and GDS
.. ===========================================================================

===================================================
Run record: the frozen RTL through routing and GDS
===================================================

1. Run
======

The placement of run place5 (RTL of commit ``104b97d``) was taken through
the clock tree, global route, detailed route, fill and the final report with
``make grt`` and ``make final`` (14 threads, nothing else running), on the
flow of commit ``21b1196``. The final stage was then run again on the flow of
commit ``735131b``, which renames the nets that share a name with an
instance (section 3). The stage wall times and memory are those of this
machine (15 cores, 48 GB and a 24 GB swap file).

2. Results
==========

The stages gave the following lines.

.. code-block:: text

   [INFO FLW-0963] cts_trunk: trunk at y 102.3 um, 8 taps for 23577 flops, 4 macro taps for 22 clock gates
   worst slack max -71.0          (after the tree, before repair)
   worst slack min -72.5
   [INFO RSZ-0040] Inserted 272 buffers.
   [INFO RSZ-0051] Resized 2186 instances: 142 up, 0 up match, 0 down, 2044 VT
   [INFO RSZ-0032] Inserted 4176 hold buffers.
   cts_repair: shift mode, before hold repair
   worst slack min 10.0
   worst slack max -0.4           (after repair and legalisation)
   worst slack min -4.1
   Total         12016132       2354044           19.59%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1695169 um
   [INFO DRT-0199]   Number of violations = 60965.   (iteration 0; then 7314, 5026, 154, 1)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0971] final_pre: 47 nets renamed that shared a name with an instance
   final_timing: setup WNS -77.2 ps, TNS -14649.4 ps, 706 violating endpoints
   final_timing: hold  WNS -34.5 ps, TNS -270.1 ps, 34 violating endpoints
   utilization: standard cells           185783 cells    25434.1 um2
   utilization: utilization                  51.9 %
   slvt_share: SLVT share 1.79% of 185783 logic cells, limit 28%
   check_floorplan: ok   chain_length       flops per chain 368 to 369 (at most 400)
   check_floorplan: PASS

The stages are summarised in the following table.

==============  ==========  ============  ==============================================
Stage           Wall time   Peak memory   Outcome
==============  ==========  ============  ==============================================
Clock tree      23 min      4.1 GB        WNS -0.4 ps, TNS -0.8 ps, hold -4.1 ps
Global route    16 min      5.7 GB        No overflow, 19.6% of resources used
Detailed route  119 min     49.0 GB       0 violations after 5 iterations
Final report    32 min      8.2 GB        WNS -77.2 ps, hold -34.5 ps at the corners
==============  ==========  ============  ==============================================

The clock latency before repair was 473 to 638 ps at the slow corner, with
198 ps of setup skew. The shift-mode hold pass found nothing to repair:
the functional pass had already repaired the scan inputs, whose hold check
in the cell's Liberty view does not depend on the scan enable.

The worst setup path of the routed design runs inside ladder bank 11, from
a pending-clear mask register to the clear-room register (23 cells, 117 ps
clock-to-output at the launch flop), a path that had slack at placement.
The bus plan table generated from the routed database (``make bus-plan``)
gives these stages with the least slack.

.. code-block:: text

   Close descriptor  Sequencer to uncross slots        336   983   ...  195.6  18.9   51.0
   Log append        P2 register to log append queues  544   1564  ...  342.4  24.5   63.7

Every bus stage has positive setup slack at the slow corner; the full table
is written to ``bus_plan.rst`` in the run's report folder.

The scan shift simulation of the routed netlist (``make scan-shift`` with
``SCAN_DATABASE`` set to ``6_final.odb``) gave these lines.

.. code-block:: text

   scan_shift: chain 63 PASS 369 flops,     inverting, 385 bits compared
   scan_shift: 64 chains, longest 369 flops, 754 shift cycles, 0 failed
   scan_shift: PASS

3. Diagnosis
============

Detailed routing converged once the machine was free: memory peaked at
49 GB with up to 9 GB in swap, and the first iteration took 35 minutes against
over 100 in route1. The first sign-off run on this database stopped in the
netlist checks: the clock trunk's taps and the SRAM clock gates' drivers had
given their output nets their own names, so Yosys could not read the
routed netlist (rtl, equiv, structure, crossings and the final-netlist
part of gatesim all ended in errors), and the parasitics read those nets'
nodes as instance pins. The final stage now renames such nets. Its
timing, at -77.2 ps setup and -34.5 ps hold, is not closed; repair on the
routed database (``make eco``) was not run.

While the final stage ran again, an interrupted second build of the same
target deleted the new ``6_final.odb``. It was written again from
``6_1_fill.odb`` by the steps of the final stage that precede writing it
(the pre hook and ``global_connect``); the netlist that this wrote equals
the stage's ``6_final.v`` byte for byte.

4. Sign-off checks
==================

After the rename, ``signoff`` was run on this database as separate runs by
group, each with its own output folder (``--only logic,gatesim``,
``--only timing,layout`` and ``--only decks``), and then once in one command
(``signoff run`` with ``--record``). The lines below are the tool's own, as
far as the runs had got when this record was written.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 148 s
   PASS  crossings    2 of 2 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 337 s
   PASS  gatesim      24 of 24 items passed, 1102 s
   PASS  rtl          6 of 6 items passed, 1538 s
   OPEN  size         1 of 2 items passed, 106 s
   PASS  grid         7 of 7 items passed, 593 s
   PASS  placement    4 of 4 items passed, 2861 s
   PASS  power        3 of 3 items passed, 3195 s
   PASS  macros       15 of 15 items passed, 3201 s
   PASS  lvs          7 of 7 items passed, 917 s
   FAIL  drc          3 of 4 items passed, 2324 s
           fail rule/M7.W.2: 388 of 'Max. horizontal width of M7 : 640nm' at (345.50, 39.84) in fba_slice, ...
   PASS  parasitics   3 of 3 items passed, 3761 s
   PASS  corners      11 of 11 items passed, 3773 s
   FAIL  slack        29 of 36 items passed, 3772 s
           fail setup/func/SS: -0.077213 ns (at least 0), g_bank[11].u_bank.clear_mask[2][3]$_SDFF_PP0_/QN to g_bank[11].u_bank.clear_room$_SDFF_PP0_/D; 706 of 49495 endpoints miss, by 14.65 ns in all
           fail hold/func/SS: -0.0321 ns (at least 0), scan_in[57] to u_alloc.queue[967]$_DFFE_PP_/SI; 5 of 49495 endpoints miss, by 0.1036 ns in all
           fail hold/func/FF: -0.031426 ns (at least 0), g_log[2].u_log.combine_word[7]$_DFFE_PP_/QN to g_log[1].u_log.combine_word[180]$_DFFE_PP_/SI; 33 of 49495 endpoints miss, by 0.2576 ns in all
           (the same hold misses in mode shift)
   FAIL  electrical   7 of 13 items passed, 3750 s
           fail slew/func/SS: 135 pins over; worst _259464_/A1 0.3901 ns (at most 0.32), _171876_/Y 0.3901 ns (at most 0.32)
           fail slew/func/FF: 63 pins over; worst _232643_/A 0.3535 ns (at most 0.32), _232469_/A 0.3534 ns (at most 0.32)

The run in one command had passed lock, design, bench, coverage, mutants,
structure, equiv, placement, grid and gatesim, with size open, when this
record was written. Sign-off's setup slack equals the flow's final report (-77.2 ps). Its hold
misses, at most 32 ps, all lie on scan inputs, among them a chain link
from order log 2 to order log 1. The checks ir, routing, clocks, sdc,
constrained and exceptions on the routed database had not ended in any run
by then. The DRC markers and the slack and slew misses stand in
``signoff/pending``.

5. Not checked
==============

The ECO stage was not run. The hand-off views were written (``make handoff``)
but not read back by any check. No ``signoff`` run on this database had
ended in one command when this record was written.
