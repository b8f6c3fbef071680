.. ===========================================================================
.. 2026-12-22_bench_integration.rst : first testbench runs on the full RTL
.. ===========================================================================

=====================================
Run record: first integration of RTL
=====================================

1. Runs
=======

The self-checking testbench was run against the full RTL as the units
landed. The runs were the twelve of the sign-off bench check (``workload``,
``close_order``, ``close_pairs``, ``tied_book``, ``rate_mix``, ``config``,
``backpressure``, ``ring_wrap``, ``resets`` and three further seeds), built
with Verilator from the same files that ``design.json`` lists.

2. Faults and fixes
===================

The first full run failed 11 of 12 runs. The causes and the fixes that
followed are given below.

- The order path hung in ``close_order`` and in ``config`` with seeds 2 and 3.
  Closes arrived faster than the banks could clear, every bank's
  pending-clear store filled, and the waiting close held P2 for good. Four
  packets (skid buffer, P1 and P2) were never acknowledged. The sequencer now
  gives the P2 order one turn after each close unless the next close is not
  yet late.
- Closes were issued round robin. In ``tied_book`` instrument 5 expired at
  cycle 889 but three later expiries were issued first, and its result took
  45 cycles. The batch timer now keeps a queue of expired instruments in
  expiry order.
- The sustained rate was 323 orders per 1000 cycles. P2 stalled on the order
  logs in 2,337 of 8,901 cycles, because most appends missed the combining
  register. Each log now takes appends into a 4-entry queue.
- Raising the outcome queue to 8 entries overflowed a 3-bit credit count, and
  the allocation engine's assertion fired at the first close of every run.
  The credit counters were widened.
- The pending-clear store filled when closes came 4 cycles apart. It now has
  8 entries, and a repeat close of one instrument merges into its entry.

3. Figures
==========

The workload figures before and after are given in the following table. The
"before" row is the first run, with closes every 16 cycles on average (batch
range 1,024 to 1,088) and the first latency rule of the bench. The "after"
row is the sign-off bench check on the first committed RTL, with the reset
batch range and the latency conditions of the port interface, section 9.

======  ===============================  ========================  ============
Run     Orders accepted per 1000 cycles  Largest close-to-result   Runs passing
======  ===============================  ========================  ============
Before  323                              66 cycles                 1 of 12
After   641                              17 cycles (617 closes)    12 of 12
======  ===============================  ========================  ============

The ``rate_mix`` run printed these rates after the fixes: alternating
instruments 3 and 4 at tick 32, 425; one instrument at ticks 24 and 40, 519;
batch range 1,024 to 1,088, 493; reference-centred, 496; rotation over
instruments 0 to 15, 479; bank 0 with dirty misses, 175.

4. Not checked
==============

The rates of ``rate_mix`` are printed and not held to a bound. The testbench
measures latency modulo 128 from the stamps, so a close held 128 cycles or
more would be misread. Gate-level simulation has not been run.
