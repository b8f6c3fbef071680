.. ===========================================================================
.. 2026-12-22_place1.rst : first placement of the full RTL
.. ===========================================================================

===================================
Run record: first placement, place1
===================================

1. Run
======

The full RTL, before the timing and size pass, was taken through synthesis,
floorplan, power grid, scan stitching, global and detailed placement with
``make place`` (8 threads). The RTL was the working copy of the first
integration, with the log append queues, the expiry-ordered close queue and
the 8-entry pending-clear stores in place. The figures below are from the
flow's own reports and the project scripts run on ``3_place.odb``.

The placed layout is shown below, with macros in dark grey and cells
coloured by unit: ingress orange, timer red, ladder banks blue, uncross
purple, order logs green, allocation yellow, fill egress teal and buffers or
unattributed cells grey.

.. image:: place1_layout.png
   :width: 100%

2. Results
==========

The project scripts gave these lines.

.. code-block:: text

   utilization: standard cells           192492 cells    26288.0 um2
   utilization: of which flops            26126 cells     9523.8 um2
   utilization: macros                       22 cells    22544.0 um2
   utilization: utilization                  51.2 %
   slvt_share: SLVT share 2.18% of 192492 logic cells, limit 28%
   report_timing: setup WNS -281.2 ps, TNS -592715.0 ps, 6248 violating endpoints (slow corner)
   report_timing: hold  WNS -12.5 ps, TNS -1214.0 ps, 221 violating endpoints
   check_floorplan: FAIL chain_length       flops per chain 408 to 409 (at most 400)

The worst register pairs were the following.

.. code-block:: text

   report_timing:    -281.2     35    448  u_ingress.result_credit -> u_timer.queue
   report_timing:    -251.6     30     44  u_ingress.p2_payload -> g_bank[12].u_bank.entry_word
   report_timing:    -229.0     29    625  _345392_ -> u_ingress.total_buy
   report_timing:    -224.0     21      1  u_timer.close_req_instrument -> g_bank[11].u_bank.close_ready
   report_timing:    -219.0     26      1  u_ingress.timer_start_instrument -> u_ingress.p2_order

3. Diagnosis
============

Three kinds of path failed. The close issue decision ran from the credit
counters through the grant into the timer's queue in one cycle, 35 levels
deep. The update bus from the sequencer's P2 register reached the add in
each bank's cache in the same cycle, so a wire across half the strip stood in
front of a 24-bit add. The close broadcast and each bank's ``close_ready``
also cross the strip in one cycle in both directions. The uncross running
sums and the allocation totals were 150 to 200 ps long even without wires.

The scan chains were 8 to 9 flops over the limit of 400, because the RTL had
26,698 flip-flops against 25,600 places in 64 chains.

4. Fix
======

The RTL pass that followed registered the close issue flags and the timer's
grant, applied cache hits from registers inside each bank, split allocation
pass 1 over two cycles, restructured the uncross sums with carry-save steps,
and cut the flip-flops to 24,029 (fewer queue entries, no age matrix in the
pending-clear stores, narrower counts). The update bus and the close
broadcast still cross the strip in one cycle and need register stations near
the bank columns. That change is not built yet.

5. Not checked
==============

Clock tree, routing and sign-off were not run. Hold was not repaired. The
timing figures are at the slow corner with ideal clocks and estimated wire
parasitics, and the SRAM paths rest on typical-only models, so they are
estimates.
