.. ===========================================================================
.. 2026-12-24_width8.rst : trial synthesis at an uncross width of 8
.. ===========================================================================

=====================================================
Run record: trial synthesis at an uncross width of 8
=====================================================

1. Run
======

The specification allows an uncross width of 8 or 16 ticks per cycle, to be
chosen by trial synthesis. Only width 16 had been synthesized (run record
place4, section 2), because the bank read path and the uncross engine are
built for four read groups of 16 ticks. A width-8 variant of the frozen RTL
of commit ``104b97d`` was therefore written as a patch,
``trials/uncross_width8.patch``, which ``make trial-width8`` applies to a
copy of ``rtl/`` in ``build/trial_width8/`` and synthesizes with the flow's
own synthesis settings. The committed RTL was synthesized with ``make synth``
in the same checkout, so both counts come from the flow of commit
``937366b``. Both syntheses were given two cores.

The patch changes the following, and nothing else.

- ``UNCROSS_WIDTH`` is 8.
- A close reads the ladder in eight beats of eight ticks. Beat j reads word
  j/2 in the eight banks whose lane of that word lies in half j mod 2, so
  each bank reads in every other beat and holds its update port for all
  eight.
- The uncross engine takes eight lanes per beat. The lane rotation steps by
  eight banks on odd beats, the running sums cover two quads of lanes, and
  the group stage picks from two quads. The register stages are unchanged,
  so the result leaves the engine four cycles later.
- Closes issue at least eight cycles apart, and the sequencer keeps orders
  off the banks for eight cycles after each close, where the committed RTL
  uses four.

2. Size
=======

The flow's utilization script gave these lines on the two synthesized
databases.

.. code-block:: text

   width 8, make trial-width8
   utilization: standard cells           161473 cells    20038.8 um2
   utilization: of which flops            21602 cells     6299.1 um2

   width 16, make synth
   utilization: standard cells           178817 cells    22269.9 um2
   utilization: of which flops            23577 cells     6875.1 um2

The two widths are compared in the following table. The latency budget is
that of the specification, section 5.1, with the worst wait for a close
still reading.

===================================  ===========  ===========
Figure                               Width 16     Width 8
===================================  ===========  ===========
Standard cells at synthesis          178,817      161,473
Standard-cell area                   22,269.9     20,038.8
                                     um2          um2
Flip-flops                           23,577       21,602
Synthesis time (wall clock)          6 min 14 s   5 min 18 s
Latency budget, worst wait           20 cycles    28 cycles
Latency bound                        21 cycles    25 cycles
===================================  ===========  ===========

Width 8 saves 17,344 cells (9.7 %) and 2,231 um2. Both counts are more than
three times the planned 50,000 cells, and width 8 comes nearer to it.

3. Testbench at width 8
=======================

The testbench of the committed RTL was run unchanged on the patched copy,
built with Verilator 5.046 (``--binary --timing``) from the files of
``design.json`` and the simulation models in ``tb/sim_models.sv``, with the
twelve runs of ``design.json``. The committed RTL, built from the same
files and models, passes all twelve runs and reproduces the figures of the
specification, sections 5.3 and 6.2. The outcome at width 8 is given in the following table.

=======================  =======  ============================================
Run                      Result   Mismatches
=======================  =======  ============================================
workload                 FAIL     454 of 573 counted closes over 21 cycles
close_order              FAIL     1 of 4 counted closes over 21 cycles
close_pairs              FAIL     61 of 135 counted closes over 21 cycles,
                                  10 late-close results over 21 cycles, and
                                  no late close expired one cycle after an
                                  issue
tied_book                FAIL     397 of 536 counted closes over 21 cycles,
                                  and one directed book closed a batch late
rate_mix                 FAIL     164 of 543 counted closes over 21 cycles
config                   FAIL     5 of 10 counted closes over 21 cycles
backpressure             PASS
ring_wrap                PASS
resets                   FAIL     14 of 21 counted closes over 21 cycles
config, seed 2           PASS
backpressure, seed 2     PASS
resets, seed 2           FAIL     16 of 19 counted closes over 21 cycles
=======================  =======  ============================================

Every result record and every fill matched the reference model, and no
assertion fired, so width 8 keeps the function of the slice. The testbench
holds latency to the 21 cycles of width 16, so every close that waits or
reads longer fails it. The lines below are the testbench's own.

.. code-block:: text

   FIGURE close_to_result_max_cycles 23
   FIGURE sustained_orders_per_kcycle 561
   NOTE pair latency max 27 over 131 counted closes
   LATENCY cycle 1836: instrument 7 batch 0 (6 orders) result 27 cycles after its expiry at 1809, ...
   NOTE late close: 16 closes counted, worst 25 cycles, 10 over the 21-cycle bound, 0 and 0 cases one cycle after an issue
   MISMATCH cycle 6402: instrument 2 batch 0: directed case expects tick 25 volume 500, model gives 26 0

Two mismatches are not latency figures.

- In tied_book, instrument 2 runs 80-cycle batches while instruments 8 to
  15 close every 80 cycles. Only the first of its five orders was
  acknowledged into batch 0, which closed with tick 26 and volume 0 as the
  model gives for that one order. The other four were acknowledged into
  batch 1, whose result was tick 25 and volume 500, the book that the
  directed case expects. Each close keeps orders off the banks for nine
  slots instead of five, so the orders came too late for batch 0.
- In close_pairs, the late-close phase sets up a close that expires one
  cycle after the previous issue. With closes eight cycles apart no counted
  close met that case, so the phase checked nothing there.

The worst counted close took 27 cycles, inside the budget of 28 and over the
width-8 bound of 25. The accepted rate fell from 632 to 561 orders per 1,000
cycles in the workload run, and the rate_mix mixes fell from 450, 520, 492,
495, 491 and 187 to 168, 65, 329, 332, 325 and 130. The testbench holds
none of these rates to a bound.

4. Decision
===========

Width 16 stays. At width 8 the bank reads take eight cycles and a close that
finds another reading waits up to seven, so the budget reaches 28 cycles
against a bound of 25, and the testbench measured 27. The budget at width 16
is 20 cycles against 21. The 17,344 cells saved would not bring the slice
near the planned size in any case. The committed RTL is unchanged.

5. Not checked
==============

The width-8 netlist was not placed or timed, so its timing and the outline
that it would need are unknown. The four-state reset check, coverage,
mutants and gate-level simulation were not run at width 8. The testbench
prints the worst latency of the workload and close_pairs runs only, so the
other runs give no maximum. No testbench run checks the width-8 bound of 25
cycles as such.
