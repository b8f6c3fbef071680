.. ===========================================================================
.. design_review.rst : review findings of the slice plan
.. ===========================================================================

=================================
Traunsee-FBA slice: design review
=================================

Before design work the plan of the slice was reviewed by reading, in one
round, for faults in normal operation, at limits, in error and mode changes,
and against its budgets. A second review of the plan, also by reading, worked
five further cases through it. The changes made during integration were
reviewed by reading in the same way (section 3). Nothing was run in those
reviews. The later change to the sequencer was reviewed and run (section
4), and so were the change that answers rows C1, C3, C4 and C8 (section 6)
and the close queue change (section 7).
Every finding of section 1 held for the plan as reviewed, and
its fix is now part of *Traunsee-FBA slice: specification*.

1. Findings
===========

The findings are given in the following table. Rows R1 to R12 come from the
first review and rows S1 to S5 from the second. Section numbers refer to the
specification unless the port interface is named. A finding is serious when
it gives a wrong result, loses data or misses a limit of the specification,
and minor otherwise.

====  ==============================================  ========  ==============================================  ======================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ======================
R1    An update still in a bank's forwarding          serious   Every read takes the newest value: a cached or  close_order
      register when its instrument closes is missed             combining word on an address match, zero for a
      by the uncross, which reads the SRAM. Its                 pending clear, and the SRAM otherwise. A close
      later eviction writes old quantity into the               takes the cached word and invalidates it
      next batch. A record still in a log's                     (sections 3.3 and 3.4).
      combining register is missed by the allocation
      read in the same way.
R2    Zero writes placed straight after a close's     serious   Zero writes wait as pending clears and go in    close_pairs
      reads delay the reads of the next close, so a             idle bank cycles. The budget counts a wait of
      close that finds no other waiting gets its                at most three cycles for a close still
      result after 23 cycles.                                   reading, 19 cycles in all (sections 3.3 and
                                                                5.1).
R3    Asks of 100 at tick 10 and bids of 150 at tick  serious   The uncross reports the first and last ticks    tied_book
      12, with the reference at 11. Ticks 10 to 12              of greatest volume. Asks are rationed at the
      tie, tick 11 is picked, and the bids at 12                first and bids at the last, and each side
      would fill 150 against 100 sold.                          fills the volume (sections 4.1 and 4.2).
R4    Two instruments alternating at one tick, or     serious   The bank index is rotated by instrument and     workload, rate_mix
      one instrument alternating between two ticks              each bank has a two-entry write-back cache.
      of one bank, miss the single forwarding                   The sustained mixes and the worst mix with its
      register on every order and hold the bank to              rate are stated (sections 3.1, 3.3 and 6).
      0.25 to 0.4 orders per cycle with closes.
R5    With the log chosen by instrument[5:4],         serious   Each ring is striped word by word over the      workload, rate_mix
      sixteen instruments share one log, and                    four logs, rotated by instrument, and the
      rotating appends book it fully at one order               allocation reads 16 records per cycle (section
      every two cycles before any allocation read.              3.1).
R6    A bid at 100.30 enters at tick 30 over a base   serious   A table write is rejected while the ring holds  config
      of 100.00. The base moves to 100.10 before the            records, and an enable flag in flops halts an
      close, and the batch clears at 100.35, above              instrument at any time. Tiers are stamped at
      the bid's limit.                                          ingress, and a new range applies from the next
                                                                draw (sections 2.6 and 3.5).
R7    With fill_ready low for longer than a batch,    serious   A close issues only when the instrument's       backpressure
      the next batch closes before the last is                  previous batch is allocated and a result
      allocated and its orders fill at the wrong                credit is free. The timer holds, so back-
      price. With res_ready low the result queue                pressure lengthens batches (sections 2.3 and
      overflows.                                                2.5).
R8    The macro views charge 1.345 pJ on each clock   serious   Every macro clock is gated by its access        Sign-off power and IR-
      edge. Free-running macro clocks and the full-             enable. The grid is sized for Liberty power     drop checks on the
      load figures give about 96 mW in the macros               plus the full-load figures with an early drop   routed design
      and an estimated drop of 3.1 % to 4.7 % in the            run on the placed design, and short M7 straps
      ladder region.                                            are allowed over the bank columns (sections
                                                                7.3 and 10).
R9    A ring pointer behind a clock gate that opens   minor     Each gate's enable is forced on during reset    resets, four-state
      only on appends gets no edge during reset and             (section 7.3).                                  reset simulation
      keeps its old value.
R10   With the reference at tick 60 and a band of 8,  minor     Orders outside ticks 0 to 63 are rejected, and  config
      an ask at tick 68 passes the band check and               so is a table entry or reference whose band
      wraps to tick 4.                                          leaves the ladder (port interface, section
                                                                4.2).
R11   The latency table counted three registers       minor     Both tables give the bank output register and   Bus plan from the
      between a bank and the uncross engine, and the            one gather station (sections 5.1 and 9.3).      routed design
      bus table two.
R12   At uncross width 8 a close that waits for one   minor     Width 16 is the design point. Width 8 is        Trial synthesis, which
      still reading takes 27 cycles against a bound             accepted only with a budget that closes         records the width and
      of 25.                                                    (section 5.1).                                  its budget
S1    An update that misses its cache just before     serious   A close issues only when no bank has a miss     close_order
      its instrument's close waits behind the                   that would still use the SRAM or fill the
      close's reads, so the uncross misses it and it            cache, and updates stay blocked until the
      lands in the next batch while its record is in            fourth group has been read. Updates issued
      the closed one. An update issued just after               after the close join the next batch (section
      the close can hit a cached word of a group not            2.4).
      yet read and be counted in the closed batch.
S2    A wrapped ring takes record 0 while records 1   serious   An append to lane 0 skips the read only when    ring_wrap
      to 3 of the same word are still live. The                 the ring holds at most 60 live records.
      append to lane 0 skips the read, the whole                Otherwise it merges into the word read from
      word is written, and three acknowledged orders            the SRAM (section 3.4).
      are lost.
S3    The zero write of a closed word waits behind    serious   A write-back cancels the word's pending clear   close_order
      traffic while a next-batch update of that word            in the same cycle, and a bank keeps at most
      is written back. The zero write then erases               one clear entry per instrument (section 3.3).
      it, and the next uncross misses an order that
      is in the log.
S4    With fill_ready low and res_ready high, the     serious   Each close reserves an outcome entry and a      backpressure
      other 63 instruments can close while                      result entry by credit before it issues
      allocation stalls, and their outcomes have no             (section 2.5).
      storage. The ladder is already cleared, so a
      lost outcome loses its fills and blocks its
      instrument.
S5    The lit reference is held in the instrument     serious   The reference is kept in flops apart from the   config, tied_book
      table, which can be written only while the                table, accepted at any time and sampled in the
      ring is empty. A moved reference can't be                 close's cycle. The table holds the base price
      loaded while the instrument trades, so a tie              and band only (section 2.6).
      on distance clears at the old reference.
====  ==============================================  ========  ==============================================  ======================

2. Changes after integration
============================

During integration the testbench found the faults given in the following
table in the design as first built. Each was fixed by a change of the
architecture that the specification now describes, together with the
revised reset and latency sections of the port interface. These changes got
the same review by reading as the plan, and its findings are in section 3.

====  ==============================================  ========  ==============================================  ======================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ======================
I1    Closes issued back to back keep every bank      serious   After each close issue the order at P2 gets     close_order, config
      busy with reads and clear writes, and each                one turn, during which a late close does not
      close that waits for ``close_ready`` holds P2.            hold P2. A close that is not late keeps its
      The order at P2 never issues. Found by the                hold (section 2.2).
      close_order and config runs.
I2    The timer chose among expired instruments       serious   Expired instruments enter a close queue in      tied_book, workload
      round robin, so a close could issue after                 expiry order, and closes issue from its head.
      closes whose timers expired later. In the                 A close that reached the head after its expiry
      tied_book run a result came 45 cycles after               is marked late (sections 2.3 and 2.7).
      its expiry.
I3    The outcome depth was raised to 8 while the     serious   The credit counters are four bits wide          Every run
      credit counters stayed three bits wide, which             (``CREDIT_BITS``), with result and outcome
      cannot hold 8. Every run stopped on the                   depths of 8 (section 2.5).
      allocation engine's queue assertion.
I4    In the workload run with the batch range set    serious   Eight pending-clear entries per bank, one per   rate_mix, close_pairs
      to 1,024 to 1,088, closes four cycles apart               instrument, and a repeat close merges into
      filled a bank's four pending-clear entries,               its instrument's entry (section 3.3). More
      and the next close waited for zero writes                 than eight different instruments closing four
      beyond its latency budget.                                cycles apart still wait (section 11).
I5    P2 waited for every log append that needed a    serious   A four-entry append queue in each log, with     workload, rate_mix
      write-back and a read, so the sustained rate              ``app_ready`` high while an entry is free.
      at the batch range 1,024 to 1,088 was 323                 Allocation reads lay queued appends over the
      orders per 1,000 cycles.                                  word (section 3.4).
====  ==============================================  ========  ==============================================  ======================

3. Review of the changes
========================

The changes of section 2 were reviewed by reading the port interface and the
specification as they then stood. The RTL and the testbench were not read
in that review. The findings are given in the following table, with their
status against the committed RTL and the current port interface. Severity
is judged as in section 1.

====  ==============================================  ========  ==============================================  ========  ======================
ID    Failing case                                    Severity  Fix or reason for none                          Status    Covered by
====  ==============================================  ========  ==============================================  ========  ======================
C1    On-time closes four cycles apart (seven         serious   The shortest batch length is now 321 cycles     Fixed     close_order, phase
      instruments at a batch length of 28, each                 (MIN_BATCH_LENGTH), so a run of closes at most            starved_order. RANGE
      close merging into its own pending-clear                  five cycles apart holds at most 64 closes, and            28 and 320 are
      entry) keep ``upd_ready`` low in every bank.              an order that waits only for closes issues                rejected, and the
      The order turn applies only to late closes,               within 320 cycles (specification, section                 order and the two
      so the order at P2 never issues and only a                2.8). RANGE below 321 is BAD_CONFIG.                      packets behind it are
      reset ends the pattern.                                                                                             acknowledged 35 cycles
                                                                                                                          after the offer
C2    A stale queue entry ahead of a close costs the  serious   Lateness is now judged from the expiry          Fixed     close_pairs, phase of
      head register one cycle. The close reaches                against the previous issue (row T1), so a                 the stale entry. 12
      the head after its expiry and is marked late              close with no other close waiting is on time              counted closes expired
      with no other close waiting, an order miss                however long a stale entry delayed it.                    0 to 7 cycles after
      takes its turn, and the result comes 23                                                                             the held issue, the
      cycles after expiry.                                                                                                worst result 21 cycles
                                                                                                                          after expiry
C3    Stale entries against expiry order and queue    serious   Each instrument has at most one queue entry,    Fixed     config, both seeds,
      capacity. A restarted instrument re-expires               live or stale, so a stale entry can no longer             and backpressure, both
      while its old entry waits, repeated restarts              pass as live and restarts of one instrument               seeds, phase of the
      add entries to a fixed queue, and a restart               fill at most one ring slot (specification,                expired set. The model
      can apply while the instrument's close is                 section 2.7). The port interface, section 10,             judges every pass
      presented.                                                states when a close may pass one that expired             against the port
                                                                earlier, and gives the outcome of ENABLE 1 and            interface, section 10
                                                                ENABLE 0 against the instrument's close. A
                                                                start wins over a grant (row D6).
C4    Closes of eight instruments four cycles apart   serious   A close sets a stale flag per instrument in     Fixed     close_pairs, phases of
      fill every bank's pending-clear store. A                  each bank and writes nothing, and the first               the ninth close at one
      ninth close waits for zero writes, and its                miss of the next batch zeroes the other words             and four words. Every
      result comes 24 cycles after expiry with all              (specification, section 3.3). No close waits              ninth result comes 17
      four conditions of the port interface,                    for the banks.                                            cycles after its
      section 9, met. A repeat close that would                                                                           expiry
      merge waits in the same way.
C5    A late close behind an order that cannot        minor     Documentation. The hold reasons of the port     Resolved  backpressure, both
      issue while ``ack_ready`` holds the ack FIFO              interface, section 7.1, and the order turn of             seeds. Four late
      full was read as waiting for that order, a                the specification, section 2.2, must agree.               closes reached the
      hold that the port interface does not list.                                                                         port while an order
      No data is lost.                                                                                                    waited at P2 for ack
                                                                                                                          room
C6    ``fill_valid`` and ``res_valid`` were cleared   minor     The east port valids take the reset from the    Fixed     resets, which requires
      by the unit reset at edge 2, so the east                  first register of the tree and clear at edge              the west port signals
      ports could transfer on edge 2 of a reset                 1, before the unit reset reaches the egress               low from edge 1 and the
      while the logic behind them was in reset.                 (specification, section 7.2).                             east ones from edge 2
C7    The result-queue change was stated with a       minor     The design has ``RESULT_DEPTH`` 4 and           Resolved  backpressure, and the
      depth of 6 and the specification gave 8. A                ``RESULT_DEPTH + 1`` = 5 result credits,                  result queue's overflow
      queue shallower than the credits admit                    because the res port register counts as a                 assertion in every run
      overflows while ``res_ready`` is low.                     slot (specification, section 2.5).
C8    The latency requirement's only condition is     minor     A close no longer waits for its previous        Fixed     backpressure, both
      that no other close is waiting. Conditions 3              batch, and a closed-batch list gives the open             seeds, phase of the
      and 4 of the port interface, section 9,                   batch's first record (specification, section              held close. The result
      narrow it: with ``fill_ready`` low, a close               2.6). Conditions 2 and 3 of the port                      comes 17 cycles after
      waits for its previous batch's allocation                 interface, section 9, remain and are recorded             expiry, 66 cycles
      while no other close waits.                               as a deviation in the specification, section              before the previous
                                                                5.4 (row D1).                                             batch is allocated
====  ==============================================  ========  ==============================================  ========  ======================

Rows C2 and C5 were traced on the specification's wording of the order turn.
In the committed RTL the turn only keeps a late close from holding P2, and a
late close passes an order that waits for anything other than its bank
(specification, section 2.2). The bench cases of both rows pass, so neither
arises as traced.

The cases of rows C1 to C5 and C8 were written from the port interface and
the specification. Each sets up its pattern and checks from the results that
the pattern arose as planned before it judges the outcome, and each check
that judges an outcome was seen to fail once with its expected outcome
altered. Three runs failed on the RTL before the change of section 6:
starved_order (row C1), clear_store (row C4) and held_close (row C8). After
each failed, the RTL was read, and each failure was the design's behaviour
as the specification then described it, not a fault of the bench. A close
that is not late never waited for the order turn, a close needed a free
pending-clear entry even when it would merge, and the timer did not present
a close whose previous batch was unallocated. The change of section 6
removes the last two of these causes and bounds the first by the shortest
batch length. The three cases now run at lengths of 321 cycles or more as
phases of the sign-off runs close_order, close_pairs and backpressure, and
they pass. The held close phase was seen to fail with its expectations
altered to the batch of the close for the late orders and to a result after
the previous batch's allocation.

The config run failed on both seeds on the RTL before the close queue
change of row Q1 (section 6), with three closes out of expiry order.
Instruments 28, 29 and 30 had waited 5,621, 3,635 and 1,649 cycles in the
expired set behind a ring filled by stale entries of instrument 27, and
27's next close passed them. The model now checks every pass against the
rule of the port interface, section 10, which allows none of the three, so
all three failed the check on that RTL. Before, the model allowed any pass
of a close that expired one cycle earlier and no other. The backpressure
run drains an expired set of three closes by index behind a full queue,
and each of its three passes meets the rule.

4. Review of the sequencer and pipeline change
==============================================

The change that moved the bank and log readiness into the sequencer, added
the request registers and split the uncross per-tick stage (specification,
section 9.4) was reviewed by a reviewer with no part in it, from the
requirements and the change. Unlike the earlier reviews this one was also
run. The reviewer ran the testbench and a directed testbench of its own,
with assertions on, which is not part of the project. The findings are
given in the following table. Severity is judged as in section 1.

====  ==============================================  ========  ==============================================  ========  ======================
ID    Failing case                                    Severity  Fix or reason for none                          Status    Covered by
====  ==============================================  ========  ==============================================  ========  ======================
T1    Closes Z, A and B of instruments 10, 20 and 30  serious   A close is late only when it expired before     Fixed     close_pairs, which
      expire at cycles 102, 106 and 108 while an                the issue of the previous close. The timer                drives the pattern
      order stream of instrument 1 misses bank 1 at             keeps the time of the last issue for this                 with the third expiry
      every order. A issues at 107 with the order at            (specification, section 2.3). Before the fix              1 cycle before to 4
      P2 waiting, and B, loaded one cycle after that            the timer judged lateness when its head                   after the second issue
      issue, is marked late. The order-turn guard               register loaded, one cycle after each grant.              and holds each counted
      then holds B until the order issues at 112, B                                                                       result to 21 cycles.
      issues at 115, and its result reaches the port                                                                      It gave 22 to 25
      24 cycles after expiry with every condition of                                                                      cycles before the fix
      the port interface, section 9, met.
T2    The specification says the second late close    minor     The RTL's rule is kept and now stated: the      Fixed     close_order and
      to pass a waiting order waits for it. In the              third late close to pass a waiting order                  close_pairs (turn
      RTL the third one waits.                                  waits for it (specification, section 2.2).                with three closes)
T3    The close request rises one cycle before the    minor     The request now rises in the expiry cycle, so   Fixed     Every run, through the
      expiry cycle, so a batch lasts one cycle less             a batch lasts exactly its drawn length                    reference model's
      than its drawn length. The idle result then               (specification, section 2.7).                             batch membership. The
      comes 16 cycles after expiry, not 17.                                                                               timed rate_mix phase
      This predates the change.                                                                                           now stops every timer
                                                                                                                          first
====  ==============================================  ========  ==============================================  ========  ======================

The reviewer also worked these cases through the change, and each held: an
update miss followed by a close of the same instrument one to three cycles
later, a close read of a zero word with an update to it in flight, eight
closes four cycles apart with the pending-clear room arriving two cycles
late, a credit returned in the cycle of an append to the same log, a reset
in the middle of a credit exchange, the result bypass when the queue drains
in the cycle of a new result, three late closes from one expiry, and the
latency budget (20 cycles against the bound of 21). The timing of the
registered pending-clear room across the strip into the close issue was not
checked by the reviewer, and place4 shows no failing path there.

5. Review of the power grid change
==================================

The static drop of run route3 failed (section 10.2 of the specification).
The grid was changed so that the rails and the macro pins stack to M7
straps under the M9 straps, and the M8 straps widened from 0.2 to 1.6 um.
The change was reviewed by a reviewer with no part in it, from the
requirements, the plan, the kit's rules and the change. The reviewer rebuilt
the grid on the routed database of route3 and ran the sign-off drop scripts
on it unchanged. The same steps with the old grid gave back route3's 196.97 %,
and the new grid gave a worst drop of 2.21 % on VDD and 1.93 % on VSS, at the
instrument tables and the west core edge. The reviewer also ran the kit's
deck on the supply shapes in eight windows and found only rules that stock
blocks break. The router's own check on the new straps did not finish and
is not counted. The findings are given in the following table. Severity is
judged as in section 1.

====  ==============================================  ========  ==============================================  ========  ======================
ID    Failing case                                    Severity  Fix or reason for none                          Status    Covered by
====  ==============================================  ========  ==============================================  ========  ======================
P1    The M7 straps were placed flush with the east   minor     The M7 straps now take the M9 offset, since     Fixed     The grid step's log
      edge of their M9 straps, because the tool                 the tool places a strap's centre there. The               has no PDN-0110 line
      takes an offset as a strap's centre. One                  grid step then warns of no missing via.
      overlapped log 3's pins by 2 nm (109 missing
      vias), and two gave banks 8, 9, 12 and 13
      narrow stacks.
P2    The plan's text on the grid (M8 and M9 only,    minor     The specification, sections 9.3 and 10.2, now   Fixed     Reading
      stacks to M9, short M7 straps only over the               describes the grid as built and its share of
      bank columns) no longer holds.                            M7.
P3    The specification gave 12 % of the M7 tracks    minor     Corrected to 14 % (1,344 of 9,483 tracks,       Fixed     Reading of the built
      and 2.7 ohm per square for every layer, and               counting the wide-wire spacing), M7's 8.0                 grid's vias
      the grid script said that rail stacks are two             ohm per square, and one V5 cut. The drop
      cuts wide. V5 gets one cut in every stack.                figures above include the single V5 cut.
P4    The floorplan check allowed supplies only on    minor     The check now allows supplies on M7 and lands   Fixed     ``check-floorplan`` in
      M1, M2, M8 and M9, so CI would fail on the M7             with the grid change.                                     CI
      straps.
P5    Scan flops under an M7 strap lose pin access    serious   Hard placement keep-outs cover every M7 strap   Fixed     Runs eco3 and route9:
      in an ECO. The rail-to-M7 stacks put M2 to M6             footprint from the grid step to detailed                  the ECO's router,
      cuts and pads over the cells beneath, and                 route, in the base flow and in the ECO, so no             routing the whole
      with the other nets wired the router found no             cell pin lies under a stack. The ECO's router             design from its
      access point for two SE pins in its second                removes every wire and routes the whole                   guides, ended with no
      iteration (DRT-1231), which stopped the ECO.              design from the guides.                                   violation and no
                                                                                                                          DRT-1231
====  ==============================================  ========  ==============================================  ========  ======================

The ``signoff`` run on route4, the first routed database on the new grid,
gave a worst drop of 2.16 % on VDD and 2.01 % on VSS, and its drc and
routing checks passed. Row P5 was found by run eco1 after the review. Run route4 routed the design
on the new grid with no router violation, so the access problem shows only
when a router starts from a wired design.

Row P5 is open again. In runs route7 and route8 (the same base database)
the ECO's first detailed route stopped after about nine minutes with
``DRT-1231`` on the SE pin of ``u_uncross.out_record[17]$_DFF_P_``, a flop
that no repair had touched. The flop does not lie under a strap: it sits
in the 2.05 um gap between a VSS strap's keep-out (x 453.408 to 453.952 um)
and a VDD strap's (456.008 to 456.552 um), and the pin's east M1 shape ends
0.13 um from the footprint of the VDD strap's M2 to M6 stack, which runs
through the cell's row on the rail. The keep-outs cover the strap
footprints alone, not a margin beside them. In route8 the ECO's fallback
removed the wires of the pin's net and started the router again, which
passed its first iteration and stopped in its second on the SI pin of
``g_bank[9].u_bank.rd_data[43]$_DFFE_PP_``. That pin lies 1.5 um from the
nearest stack, beside a clock buffer and a dummy clock load of the tree, so
not every stop is a strap's (``runs/2026-12-25_route8.rst``). The ECO's
router then started again after each stop, up to six routes; on route8's
database the third route stopped on a third pin (``u_alloc.buffer[314]``,
SE), so that alone did not close the row.

Run eco3 (``runs/2026-12-25_eco3.rst``) ran the router's pin access alone
on route8's ECO database, with the wires in place and with them removed.
Both gave every one of the 682,009 signal pins a preferred access point,
the three stopped pins included, so the earlier reading of this row (pin
access finds none with the other nets wired) was wrong, and neither the
placement nor the grid takes the pins' access. The router stops later,
when it reroutes such a pin's net beside other nets' kept wires; the
condition inside the router was not found. A route of the whole design
from the ECO's guides, with every wire removed, ended on that database
with no violation and no ``DRT-1231`` in 75 minutes at 35.7 GB. The ECO's
router now does that. In run route9, one clean ``make signoff``, the ECO's
router routed the repaired design from its guides to no violation in 81
minutes at 35.9 GB, with no ``DRT-1231`` (``runs/2026-12-25_route9.rst``),
and the row is closed. The pins' reach from a router that starts from a
wired design is not answered: the ECO no longer starts from one.

6. Review of the stale flag and closed-batch change
===================================================

The change of the specification, sections 2.3, 2.6, 2.8 and 3.3, and of the
port interface, sections 4.2, 7 to 10, answers rows C1, C3, C4 and C8 of
section 3. Its parts and the failing case that each fixes are given in the
following table.

====  ==============================================  ==============================================
Row   Failing case                                    Change
====  ==============================================  ==============================================
C4    A ninth close after eight that fill a bank's    One stale flag per instrument in each bank
      pending-clear store waits for zero writes,      replaces the store. A close sets the flag and
      24 cycles after expiry.                         writes nothing. The first miss of the next
                                                      batch zeroes the instrument's other words in
                                                      SRAM cycles that its own miss leaves free.
C8    A close waits for its instrument's previous     The close no longer waits for allocation. A
      batch to be allocated, 99 cycles after expiry   closed-batch list of eight entries gives the
      with ``fill_ready`` low.                        open batch's first record in T+1.
C1    On-time closes four cycles apart starve the     The shortest batch length is 321 cycles, so
      order at P2 for good.                           an order that waits only for closes issues
                                                      within 320 cycles.
C3    An ENABLE that applies while the instrument's   The port interface, section 10, gives the
      close is presented has no stated outcome.       outcome of ENABLE 1 and ENABLE 0 against the
                                                      close, and the port timing to check it.
====  ==============================================  ==============================================

The change was reviewed by a reviewer with no part in it, from the
requirements and the change. The review was done by reading and with a
one-bank model of the reviewer's own, cycle by cycle under the access rules
of the specification, sections 2.3, 2.4 and 3.3, which checked one SRAM
access per cycle, every close read against a reference ladder, no
write-back to a stale instrument and no allocation without a free
zero-write entry. Over 100 seeds, three close rates and 20,000 cycles each
it found no failure, and two mutants of it (no zero write in a take cycle,
and a close that ignores ``read_stale``) failed. The RTL and the testbench
were not read in that review. No serious fault was found. The findings,
all in the documents, are given in the following table. Severity is judged
as in section 1.

====  ==============================================  ========  ==============================================  ========
ID    Failing case                                    Severity  Fix                                             Status
====  ==============================================  ========  ==============================================  ========
D1    The change removed the deviation record,        minor     The specification, sections 5.4 and 11, again   Fixed
      although a full outcome queue or a result                 records conditions 2 and 3 of the port
      waiting at ``res_data`` still holds a close               interface, section 9, as a deviation forced by
      with no other close waiting beyond 21 cycles.             finite storage under east back-pressure.
D2    The port timing of section 10 of the port       minor     The paragraph now names the outcome credit      Fixed
      interface left out the outcome credit, so a               and the order turn of a late close.
      bench built from it would predict an issue
      that the slice holds.
D3    The specification said a close stalls P2 and    minor     The specification, section 2.2, states that a   Fixed
      P0, and the port interface that a close in                close holds P0, P1 and P2 for its cycle, as
      A+2 delays a packet taken in A. The two                   the RTL does, which agrees with the port
      disagreed for a close in A+2.                             interface.
D4    One stale flag per ladder word was said to      minor     Corrected to 2,590 flops, 16 x (256 - 94) less  Fixed
      add 2,656 flops.                                          the two room flags.
D5    One cycle was said to be spare for a bus        minor     The specification, section 5.1, states that     Fixed
      station, but a close that expires in the                  the worst on-time close uses all 21 cycles, so
      cycle of the previous issue uses all 21. This             a station must replace an arithmetic stage.
      predates the change.
D6    An ENABLE that applies in the cycle in which    minor     The specification, section 2.7, states that     Fixed
      the timer takes the grant of its instrument's             the start wins and the grant writes no timer
      close had no stated precedence. If the grant              state. The RTL already behaved so, and an
      won, the timer would stay stopped.                        assertion in the timer now checks that such a
                                                                start loads its length and runs.
====  ==============================================  ========  ==============================================  ========

Two details of the RTL were settled after the review and were not part of
it. A miss looks up its stale flag in t+1 from its own registered address
and, with no older entry live, writes its first zero word in t+1 directly,
which keeps the flag lookup off the arriving update bus and gives the SRAM
cycles of the reviewed rule. The descriptor reads of T+1 use a kept copy of
``close_instrument``. Both are described in the specification, sections
2.3 and 3.3.

After the review, the config run of the testbench found the fault given in
the following table in the timer's close queue, which the review did not
cover. Severity is judged as in section 1.

====  ==============================================  ========  ==============================================  ========  ======================
ID    Failing case                                    Severity  Fix                                             Status    Covered by
====  ==============================================  ========  ==============================================  ========  ======================
Q1    ``res_ready`` is low for about 7,000 cycles     serious   An instrument keeps at most one entry in the    Fixed     config, both seeds.
      and the close of instrument 26 waits at the               ring and the head, live or stale, and an                  The grant assertion
      head. Instrument 27 is restarted by ENABLE                instrument that expires while its stale entry             fails in both with the
      several times after its expiry was queued,                is queued waits in the expired set until the              1-bit ticket
      and each restart leaves a stale entry. Each               entry leaves the head. The ``queued`` flag
      entry carried a 1-bit ticket that flipped on              alone then marks a live entry, and the ticket
      every push. When 26 issues, 27's last expiry              is removed. Stale entries take at most one
      enters again, the head drops two stale                    slot per instrument. An assertion checks that
      entries of 27 and takes a third, whose ticket             every grant is its instrument's newest entry,
      matches, as live. Instrument 27 then issues               with a live expiry (specification, section
      ahead of 28 and 29, which were queued ahead               2.7).
      of its real entry. Stale entries also filled
      the ring with far fewer than 16 closes
      waiting.
====  ==============================================  ========  ==============================================  ========  ======================

7. Review of the close queue change
===================================

The close queue dropped a stale entry only when it reached the head, one
per cycle, and kept an instrument with a stale entry out of the queue until
that entry left. The change, in the specification, section 2.7, and the
port interface, sections 9 and 10, answers the failing case given in the
following table.

====  ==============================================  ==============================================
Row   Failing case                                    Change
====  ==============================================  ==============================================
Q2    A close held at the head for a result credit    Each ring entry has a live flag, which a start
      issues in E-4 with eight stale entries behind   of its instrument clears. A free head takes the
      it, and the next close, expiring in E, gives    first live entry, and every stale entry ahead
      24 cycles (31 with 15 stale entries, 25 when    of it leaves in the same cycle. A restarted
      the last stale entry is its own instrument's).  instrument enters again while its stale
                                                      entries wait. The fourth latency condition of
                                                      the port interface is removed.
====  ==============================================  ==============================================

The change was reviewed by a reviewer with no part in it, from the
requirements, a description of the change and its RTL. The reviewer worked
the cases of the table below cycle by cycle, and ran them, with random runs
of 24 seeds and 300,000 cycles each under heavy restarts, in a testbench of
the timer alone (not part of the project). The reviewer also mapped the
timer alone to ASAP7 cells to compare logic depth. The sequencer was not
read. The findings are given in the following table. Severity is judged as
in section 1.

====  ==============================================  ========  ==============================================  ========  ======================
ID    Failing case                                    Severity  Fix or reason for none                          Status    Covered by
====  ==============================================  ========  ==============================================  ========  ======================
Q3    The first version kept an instrument out of     serious   The instrument is no longer kept out, so it     Fixed     close_pairs, phase
      the queue until its stale entry had left. A               enters in E-2 behind its stale entry, which               stale queue, own-entry
      held head is restarted in S = E-1 with seven              the head passes over in E. An instrument can              round behind a head
      stale entries and, last, one of the next                  therefore hold several stale entries, one for             restarted in E-1
      close's own instrument behind it. The stale               each restart behind a held close, and the
      entries leave in E, the close enters in E+1               model counts one ring place for each restart.
      and is presented in E+3, and an update miss
      in E+2 gives 22 cycles.
Q4    A full ring of 16 stale entries behind a head   serious   With the head free, a push is taken even if     Fixed     close_pairs, phase
      restarted in E-1. The ring empties in E, but              the ring is full, since at least the entry                stale queue, full ring
      the push of the next close is refused there               under the read pointer leaves.                            behind a head
      because the ring is full, so it is presented                                                                        restarted in E-1
      in E+3 and can give 22 cycles.
Q5    An assertion that a push never meets its own    minor     It holds after the fix of row Q3, which lets    Fixed     Assertions in the
      instrument at the head could not fail, since              such a push be made. Assertions now tie each              timer, run with
      the push mask excluded every instrument with              live ring entry to its instrument's queued                assertions on
      an entry. No check tied the live flags to the             flag, outside the head, and forbid two live
      queued flags.                                             entries of one instrument.
====  ==============================================  ========  ==============================================  ========  ======================

The cases that the reviewer worked and found correct after the fixes were a
held close granted in E-4 to E-1 with 8 or 15 stale entries (presented in
E, E, E+1 and E+2), the same with the next close's own stale entry, a head
restarted in S = E-2 to E+1 (presented in E+1 and E+2 for the two cycles
that count, 21 cycles at most with an update miss in E+1), a push in the
cycle of its own instrument's start into the ring and into the head, a
start in the cycle of the head load, entries that straddle the ring's wrap
with the first live entry on either side, a push in the cycle of a skip of
several entries, and the expiry order in the random runs, where every pass
was one that the port interface allows. The late inputs ``timer_start`` and
``close_grant`` reach no pointer, count, head or push term. Unbuffered and
unsized, the timer alone grew from 8,590 to 10,733 cells with the first
version, of which the decode that cleared the flags of passed entries took
about 1,736; the fix of row Q3 removes that decode.

Row Q3's fix gives up a property of row Q1: stale entries took at most
one ring place per instrument. Repeated restarts of one instrument behind a
held close can again fill the ring with its stale entries, and later closes
then wait in the expired set and drain by index. The config run now
judges one such pass on each seed, against none on the earlier RTL, and
the model finds each allowed by the rule of the port interface, section
10. The ticket fault of row Q1 cannot return,
because each ring entry carries its own live flag and no flag is shared
between entries.

8. Coverage
===========

The names in the last column other than sign-off checks and flow runs are runs
of the top-level testbench. The table names the case that each finding
needs. It records no result, because the bench and the sign-off runs record
their own.

Two cases that hold a close beyond its latency budget were found while the
budgets of the specification were derived, after the reviews of the plan. A
full outcome queue is now a condition of the latency bound in the port
interface, section 9. The other case, a run of closes that fills the
pending-clear entries, was narrowed by row I4, became row C4 of section 3
and is removed by the stale flags of section 6.

Every row of section 3 names its bench case. The sign-off runs hold the
latency bound under the conditions of the port interface, section 9. The
cases of rows C1, C4 and C8 are phases of the sign-off runs, and the only
listed miss is burst_rate (specification, section 11).

Row I5 names workload and rate_mix for the append queue, which both runs
load. The overlay of queued appends on an allocation read, which is part of
the same fix, cannot change a port (specification, section 3.4), so no run
can show it at work or show it failing.
