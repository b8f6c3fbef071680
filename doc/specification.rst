.. ===========================================================================
.. specification.rst : design specification of fba_slice
.. ===========================================================================

=================================
Traunsee-FBA slice: specification
=================================

The slice ``fba_slice`` runs frequent batch auctions for 64 instruments in
ASAP7 at 1.0 GHz. Orders and configuration packets arrive on the west edge.
Each accepted order is added to its instrument's price ladder, appended to its
order log and acknowledged. When an instrument's batch timer expires, the
uncross engine reads that instrument's ladder 16 ticks per cycle and picks the
clearing tick. The allocation engine then reads the closed batch from the log
and gives every order its fill. Batch results and fill records leave on the
east edge. The block is flat, with one clock ``clk`` and 22 SRAM macros. Its
size is given in section 9.1.

Everything visible at the ports is specified in *Traunsee-FBA slice: port
interface*, which this document cites by section and does not repeat. This
document fixes the micro-architecture, the budgets and the physical plan.

1. Design overview
==================

1.1 Function
------------

Each instrument has a ladder of 64 ticks above its base price, a ring of 64
log records and one open batch. An order is checked against the instrument's
band around the lit reference, converted to a tick, added to the bid or ask
quantity of that tick and appended to the ring. At a close the uncross engine
forms running supply and demand over the ladder, picks the tick of greatest
volume by the keys of the port interface, section 5.1, and hands an outcome
to the allocation engine. The allocation engine fills the batch's records by
price, size tier and time, as in the port interface, section 5.2, while the
instrument's next batch keeps filling.

1.2 Main sizes
--------------

The sizes below are fixed in the package ``fba_pkg`` and used throughout.

======================  ======  =================================================
Item                    Value   Reason
======================  ======  =================================================
Instruments             64      One slice of the 16 on the chip
Ticks per instrument    64      Ladder of one 6-bit tick field
Ladder banks            16      One tick lane per bank at uncross width 16
Order logs              4       Four words of a ring read per cycle
Ring records            64      16 words of four 64-bit records
Uncross width           16      Ticks per cycle (``UNCROSS_WIDTH``)
Close queue             16      Ring behind the head register, overflow waits
                                in the expired set
Ack FIFO                2       Plus the ack port register
Result queue            4       ``RESULT_DEPTH``, plus the res port register
Result credits          5       ``RESULT_DEPTH + 1``, the port register is a slot
Outcome queue           8       ``OUTCOME_DEPTH``
Credit counters         4 bit   ``CREDIT_BITS``, counts up to 15
Fill queue              4       Plus the fill port register
Append queue            4       Per order log
Stale flags             64      Per ladder bank, one per instrument
Zero-write entries      2       Per ladder bank
Closed-batch list       8       ``OUTCOME_DEPTH``, one per batch between its
                                close and the end of its allocation
Shortest batch          321     ``MIN_BATCH_LENGTH``, cycles (section 2.8)
Cache entries           2       Per ladder bank
Quantity                16 bit  Order field of the port interface, section 3.2
Aggregate quantity      24 bit  Ladder word field, 255 orders of 65,535 fit
Volume and totals       22 bit  64 records of 65,535 give 4,194,240 < 2^22
Imbalance               23 bit  Signed difference of two 22-bit sums
======================  ======  =================================================

Because a ring holds 64 records, a batch holds at most 64 orders, so the
22-bit volume, total and share fields can't overflow and the 8-bit order
counts of a ladder word reach at most 64. The uncross engine reads the
quantities of the ladder words only. The order counts of the clearing tick
are counted from the log records by the allocation engine (section 4.2).

2. Units and pipeline
=====================

2.1 Units
---------

The units are listed in the following table in data-flow order from west to
east. Every SRAM sits behind a wrapper (``sram_256x64``, ``sram_256x256``,
``sram_32x46``) that instantiates the macro as ``u_macro`` and a
``clock_gate`` as ``u_cg``.

=================  =========  ===================================================
Unit               Instances  Function
=================  =========  ===================================================
ingress_parser     1          West skid buffer, sequencer P0 to P2, instrument
                              flops, global configuration, credits, ack FIFO,
                              instrument table control, ladder sweep counter,
                              copy of the bank cache tags, request registers,
                              closed-batch list
batch_timer        1          64 expiry times on a shared time counter,
                              length generator, close queue
sram_32x46         2          Instrument tables, even and odd instruments
ladder_bank        16         Ladder bank with write-back cache, stale flags,
                              zero writes and output register
uncross_engine     1          Gather station, running sums, supply and demand
                              per tick, clearing tick, run bounds, result and
                              outcome records
order_log          4          Order log with append queue, write-combining
                              register and output register
allocation_engine  1          Outcome queue, two read passes, fills
fill_egress        1          Fill queue, result queue, east port registers
=================  =========  ===================================================

2.2 Sequencer
-------------

The sequencer has one slot per cycle, used by orders, configuration packets
and closes. Packets pass three stages, given in the following table.

=====  ======================================================================
Stage  Work
=====  ======================================================================
P0     Takes a packet from the skid buffer. Reads the instrument table at
       ``instrument[5:1]`` and the instrument's flops.
P1     Takes the table data. Forms ``tick = price - base``, runs the checks
       of the port interface, section 4.1, in order, and finds the size tier
       and the log position.
P2     Issues. An accepted order loads the update and append registers,
       advances the ring tail, adds a bid to the total buy quantity and
       writes its acknowledge. A configuration packet applies. A rejected
       packet writes its acknowledge only.
=====  ======================================================================

The sequencer follows these rules.

- An accepted order issues at P2 only when its bank is open, its log holds
  an append credit and the ack FIFO has room. Otherwise P2 holds, and P1 and
  P0 hold behind it. All three are registers of the sequencer (section 2.4).
- The update and the append leave P2 through the update and append
  registers, so a bank and a log see an order one cycle after it issues.
- A configuration packet holds P0 until it has applied at P2, so the packet
  after it sees its effect. Configuration packets therefore take three cycles
  each.
- The checks at P1 use the ring tail and live count forwarded from P2 for the
  same instrument, so that back-to-back orders take consecutive records and
  the RING_FULL and BUSY checks count every order ahead of them. The ring
  head is read at P0 and not forwarded, so these checks miss an allocation
  that ends in or after the cycle in which P0 takes the packet (port
  interface, section 4.1).
- While a close request holds both credits and waits only for the banks
  (section 2.3), P2 issues no order. This bounds the close's wait for update
  misses in flight (section 5.2). A close that waits for a credit does not
  hold orders, so they keep joining the open batch.
- After every close issue the order at P2 gets a turn (``order_turn``),
  which ends when that order issues or when P2 holds no order. During the
  turn a late close (section 2.3) that waits for the banks does not hold P2.
  The close that issues while the order still waits sets ``order_passed``,
  so it is the second close to pass that order. A late close that would be
  the third waits until the order has issued, as long as the order waits for
  nothing but its bank. A close that is not late always holds P2 and never
  waits for the turn. The turn lets an order pass a run of late closes
  after two of them. A run of on-time closes is bounded by the shortest
  batch length instead (section 2.8).
- In the cycle in which a close issues, every stage holds: P2 issues
  nothing, P1 does not pass its packet to P2, and P0 takes no packet,
  because the close uses the slot, the table port and the timer's single
  length draw. A packet therefore reaches P2 one cycle later for each close
  issued while it is in P0, P1 or P2.

2.3 Close issue
---------------

The timer presents the close at the head of its close queue (``close_req``),
and closes issue in the order of the queue (section 2.7). The close issues
in cycle T when all of the following hold:

1. no close read is in progress beyond cycle T+1, that is, the previous
   close issued in T-4 or earlier;
2. no update miss issued in T-2 or T-1, so that every miss has reached its
   add when the close arrives at the banks (``banks_settled``, section 2.4);
3. a result credit and an outcome credit are free (section 2.5);
4. a late close does not wait for the order turn of section 2.2.

A close does not wait for the banks to clear the ladder, because a close
only sets the stale flag of its instrument in each bank (section 3.3). Nor
does it wait for its instrument's previous batch. That batch keeps its own
outcome entry and ring range, and allocation stays in close order
(section 2.6).

Every term of the issue decision is a register of the sequencer or of the
timer, so the decision is a few gates on flags and no signal from the banks
or logs reaches it in the same cycle. ``close_req`` and ``close_req_late``
come registered from the timer. The first condition is a flag registered
from the issue history of the three cycles before T, and the second one
from the misses of the two cycles before T. The credit flags are registered
from the next values of the credit counters, so a credit returned in one
cycle can be used in the next.

The timer marks a request as late (``close_req_late``) when the close
expired before the previous close issued, so that an earlier close was
still waiting in its expiry cycle. The timer keeps the close time counter
of the last issue and compares the stamp of the head with it. A close that
expires in the cycle of the previous issue, or later, is on time, however
long the head register takes to load it after a grant or a stale head.
Every late close is therefore excluded from the latency bound by the first
condition of the port interface, section 9.

Lateness is judged on 7-bit times. A close that expired 111 cycles or more
(modulo 128) before the previous issue, or that reached the head 15 cycles
or more after it, is taken as on time. Such a close holds P2 while it waits
for the banks, which costs at most one order its turn. An on-time close is
never taken as late.

On issue the sequencer returns ``close_grant`` to the timer and loads the
close register, which drives ``close_valid`` and ``close_instrument`` to the
banks and the first part of the close descriptor to the uncross engine in
T+1. That part holds the instrument, the total buy quantity (read out and
cleared), the stamp and the batch number, and the batch number then steps
by one. The rest of the descriptor is read in T+1 from
``descriptor_instrument``, a copy of ``close_instrument`` that synthesis
must keep, so that the close broadcast to the banks drives none of these
reads. It reaches the uncross engine in T+2, with the base price from the
instrument table. It holds the lit reference from the flops,
the batch's first record ``close_start`` and its end ``close_tail``, as
given in the following table.

===============  =====  ======================================================
Field            Width  Value read in T+1
===============  =====  ======================================================
close_reference  6      ``reference[close_instrument]``
close_start      7      ``end`` of the youngest closed-batch list entry of the
                        instrument, else ``head[close_instrument]``
close_tail       7      ``tail[close_instrument]``
===============  =====  ======================================================

No order, REFERENCE packet or close changes these registers of the closing
instrument in T, so their values in T+1 are those of cycle T. Reading them
one cycle late takes 20 of the 58 bits of 64-way multiplexing off
``close_req_instrument``, among them the endpoint of the slowest setup path
of run route4 (``close_req_instrument`` to ``close_tail``). The total buy
quantity and the batch number stay in T, because the sequencer clears and
steps them in the issue cycle. Their multiplexers are as deep as the one
for the tail, so the issue path loses load but not depth.

2.4 Batch membership and the order of updates and closes
--------------------------------------------------------

An order belongs to the batch that is open when P2 issues it, and its
acknowledge carries that batch number. Orders held at P2 during a close issue
later and join the next batch. The ladder must count each order in the same
batch as its log record, so updates and closes reach the banks in sequencer
order:

- A close arrives at the banks in T+1 and reads its four groups in T+2 to
  T+5. It issues only when no update miss issued in T-2 or T-1, so every
  miss has reached its add by T+1 and every update issued before the close
  is in the cache or the SRAM when its group is read.
- The sequencer issues no order in T+1 to T+4. An order issued after the
  close reaches its bank in T+6 or later, after its word has been read, and
  joins the next batch.

An order therefore never issues in T to T+4, which is part of the cost of a
close in section 6.

The sequencer knows when each bank can take an update without any flag
from the bank. It keeps a copy of every bank's two cache tags, their valid
bits and the replacement bit, and updates the copy in issue order exactly
as the bank updates its own tags: an update that misses fills the victim's
tag, a hit or a miss sets the replacement bit, and a close clears the valid
bit of every tag of its instrument. The sequencer therefore knows at issue
whether an update hits or misses. A bank is open for the next issue unless
a miss was issued to it in one of the three cycles before, or a close in one
of the four cycles before. The bank checks with an assertion that no update
or close arrives while it is busy, and a copy that went astray would trip it
in simulation. Hits to one bank can issue in every cycle.

Each order log returns a credit (``app_credit``) one cycle after an entry
leaves its append queue. The sequencer starts with four credits per log,
spends one per append and issues an append only while it holds one, so an
append always finds room. A credit is held for at least four cycles, from
the issue to the cycle after the return.

2.5 Credits
-----------

Before a close issues, it reserves one entry of the result path and one entry
of the outcome queue, so that neither can overflow while the east ports are
held. The credits are given in the following table.

=========  =====  ===========================================  ==========================
Credit     Count  Returned when                                Round trip, res_ready high
=========  =====  ===========================================  ==========================
Result     5      ``res_pop``, the cycle after the result is   19 cycles
                  taken at the res port
Outcome    8      ``outcome_pop``, when allocation frees the   Depends on batch size
                  outcome entry
=========  =====  ===========================================  ==========================

The result counter starts at 5 and the outcome counter at 8, both
``CREDIT_BITS`` (4) wide.

A result credit is taken in T, the result leaves the uncross engine at the
end of T+16 and, with the result queue empty, is loaded straight into the
res port register, so it is at the port in T+17 (section 5.1). ``res_pop``
is registered in T+18 and the credit can be used again in T+19. Closes are
at least four cycles apart, so at most five results are in flight with
``res_ready`` high, and a close never waits for a result credit. The five
credits are ``RESULT_DEPTH + 1``, because the res port register holds one
result beyond the four queue entries. The queue and the port register
therefore hold every result that a credit admits, also while ``res_ready``
is low.

An outcome entry is held from T until allocation has finished the batch,
which is the cycle in which its last fill enters the fill queue (section
4.2), and the credit can be used again in the next cycle. Allocation gives
one fill per cycle, so a batch of n orders holds the allocation engine for
at least n cycles. A close that finds all eight outcome entries in use is
held, and the port interface, section 9, excludes this case from the
latency bound.

2.6 Instrument state
--------------------

Per-instrument state that the sequencer reads every cycle is kept in flops,
as given in the following table.

==================  =====  ============  ======================================
Register            Width  Reset value   Use
==================  =====  ============  ======================================
written             1      0             A TABLE packet has been accepted
enabled             1      0             Orders are accepted
reference           6      32            Lit reference tick
batch               16     0             Number of the open batch
head                7      0             First live record of the ring
tail                7      0             Next free record of the ring
total_buy           22     0             Bid quantity of the open batch
==================  =====  ============  ======================================

The 64 instruments take 3,840 flops. The lit reference is kept here and not
in the instrument table, so a REFERENCE packet is accepted at any time and
applies at P2. The close reads the reference in T+1, and because no
REFERENCE packet applies in T, this is the reference in force in the issue
cycle.

An instrument can have several closed batches that are not yet allocated
besides its open batch, so the ring holds ``[head, tail)`` as a sequence of
batch ranges. The ring's live count is ``tail - head`` in 7 bits and counts
the records of every one of them, so RING_FULL and BUSY (port interface,
section 4.1) cover the closed batches too. The ring is full at 64. The
first record of the open batch is the end of the instrument's youngest
closed batch that is not yet allocated, or ``head`` if there is none.

The sequencer finds that record in a closed-batch list, which holds one
entry for every batch from its close to the end of its allocation, in close
order. Its registers are given in the following table.

==================  =====  ============  ======================================
Register            Width  Reset value   Use
==================  =====  ============  ======================================
closed_instrument   6 x 8  -             Instrument of the entry
closed_end          7 x 8  -             Ring end of the batch (its tail)
closed_write        3      0             Next entry to fill
closed_read         3      0             Oldest entry, the batch that
                                         allocation works on
closed_count        4      0             Live entries, 0 to 8
==================  =====  ============  ======================================

The list takes 114 flops. An entry is filled in T+1 of every close, with
``close_instrument`` and the tail read in that cycle, and the oldest entry
is freed in the cycle of ``alloc_done``, when the sequencer also sets
``head[alloc_instrument]`` to ``alloc_end``. Allocation finishes batches in
close order, so ``alloc_instrument`` and ``alloc_end`` always equal the
oldest entry, which an assertion checks. The list never overflows, because
a close holds an outcome credit from T until ``outcome_pop``, which comes
in the same cycle as ``alloc_done``, and there are eight credits.

In T+1 the list is searched for ``close_instrument`` over the entries that
were live at the start of T+1. The youngest match, counted back from
``closed_write``, gives ``close_start``. Without a match ``close_start`` is
``head[close_instrument]`` read in T+1, which already includes an
``alloc_done`` of cycle T. An ``alloc_done`` in T+1 frees its entry only at
the end of T+1, so the search still finds it, and its end equals the head
that the same cycle writes. The entry of the close itself is filled at the
end of T+1 and is not searched.

2.7 Batch timer
---------------

The timer keeps a 12-bit expiry time for each instrument and compares every
running timer with one shared time counter. A timer started in cycle S with
length L expires in cycle S + L, where S is the cycle in which an ENABLE
packet applies at P2 or the cycle in which the instrument's close issues.
The drawn length is added to the time counter four cycles after S, and the
stored expiry allows for that delay. Lengths stay below 4,096 cycles, so a
12-bit match can't come early. The low seven bits of the expiry time are
the close stamp (port interface, section 7.1).

The close queue is a 16-entry ring behind a head register, and the close
request is registered from the head. An entry holds an instrument number.
Expired instruments enter the queue one per cycle. Instruments that expired
in an earlier cycle and are not queued yet (the expired set) go first, and
only when that set is empty does an instrument that expires in this cycle
enter. Within either group the lowest instrument index goes first. An
instrument that finds the ring full stays in the expired set, so the ring
needs far fewer entries than there are instruments.

A timer start (an ENABLE, below) cancels a queued expiry by clearing the
instrument's ``queued`` flag and leaves its entry in the queue as a stale
entry. Each ring entry carries a live flag, which the start also clears in
the next cycle. In a cycle in which the head is empty or leaves, the head
loads the first live entry in ring order, and every stale entry ahead of it
leaves the ring at the same edge. With no live entry in the ring, every
entry leaves, and a close pushed in that cycle goes straight to the head.
A stale entry therefore never holds the head, and a live close behind any
number of stale entries reaches the head in the cycle after the head
frees. The search is a rotate of the 16 live flags by the read pointer and
a find-first, all from registers. A restarted instrument enters the queue
again at its next expiry, whether or not its stale entries have left. An
instrument has at most one live entry, and the live flags, not its
``queued`` flag, tell its stale entries from the live one. When the head
is free, a push is taken even if the ring is full, because at least the
entry under the read pointer leaves in that cycle.

Closes therefore leave in expiry order while the waiting closes come from
one expiry cycle, which is the case for every close that meets the
conditions of the port interface, section 9. Once the expired set holds
instruments of several expiry cycles, it drains by index alone, and a
close can pass one that expired earlier.

Stale entries hold ring room until a head load passes over them, one for
each restart of a queued close. A stale entry stays only behind a live
close, so behind a close held at the head, as when it waits for a credit
(section 2.5), the ring can be full while fewer than 16 closes wait, and in
the extreme it holds 16 stale entries. Expired instruments then wait in
the expired set and drain by index once room frees. The port interface,
section 10, leaves free the order between closes whose timers expire in
one cycle, so verification may rely on the lowest-index rule only for
closes that wait in the expired set.

The match is taken three cycles before the expiry, one cycle to register
the match, one to load the head and one to register the request. The
request therefore rises in the expiry cycle itself, and a close that finds
the sequencer free issues in that cycle, so a batch lasts exactly its drawn
length. The timer presents the head whatever the state of the instrument's
earlier batches (section 2.3). The timer takes ``close_grant`` one cycle
after the close issues, so that the issue logic in the sequencer does not
reach the queue. The head keeps the granted instrument until then, and the
request stays low for two cycles after each grant, which costs nothing
because closes are at least four cycles apart. For a close issued in T the
head is dropped in T+1 and the first live entry loaded, which is at the
head in T+2 and presents its request in T+3, however many stale entries
stood ahead of it. The head is free in T+1, so a push in T+1 is taken even
into a full ring. An instrument pushes in E-2 at the earliest, E being its
expiry cycle, because that is the cycle of its registered match. The length
of the next batch is drawn in the issue cycle T itself if the instrument is
enabled in T, and otherwise the timer stops. The grant taken in T+1 only
drops the head and clears the instrument's queued flag, and it writes no
timer state.

An accepted ENABLE with enable 1 starts the timer only of an instrument that
is disabled, and it starts it in the cycle S in which it applies at P2
(``timer_start``). The close issue takes the slot ahead of P2, so a close
and an ENABLE never apply in one cycle, and an ENABLE never delays a close.
Where the ENABLE meets the instrument's close, the outcome depends only on
whether the close issued before S:

- Close issued in T < S. The batch closed in T. The instrument was
  disabled at the grant, so the timer stopped there without a draw. The
  ENABLE finds a stopped timer and starts it, so the next batch runs for
  the length drawn in S and expires in S + L.
- No close issued before S. The timer restarts, the pending expiry is
  cancelled and no close issues for it, and the open batch stays open and
  expires in S + L. This holds in every state of the expiry: timer still
  running, match taken in S-3 to S-1, expired and waiting, queued, at the
  head, or presented with ``close_req`` high and held by a condition of
  section 2.3.

The timer implements the second case as follows. In S the start clears
``running`` and ``waiting`` and keeps a match of S out of ``expired``, in
S+1 it clears ``queued``, so the queue entry goes stale, and
``head_request`` is low in S, so ``close_req`` is low from S+1. If the entry
is at the head, the head drops it in S+1, because the start comes too late
in S to steer the queue, and the first live entry behind it is at the head
in S+2 and presented from S+3. Otherwise its live flag clears in S+1, and
no head load takes it. An ENABLE with enable 0 only clears ``enabled``. A
close granted before it therefore reloads the timer, and the next batch
closes once more and stops its timer at that grant. A close granted after
it stops the timer at once.

A timer start wins over a grant of the same instrument in the same cycle.
This happens when the ENABLE applies in S = T+1, the cycle in which the
timer takes the grant of a close issued in T. The grant writes no timer
state, so the timer runs on the length that the start draws in S and the
next batch expires in S + L. An assertion in the timer checks that such a
start loads its length four cycles later and leaves the timer running.

Lengths come from a 32-bit Galois LFSR with taps ``0x80200003``. The register
shifts right and is XORed with the taps when bit 0 was 1. A draw uses the
register's current value and advances it once::

    length = min + ((lfsr[15:0] * (max - min + 1)) >> 16)

At most one length is drawn per cycle, because ENABLE and a close both use
the sequencer slot. The draw passes four register stages (operands, partial
products, scaled offset, expiry time).

2.8 Forward progress of orders
------------------------------

A configuration packet or a rejected packet at P2 waits only for ack room
and for a cycle without a close issue, and closes issue at least four
cycles apart. An accepted order also needs its bank open, and a bank is
closed to orders in the four cycles after every close issue (section 2.4).
A close that can issue takes the slot ahead of P2, and any other close that
waits holds P2 only while it waits for the banks. An accepted order that
holds its log credit and ack room therefore issues in the first cycle X in
which no close issues and none issued in X-4 to X-1.

Closes whose issues follow each other by at most five cycles form a run,
and the order issues five cycles after the last close of the run in
progress. Two closes of one instrument in a run are at least one batch
length apart, because the timer restarts at the issue of a close, and no
ENABLE or RANGE packet applies while the order holds P2. A run of 65
closes lasts at most ``5 x 64 = 320`` cycles and must contain two closes of
one instrument, so a shortest batch length of ``MIN_BATCH_LENGTH = 321``
cycles limits every run to 64 closes, or to n closes when only n
instruments have a running or expired timer.

Let A be the first cycle in which the order at P2 holds its log credit and
ack room and no earlier miss still holds its bank. Nothing but the order
can issue to a bank or a log while it waits, so these stay true. The
closes that keep it waiting issue from A-4 on, the first no later than A
and each at most five cycles after the one before. The order
therefore issues by ``A + 5 x 64 = A + 320``, or by A + 5n with n
instruments timed. The bound holds for on-time and late closes alike and
moves no close's issue, so every close keeps the latency of section 5.1.
The order turn of section 2.2 shortens the wait behind late closes and is
kept. Each configuration packet behind the order then applies within
three cycles of the packet ahead of it, plus one cycle for each close
issued meanwhile.

The bound rests on the shortest length because no rule can let the order
issue ahead of a close that is ready without breaking the latency bound.
After a close issued in I, an order can issue in I+5 at the earliest. If
it misses, condition 2 of section 2.3 keeps the next close out until I+8,
and a hit still takes the slot in I+5. Seven instruments at a batch length
of 25 cycles close four cycles apart for good, each expiring one cycle
after the previous issue and issuing three cycles after its expiry, with
its result 20 cycles after expiry and no other close waiting. An order
that went first would delay such a close to I+8 (24 cycles) after a miss or
to I+6 (22 cycles) after a hit.

The RANGE check rejects a shortest length below 321 with BAD_CONFIG (port
interface, section 4.2). The reset range of 1,024 to 4,095 cycles is above
it.

3. Memories
===========

3.1 Address maps
----------------

The three memories are mapped as given in the following table.

================  ================  =====  ================================================  ==============================
Memory            Macro             Count  Index                                             Word
================  ================  =====  ================================================  ==============================
Ladder bank       fakeram_256x64    16     bank = (tick + instrument) mod 16,                One tick, section 3.2
                                           address = {instrument, tick[5:4]}
Order log         fakeram7_256x256  4      word = r[5:2], log = (word + instrument) mod 4,   Four records, lane l at
                                           address = {instrument, word[3:2]}, lane = r[1:0]  bits [64l+63:64l]
Instrument table  fakeram_32x46     2      table = instrument[0],                            Base price and band
                                           address = instrument[5:1]
================  ================  =====  ================================================  ==============================

Close group g (0 to 3) covers ticks 16g to 16g+15. Lane k of group g comes
from bank ``(k + instrument) mod 16``, so instruments that trade at the same
tick use different banks, and the gather station rotates the lanes back. A
ring of 64 records is striped word by word over the four logs, so four
consecutive words lie in four different logs and are read in one cycle.

3.2 Word layouts
----------------

The ladder word is given in the following table.

==========  ===========  ==========================================
Field       Bits         Meaning
==========  ===========  ==========================================
buy         [63:40]      Bid quantity at the tick
sell        [39:16]      Ask quantity at the tick
buy count   [15:8]       Bids at the tick
sell count  [7:0]        Asks at the tick
==========  ===========  ==========================================

The log record (``log_record_t``) is given in the following table.

=========  ===========  ==========================================
Field      Bits         Meaning
=========  ===========  ==========================================
handle     [63:32]      The order's tag
side       [31]         0 buy, 1 sell
reserved   [30]         0
tick       [29:24]      Ladder tick
quantity   [23:8]       Order quantity
tier       [7:6]        Size tier at acceptance
reserved   [5:0]        0
=========  ===========  ==========================================

The instrument table word is given in the following table.

=========  ===========  ==========================================
Field      Bits         Meaning
=========  ===========  ==========================================
reserved   [45:30]      0
band       [29:24]      Band in ticks
base       [23:0]       Base price
=========  ===========  ==========================================

3.3 Ladder bank
---------------

Each bank keeps a two-entry write-back cache of ladder words, one stale flag
per instrument, two zero-write entries and an output register. An update
that hits a cached word is registered with its entry, side and quantity, and
is added into the entry in the following cycle. The add therefore sees only
registers, and the update port bus stays off its carry path. A bank takes
one hit per cycle, and a hit in the cycle after another on the same word adds
into the sum that the first has just written. An update that misses passes
four states, given in the following table, and the bank takes no other
update until the last of them, so a bank takes at most one miss in four
cycles.

=====  ==============================================================
Cycle  Miss state
=====  ==============================================================
t      Update taken, address compare misses both entries
t+1    SRAM read of the word, skipped when the instrument is stale
t+2    Write-back of the victim, fill of the entry with the word read
       (or with zero)
t+3    Add of the update into the entry
=====  ==============================================================

The victim is a free entry, else the least recently used one. Every valid
entry is dirty, because each fill is followed by its add, so a miss into a
full cache always writes back. A miss therefore uses the SRAM for one or two
cycles, and the bank takes the next update in t+4 at the earliest.

A close does not clear the ladder words of its instrument. It sets the
instrument's stale flag instead, and a stale instrument's words read as
zero until the bank has made its SRAM words valid again. The bank does
that when the next batch first touches the instrument, with zero writes
that fit in the free SRAM cycles of that update's own miss. The registers
for this are given in the following table.

===============  =====  ===========  ==========================================
Register         Width  Reset value  Use
===============  =====  ===========  ==========================================
stale            64     0            Instrument's SRAM words are not valid and
                                     read as zero
zero_instrument  6 x 2  -            Instrument of a zero-write entry
zero_mask        4 x 2  0            Words of that instrument still to be
                                     zeroed, an entry is live while nonzero
zero_oldest      1      0            Entry whose words are written first
read_stale       1      -            Stale flag of the closing instrument in C
miss_zero        1      -            Stale flag of the missing word's
                                     instrument in t+1
===============  =====  ===========  ==========================================

Every read sees the newest value of a word, in this order of precedence:

1. a cached word on an address match;
2. zero, if its instrument is stale;
3. the SRAM.

The flags change as follows.

- A close that arrives in cycle C (T+1 for a close issued in T) loads
  ``read_stale`` with the instrument's flag in C, sets the flag and clears
  the zero-write entry of the instrument, if there is one. It reads group g
  in cycle C+1+g, from a cached copy, which it takes and invalidates
  without a write-back, else as zero if ``read_stale`` is set, else from
  the SRAM. A stale read uses no SRAM cycle.
- An update that misses looks up its instrument's flag in its second
  cycle t+1, from its own registered address, so that no flag lookup sits
  on the arriving update bus. It loads ``miss_zero`` with the flag, skips
  its SRAM read and fills its entry with zero if the flag is set. If the
  instrument is stale and has no zero-write entry, the miss allocates one
  in t+1 with the other three words of the instrument in ``zero_mask``.
  When no older entry is live, t+1 writes the first of them at once and
  the entry keeps the other two, so the SRAM cycles are those of an entry
  taken in t. If the instrument already has an entry, the miss takes its
  own word out of the mask, because that word is now in the cache. The
  flag can change between t and t+1 only when the instrument's own entry
  drains in t, and its words are then valid, so the read in t+1 goes to
  the SRAM.
- Each SRAM cycle that no sweep, close read, miss read or write-back uses
  writes zero to one word of the oldest live entry, lowest word first. When
  an entry's mask becomes empty, by a zero write or by a miss, the entry is
  freed and the instrument's stale flag is cleared in the same cycle. A
  close in the same cycle sets the flag, and the set wins.

While an instrument is stale, every one of its words that is not cached
reads as zero, whether or not its zero write has been done. Once the flag
is clear, every uncached word of the instrument holds its value in the
SRAM. A cached word is never read from the SRAM, so a word that entered
the cache from zero needs no zero write.

The zero writes always finish in time. A write-back must not write a word
of a stale instrument, because a later read would then take the zero of
the flag over the new value. Every write-back falls in the third cycle
(t+2) of a miss, and the first cycle t of that miss, like every cycle in
which an update is taken, uses no SRAM and can write zero. A miss of a
stale instrument leaves t+1 free (its read is
skipped) and t+3 free (the add), so it writes at least two of its at most
three words there. A close can arrive in t+3 at the earliest and read in
t+4 to t+7, and the next update is then taken in t+8 at the earliest. At
most one word is therefore left over when the next update is taken, and
that cycle writes it, before the next write-back. Two assertions check
this: no write-back to a stale instrument, and no allocation without a free
entry.

The second zero-write entry is never allocated. A miss allocates in t+1,
and entry 1 is taken only when entry 0 is still live then. Entry 0 was
allocated in t0+1 of an earlier miss with two words, because no other
entry was live and t0+1 wrote one word at once. Cycle t0+3 writes another,
since it is the add and no close can read yet (a close arrives in t0+3 at
the earliest), so at most one word is left in t0+4. The next update is
taken in t >= t0+4, and that cycle uses no SRAM and writes the left-over
word, so entry 0 has drained before t+1. The logic of entry 1, and with it
the stale flag clear at its drain, therefore never changes a port. This
rests on the update and close timing that the sequencer keeps (section
2.4) and that the bank's assertions check in simulation, so it is not a
proof for the whole slice. A k-induction proof of the bank alone, which
took the bank's assertions on its update, close and sweep inputs as
assumptions, found entry 1 never live,
and a probe in the twelve sign-off runs of commit ``c8e5db4`` counted
26,121 allocations, none of them in entry 1. Neither is kept in the
repository.

A stale flag costs no cycle of a close, so a close never waits for the
banks to clear the ladder. Closes of any number of instruments, any number
of cycles apart, find their banks ready. A close of an instrument whose
flag is still set from its previous close reads four zeros without the
SRAM.

The bank sends no ready flag for updates or closes, because the sequencer
models its busy cycles (section 2.4). Assertions in the bank check that an
update arrives only when no miss is in progress and no close reads, and that
a close arrives only when no miss still uses the SRAM or fills the cache and
no read goes on beyond that cycle. The registered outputs of the bank are
given in the following table.

================  ========================================================
Signal            High when
================  ========================================================
``rd_valid``      Group g word in the output register, cycle C+3+g
================  ========================================================

After reset the banks write zero to all 256 addresses in parallel, one per
cycle, before ``ord_ready`` first rises.

3.4 Order log
-------------

Each log keeps a four-entry append queue (``APPEND_DEPTH``), a
write-combining register (address, 256-bit word, valid, dirty) and an
output register. The queue takes one append per cycle. It gives no ready
flag, because the sequencer issues an append only with a credit, and each
entry that leaves the queue returns its credit through ``app_credit``
(section 2.4). Its head is served in order, as given in the following
table. The macros have no write mask, so a
word is always written whole.

========================================  ===========  ===========
Head append                               Head cycles  SRAM cycles
========================================  ===========  ===========
To the combining register's word (merge)  1            0
To another word, fresh (lane 0)           1 or 2       0 or 1
To another word, with a read              2 or 3       1 or 2
========================================  ===========  ===========

A head append to another word first writes the combining register back if
it is dirty, which it is after any merge or fill. It then either starts from
a zero word or reads the word, and the record is merged into the new word in
the following cycle. The queue lets P2 go on issuing while a log works
through misses, until it has spent the log's four credits.

An append to lane 0 skips the read (``app_fresh``) only when the ring holds at
most 60 live records before the append. Lanes 1 to 3 of that word then hold
records ``tail+1`` to ``tail+3``, which are live only when the live count is
61 or more. Otherwise the append merges into the word read from the SRAM, so
no live record of a wrapped ring is overwritten.

Allocation reads take the SRAM before append work. A read issued in cycle t
returns in t+2 and holds every append taken before it. Each lane comes from
the newest queued append of the same word and lane, else from the combining
register on an address match, else from the SRAM.

Every record of a closed batch has left its log's append queue before the
batch's first allocation read. A queued append that a read lays over its
word is therefore a record of the open batch. It lies outside
``[head, tail)`` and is masked by the allocation (section 4.2), and the
overlay of queued appends never changes a port. The following steps show
this for a close issued in cycle T.

- The batch's last order issues in T-1 at the latest (section 2.2), so its
  append reaches the log in T with at most three appends queued ahead of it.
- An append needs at most three head cycles (table above). A head cycle that
  uses the SRAM waits while an allocation read holds it, and any other head
  cycle goes ahead, so every cycle without an allocation read advances the
  head. The four appends have left after twelve such cycles.
- The outcome reaches the outcome queue at the end of T+16 (section 5.1).
  The allocation engine takes it in T+17 at the earliest, and the batch's
  first read issues in T+18 or later.
- In the 17 cycles before the batch's first read, which are T+1 to T+17
  when the batch is taken at once, the allocation engine reads in at most
  four cycles. Pass 1 reads one beat per cycle. Pass 2 reads a beat only
  after the previous beat has left the buffer, which takes at least 13
  cycles for any beat but the last. A batch's last read comes at least six
  cycles before the next batch's first read. The most reads therefore come
  from two batches of one beat each, in T+4, T+5, T+11 and T+12.

The queue thus gets at least 13 free cycles before the first read, one more
than its four appends need. The overlay stays in the RTL as a guard, because
a path from close to allocation one cycle shorter would make it reachable.

3.5 Instrument table
--------------------

Each table holds the base price and band of 32 instruments. A TABLE packet
writes its entry at P2 and is accepted only while the instrument's ring is
empty, so the base price can't change under a batch that holds orders. P0
reads the entry for every order, and a close reads it in T for the result
price. The tables are not cleared at reset.

4. Uncross and allocation
=========================

4.1 Uncross
-----------

The gather station registers the 16 words of group g in T+5+g, for a close
issued in T, and rotates the lanes into tick order. It takes the two 22-bit
quantities of each ladder word, so the gather bus is 16 lanes of 44 bits. Supply ``S(p)`` is the running sum of asks at ticks up
to p. Demand ``D(p)`` is the batch's total buy quantity less the running sum
of bids below p, so one ascending pass over the four groups suffices. For
each tick the engine forms the volume ``min(S, D)``, the imbalance ``S - D``
and the distance to the reference, then keeps the best tick by the keys of
the port interface, section 5.1.

The running sums within a group are formed in carry-save steps ahead of one
carry-propagate adder per lane, in two stages (within each quad of lanes,
then across the quads). The next stage adds the running supply and demand
of the earlier groups and registers ``S`` and ``D`` for every tick. The
running values are themselves one adder deep, so the loop from one group to
the next holds a single adder. The stage after forms ``S - D`` and ``D - S``
side by side, and the sign of the first picks the volume and the
imbalance. No stage therefore subtracts two full sums in series behind a
carry-save step. Every adder of these stages is a Kogge-Stone adder that
synthesis keeps as a module of its own, so that its depth does not depend
on the logic around it.

Volume is non-decreasing and then non-increasing over the ticks, because
supply only rises and demand only falls, so the ticks of greatest volume form
one run. The engine reports its first tick ``lo`` and last tick ``hi``. Its
register stages are counted in section 5.1.

The outcome record (``outcome_t``, 144 bits) that goes to the allocation
engine is given in the following table.

==========  =====  ==========================================================
Field       Width  Meaning
==========  =====  ==========================================================
instrument  6      Instrument
batch       16     Batch number
head, tail  7, 7   Ring range of the batch
lo, hi      6, 6   First and last tick of greatest volume
volume      22     Greatest volume ``Vmax``
share_sell  22     ``Vmax - S(lo - 1)``, rationed to asks at ``lo``
share_buy   22     ``Vmax - D(hi + 1)``, rationed to bids at ``hi``
price       24     Clearing price
tick        6      Clearing tick
==========  =====  ==========================================================

4.2 Allocation
--------------

The allocation engine takes one outcome at a time. Pass 1 reads the batch's
words four per cycle, one from each log, and forms per-tier totals of the
asks at ``lo`` and the bids at ``hi``. Records outside ``[head, tail)`` are
masked. For tier t of a side with share A and per-tier totals Q, the amount
available to the tier is::

    avail(t) = min(Q(t), max(0, A - (Q(t+1) + ... + Q(3))))

Pass 1 beats pass through the pass-2 buffer, one per cycle, so the tick
compares and the per-tier sums fall in separate cycles. The per-tier sums
are kept as carry-save pairs, and each remainder is formed from a pair with
one parallel-prefix adder. Pass 1 also counts the batch's bids and asks at
the clearing tick, 16 records per beat, for the buy and sell counts of the
fill records. The count is the same as the ladder's order count at that
tick, because every accepted order adds one to the ladder and one record to
the ring.

Pass 2 reads the words again and gives each record its fill in ring order.
Asks below ``lo`` and bids above ``hi`` fill in full. A record at its side's
rationed tick takes the smaller of its quantity and what is left of its
tier's amount. Other records fill 0. Fills go into the fill queue one per
cycle while ``fill_room`` is high (at least two of its four entries free).
``fill_room`` is registered, so a fill enters only when the queue held at
most two in the cycle before. With ``fill_ready`` low the queue therefore
stops at three entries behind the port register, or at four when the last
two fills enter in consecutive cycles. In the cycle in which the batch's
last fill enters the queue, the engine signals ``alloc_done`` with the
batch's tail as the new ring head and pops the outcome entry. An empty batch
is finished in the cycle after it reaches the head of the outcome queue,
whatever the state of the result port.

5. Latency
==========

5.1 Budget
----------

The latency of a close is counted from its expiry cycle E, whose close time
counter value is the stamp, to the first cycle in which ``res_valid`` is high
with its result. It must not exceed 21 cycles under the conditions of the
port interface, section 9. The close issues in T = E + w, where w is its
wait. The uncross engine hands the result to the fill egress and the outcome
to the outcome queue at the end of T+16. Each step of the following
table is a register stage, and the last column gives the cycle in which the
stage holds group 3.

===============================================  ======  ==========
Step                                             Cycles  Group 3 in
===============================================  ======  ==========
Wait for a close still reading, worst case       3
Close issue in the sequencer slot                1       T+1
Close register (broadcast and descriptor)        1       T+2
Bank reads of four groups, with macro access     4       T+6
Bank output register                             1       T+7
Gather station and lane rotation                 1       T+8
Running sums within the group                    2       T+10
Supply and demand per tick                       1       T+11
Volume, imbalance and distance                   1       T+12
Best of 16 ticks and run bounds                  2       T+14
Best across groups                               1       T+15
Result format (price = base + tick)              1       T+16
Res port register, result queue empty            1       T+17
Total                                            20
===============================================  ======  ==========

Without a wait the result is at the port 17 cycles after expiry. A close that
expires just after another has issued waits at most three cycles, which gives
20 cycles against the bound of 21. A close that expires in the very cycle in
which the previous close issues waits four cycles and gives 21. The timer
treats it as on time (section 2.3), so it holds P2 and meets the bound. The close register and the stage for
supply and demand per tick each added a cycle to the earlier plan of 19.
One of these was paid for by loading a result straight into the res port
register when the result queue is empty, which the conditions of the bound
make the normal case. The worst on-time close, which expires in the cycle
of the previous issue, uses all 21 cycles, so no cycle is spare. Any bus
station that the routed design proves necessary must be paid for by
removing a stage of arithmetic. At uncross width 8 the reads and the worst
wait each grow by four cycles, to 28 cycles against a bound of 25, so width
8 is accepted only with a budget that closes.

5.2 Waits
---------

The three-cycle wait covers the following cases.

- A close still reading holds the next close until T+4 of the earlier one.
- An update miss in flight holds a close until the miss reaches its add. A
  miss issued in E-1 reaches its bank in E and adds in E+3, so the close
  issues in E+2 at the latest and arrives in E+3, because P2 issues no order
  while the close waits for the banks. No miss issues while a close reads,
  so the two waits do not add.
- With ``res_ready`` high from the expiry, a close that finds all five
  result credits in use gets one by E+2, because the oldest result has
  then reached ``res_data`` by E and is taken there (section 2.5). The one
  exception is a close issued in E that took the fifth credit, and that
  close holds the next one to E+4 anyway. An update miss issued during a
  credit wait holds the close two more cycles, to E+4 at most.
- A close can enter the close queue from E-2 and be presented from E
  (section 2.7). Stale entries ahead of it cost no cycle, because the head
  passes over them, and stale entries of its own instrument do not keep it
  out. With no other close waiting, a close behind a held close that
  issued in T is presented from T+3, and the spacing of closes keeps it to
  T+4 anyway.
- A head that goes stale is dropped in the cycle after the ENABLE applies
  (cycle S), so a close behind it is presented from S+3, and a close that
  enters in S+1, with a full ring of stale entries, too. The close that
  the ENABLE cancels is taken to wait up to and including S (port
  interface, section 9), so a close that expires in E = S+1 is presented
  from E+2, and with the waits above it issues by E+4 at the latest,
  which gives 21 cycles (section 5.3 measures 19). A close that expires in
  E = S+2 or later waits at most as long as any other.
- A close that is not late keeps its hold on P2 and never waits for the
  order turn (section 2.2), so the turn never adds to its wait. A late close
  expired before the previous close issued, so the first condition of the
  port interface, section 9, excludes it from the bound.

A close waits neither for the banks to clear the ladder nor for its
instrument's previous batch to be allocated (section 2.3), so no other wait
enters the budget.

5.3 Measured latency
--------------------

The workload run of the testbench (reset batch range, 64 instruments,
orders offered every cycle) measures the latency of every close that met the
conditions of the port interface, section 9. Over 601 such closes the
greatest latency was 19 cycles (``close_to_result_max_cycles``). The run was
the sign-off bench check on the current RTL. The close_pairs run, which
issues pairs of closes one to eight cycles apart, also gave at most 19
cycles over 135 counted closes, and its late-close phase, in which a third
close expires from one cycle before to four cycles after the second close
issues, held every counted result within 21 cycles. In its phase with a stale
queue entry ahead of the close, 12 counted closes gave at most 21 cycles,
and in its phase of eight closes four cycles apart the ninth close gave 21.

These figures were measured on the frozen RTL (commit ``104b97d``), before
the changes of sections 2.3, 2.6, 2.8 and 3.3. Several of those runs drive
batch lengths below the shortest length that RANGE now accepts, and none of
them has been run on the changed design.

The close_pairs run ends with a stale-queue phase. A close held at the head
for a result credit issues four or ten cycles before the expiry E of the
next close, or its own instrument is restarted by an ENABLE that applies
in S, two or one cycles before E, with stale entries between them. In some
rounds the last stale entry is that of the next close's own instrument,
and in the restart rounds orders that miss in a ladder bank arrive at P2
around E. The latency of the next close is given in the following table
for the current close queue and for the earlier one, which dropped stale
entries at the head one per cycle (RTL of commit ``b0d7ce1``).

==============  =================  ========  ========
Stale entries   Held close         Current   Earlier
==============  =================  ========  ========
0               issues in E-4      17        17
2               issues in E-4      17        18
8               issues in E-4      17        24
15              issues in E-4      17        31
15              issues in E-10     17        25
8, own last     issues in E-4      17        25
8, own last     restarted in E-2   18        29
8, own last     restarted in E-1   19        30
16              restarted in E-2   18        34
16              restarted in E-1   19        35
==============  =================  ========  ========

The two rounds restarted in E-1 gave 22 cycles on the first version of the
change (review rows Q3 and Q4, design review section 7).

5.4 Deviation from the requirement
----------------------------------

The latency requirement of the slice bounds the result at 21 cycles whenever
no other close is waiting. The port interface, section 9, states the bound
under three conditions, and its second and third conditions narrow the
requirement: ``res_ready`` must be high, and fewer than eight other batches
that expired in the same cycle or earlier may be unallocated. This
narrowing is a deviation from the requirement.

The second and third conditions are forced by finite storage under east
back-pressure that may last any number of cycles. For example,
``fill_ready`` is held low while instruments 0 to 7 each close a batch of
six orders. The fill queue and the fill port register hold at most five
fills (section 4.2), so none of these batches is allocated and all eight
outcome credits are in use. Instrument 8 then expires with ``res_ready``
high and no other close waiting, but its close is held for an outcome
credit until the first batch is allocated, after ``fill_ready`` rises, and
its result comes later than 21 cycles after the expiry. With batches of
five orders or fewer, some of the eight are allocated while ``fill_ready``
is low, because their fills fit behind the fill port. The result queue
holds a close in the same way while ``res_ready`` is low.

The earlier condition that an instrument's previous batch be allocated is
gone (section 2.3).

6. Throughput
=============

6.1 Costs
---------

The cost of each event is given in the following table, in sequencer slots,
in cycles of a bank's update port and its SRAM, and in cycles of a log (head
cycles for an append, section 3.4, and SRAM reads in each log for an
allocation).

======================================  =====  =========  =========  =============
Event                                   Slots  Bank port  Bank SRAM  Log cycles
======================================  =====  =========  =========  =============
Order, ladder hit                       1      1          0
Order, ladder miss, free entry          1      4          0 or 1
Order, ladder miss, full cache          1      4          1 or 2
Order, first miss of a stale            1      4          3 or 4
instrument
Order, append                                                        1 to 3
Rejected packet                         1
Configuration packet                    3
Close                                   5      4          0 to 4
Allocation of a batch of w words                                     2 x ceil(w/4)
======================================  =====  =========  =========  =============

A close takes the slot in T and blocks orders in T+1 to T+4 (section 2.4).
In every bank it reads at most four words, none of them for a stale
instrument, and it writes nothing, so it costs every bank at most four SRAM
cycles, all inside the four port cycles that it holds. Under the earlier
pending-clear store a close cost up to eight SRAM cycles, four of them
zero writes after the port cycles. The zero writes now fall to the first
miss of the instrument's next batch in each bank. That miss skips its read
and writes three zeros, two in its own free SRAM cycles and at most one in
the cycle that takes the next update, so its port cost stays at four
cycles. Allocation reads go to every log, ahead of appends.

No slot or port cost changes, so the derivations of the rest of this
section stand. The changes remove two close waits (for a free
pending-clear entry and for an unallocated previous batch), and they leave
each bank's SRAM more free cycles. The shortest batch length of 321
cycles limits the close rate to 64 closes in 321 cycles. When every
instrument draws that length, the closes take 320 of every 321 slots, so
the sustained rate is stated only for the ranges of section 6.2, and
section 2.8 bounds the wait of an order in every case.

6.2 Sustained rate
------------------

The slice must accept one order every two cycles, sustained, while batches
close continuously (port interface, section 9). With the reset range and all
64 instruments enabled a close comes on average every ``2,559.5 / 64 = 40``
cycles, and at most every 16 cycles when every timer draws the 1,024-cycle
minimum. At one close per 16 cycles the closes take 5 of each 16 slots and
leave 11 for the 8 orders, and each bank has 12 port cycles for updates. A
batch of 8 orders touches at most three words of a ring, so allocation reads
it in two cycles of every log.

By these costs, one order every two cycles needs a mix in which no bank
needs more than its 12 free port cycles in each 16 (a hit costs 1 and a miss
4), no log more than its free head cycles, and no instrument more than 64
orders in a batch, with little time lost to close waits.

The testbench measures the accepted rate of each mix with ``ack_ready`` and
``fill_ready`` high and an order offered in every cycle. The workload run
measures its mix over 32,000 cycles. The rate_mix run measures six mixes
with all 64 instruments enabled, at the short range (1,024 to 1,088 cycles,
a close about every 16.5 cycles) and at the reset range (1,024 to 4,095
cycles, after 3,500 cycles of warm-up on the new lengths), over windows of
3,000 to 5,000 cycles. It first measures two of the mixes with only three
instruments enabled on 32-cycle batches, a close about every 11 cycles. Each
window prints a ``MIX`` line, and the windows at both ranges also print a
figure ``rate_<mix>_<range>_orders_per_kcycle``.

Batches of 32 cycles are below the shortest length that RANGE accepts
since section 2.8, so the two three-instrument mixes must be driven at 321
cycles or more on the changed design, with a close about every 107 cycles.
The figures below were measured on the frozen RTL.

Every cycle of a window in which P2 issues no order is counted once, under
the first of these causes that applies:

- close: a close issues in the cycle or issued in one of the four cycles
  before (section 2.4);
- wait: a close holds P2 while it waits for the banks (section 2.2);
- bank: the bank of the order at P2 is not open, because of a miss issued
  in one of the three cycles before (section 2.4);
- log: the log of the order at P2 holds no append credit;
- reject: P2 holds a packet that is not an accepted order, in these mixes
  an order rejected with RING_FULL;
- other: P2 is empty or the ack FIFO is full.

The split comes from a probe that ``make rate-split`` binds into the
sequencer. It reads ``p2_valid``, ``p2_order``, ``p2_issue_order``,
``close_issue``, ``close_hold``, ``bank_open``, ``p2_bank_select``,
``log_open``, ``p2_log_select`` and ``ack_room``, and the run fails unless
the issued orders and the lost cycles add up to the window. The sign-off
bench check has no probe, because a bench there must not reach inside the
design, so its ``MIX`` lines show the rates with dashes for the split.

The measured rates and the split are given in the following table, in
orders and cycles per 1,000 cycles. The rates come from the sign-off bench
check on commit ``ac2a8f5``, and the split from ``make rate-split`` on the
same commit, which gave the same rates.

==============================  ============  =====  =====  ====  ====  ===  ======  =====
Mix                             Batch range   Rate   Close  Wait  Bank  Log  Reject  Other
==============================  ============  =====  =====  ====  ====  ===  ======  =====
Workload: every instrument,     1,024-4,095   632    n/a    n/a   n/a   n/a  n/a     n/a
within 16 ticks of the
reference (workload run)
Spread: every instrument,       1,024-4,095   632    127    36    184   19   0       0
within 16 ticks of the          1,024-1,088   492    286    69    140   10   0       0
reference
Common reference: every         1,024-4,095   636    131    31    177   24   0       0
instrument within 2 ticks of    1,024-1,088   499    280    61    143   15   0       0
tick 32
Rotation over instruments       1,024-4,095   470    117    14    129   32   235     0
0 to 15, within 2 ticks         1,024-1,088   476    276    48    198   0    0       0
Instruments 3 and 4             32            450    422    0     121   0    1       5
alternating at tick 32          1,024-4,095   74     108    0     2     0    814     0
                                1,024-1,088   160    292    0     5     0    542     0
Instrument 20, bids at tick     32            520    226    2     99    0    152     0
24 and asks at tick 40          1,024-4,095   43     110    0     4     0    842     0
(one bank)                      1,024-1,088   85     285    2     4     0    622     0
Worst: instruments 0 to 15 at   1,024-4,095   223    124    17    632   0    2       0
ticks ``32 - instrument``       1,024-1,088   186    284    41    487   0    0       0
(bank 0)
==============================  ============  =====  =====  ====  ====  ===  ======  =====

The workload figure is ``sustained_orders_per_kcycle``, measured without a
probe. The rows at 32 cycles run with three instruments enabled. The
workload and spread mixes differ only in their windows and reach the same
rate.

At the reset range one order every two cycles is sustained by the spread
mix (632), the common reference mix (636) and the workload (632). The
rotation over instruments 0 to 15 reaches 470 there because the 16 rings
fill. Sixteen instruments take at most 1,024 records per batch length, and
235 of each 1,000 cycles go to orders rejected with RING_FULL. The mixes of
one or two instruments are limited by their rings in the same way at both
long ranges, and the worst mix reaches 223.

At the short range no mix sustains the rate. The spread mixes reach 476 to
499, so they miss by 0.2 % to 4.8 %. The causes are, per 1,000 cycles:

- Closes take 276 to 286 cycles as slot and read cycles, five for each close
  at one close every 16.5 cycles, as section 6.1 counts them.
- Close waits take another 48 to 69 cycles, which section 6.1 does not
  count. A close may issue only two cycles after the last update miss
  (section 2.3), and P2 issues no order while the close waits for the banks
  (section 2.2). With misses in most cycles, each close therefore costs
  about one more cycle, 5.9 cycles in all for the spread mix.
- Banks hold the order at P2 for 140 to 198 cycles. Most words of a spread
  mix miss, because 64 instruments share two cache entries per bank, and
  the rotation over 16 instruments near tick 32 brings about five different
  words to each bank in turn.
- Logs without a credit cost at most 15 cycles, and other causes none.

Without the close waits the spread mixes would have 48 to 69 more cycles
for orders and banks. One order every two cycles at the short range
therefore needs closes that do not hold P2 while they wait for the banks,
or fewer misses per order. The specification states the sustained rate at
the reset range only (port interface, section 9).

6.3 Worst mix
-------------

The lowest sustained rate comes when every order is a miss into a full cache
in one bank, for example instruments 0 to 15 rotating at ticks
``32 - instrument``, which all map to bank 0 as 16 different words. Each
order then holds that bank's port for four cycles, so the rate is 0.25
orders per cycle without closes. A close takes the slot and the four read
cycles, and it waits for the miss in flight to reach its add, so each close
costs the bank four or five cycles in which it would take one order. With a
close every C cycles on average the accepted rate is about::

    rate = (C - 5) / (4 C)   orders per cycle

This gives 0.22 orders per cycle at the reset range's mean of one close per
40 cycles and 0.174 at one close per 16.5 cycles. The rate_mix run measured
223 orders per 1,000 cycles at the reset range and 186 at the short range
(commit ``ac2a8f5``, section 6.2), 7 % and 2 % above the derivation. At
the short range the bank holds P2 for 487 of 1,000 cycles, closes take 284
and close waits 41. The 186 orders need 744 bank cycles, so with the 325
close cycles the counts add up to more than the window. The difference is
the overlap that the derivation leaves out: the busy cycles of the last miss
before a close run on during the close's own slot and reads, so a close
costs the bank less than five cycles of its own.

6.4 Bursts
----------

The slice accepts one order per cycle while each order finds its bank open
and a credit for its log. A bank takes a hit every cycle and a miss every
four cycles, and a log queues four appends, serves one every one to three
cycles and returns each credit at least four cycles after its append
issued. A burst
that rotates over instruments 0 to 63, each at tick 32, from rings that
stand at the same position, uses bank ``(32 + instrument) mod 16`` and a log
that rotates with the instrument. Every bank then sees one order in 16
cycles and every log one in four, so by the costs of section 6.1 the burst
is accepted at one order per cycle, less five cycles for each close issued
during it.

The burst_rate run drives this burst twice and checks that the
acknowledges of n orders span ``n - 1 + 5 x closes`` cycles. The results of
the two bursts are given in the following table, from the run on the bench
of commit ``ac2a8f5``.

=======================  ======  ======  ============  ==========  ======================
Burst                    Orders  Closes  Span, cycles  Derivation  Orders per 1000 cycles
=======================  ======  ======  ============  ==========  ======================
From idle, no close      512     0       511           511         1000
With 8 closes, 40        1,024   8       1,079         1,063       948
cycles apart
=======================  ======  ======  ============  ==========  ======================

The burst from idle is accepted at one order per cycle. With closes each
close costs seven cycles instead of five. Every order of the burst misses,
because each bank serves four words of tick group 2 in rotation with two
cache entries, so an update miss issues in nearly every cycle. A close then
waits two cycles for the banks to settle (section 2.3, second condition),
and P2 issues no order in that wait (section 2.2). The derivation of five
cycles per close holds only for closes that find no update miss in the two
cycles before them. The burst_rate run fails on this and is kept out of the
sign-off runs as a listed miss (section 11).

7. Clocks, resets and modes
===========================

7.1 Clock and modes
-------------------

There is one clock, ``clk``. The modes are given in the following table.

=====  ======  ==========================  ======================
Mode   Period  scan_en                     Use
=====  ======  ==========================  ======================
func   1.0 ns  0 (case analysis)           Functional traffic
shift  5.0 ns  Timed, with 2,000 ps input  Scan shift and capture,
                                           200 MHz
=====  ======  ==========================  ======================

Setup is timed at SS (0.63 V, 100 C) and hold at FF, in both modes at both
corners, with 5 % OCV on cells and nets and an uncertainty of 30 ps for setup
and 8 ps for hold. The fakeram views are typical only and carry a 10 % derate,
so every figure for a path to or from a macro is an estimate.

Every port register is placed at its own edge. The port budgets are given
in the following table. The internal budget is the period less the external
delay and the setup uncertainty.

========================  =====  ==============  ===============
Ports                     Mode   External delay  Internal budget
========================  =====  ==============  ===============
ord_*, ack_*, rst_n       func   400 ps          570 ps
fill_*, res_*             func   450 ps          520 ps
All ports                 shift  2.0 ns (40 %)   2.97 ns
========================  =====  ==============  ===============

Ports are driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

7.2 Reset
---------

``rst_n`` is the only reset. It is timed like a west input and reaches the
units through exactly two register stages, one at the west edge and one per
unit, so every flop is cleared at edge 2 of a reset (edges numbered as in the
port interface, section 2). The west port registers (``ord_ready`` and the acknowledge port) also take
``rst_n`` straight from the pin and are cleared at edge 0. The east port
registers (``fill_valid`` and ``res_valid``) take it from the first register
of the tree and are cleared at edge 1, because the raw pin has too little of
the cycle left for the trip across the die. No queue loads a port register
while its reset is asserted. The close time counter relies on the depth of
two, so the tree must not gain a stage. The second stage holds one register
for each unit and for each ladder bank and order log, 25 in all, and each
is marked keep so that synthesis does not merge the equal registers into
one flop. Each register is then placed near its own loads. Every reset is synchronous, and every macro
clock gate is held open during reset. The minimum of 16 edges therefore
covers the tree with a wide margin, because no pipeline needs more than its
own reset edge to clear.

Reset acts on the state as given in the following table.

=========================  ===================================================
State                      After reset
=========================  ===================================================
Pipelines, queues, FIFOs   Empty, all credits free
Instrument flops           Values of section 2.6
Ladder banks               Caches, stale flags and zero writes empty, words
                           swept to zero
Order logs                 Contents kept, unread because every ring is empty
Instrument tables          Contents kept, every instrument unwritten
Timers and generator       Stopped, seed ``0xACE12468``, close counter 0
=========================  ===================================================

No port accepts a transfer while the logic behind it is in reset or in the
ladder sweep. The close time counter reads 0 in the cycle that starts at
the first edge at which ``rst_n`` is sampled high, so it allows for the
delay of the reset tree.

7.3 Clock gating
----------------

Clock gates are ``ICGx1_ASAP7_75t_L`` behind ``clock_gate``, with the test
enable on ``scan_en``. Each macro clock is gated by its access enable, so a
macro draws clock energy only when accessed. The gate enable is ``ce | rst``.
The 22 macro gates are the only clock gates. Registers load through enables
on their data inputs, and the synthesis flow inserts no further gating.

7.4 Clock tree
--------------

The clock enters at the west pin and runs on a trunk along the strip,
in the widest band of rows that no macro crosses (the north part of the
street, at y = 102.3 um in the floorplan of section 9). A run of
``BUFx16f_ASAP7_75t_L`` buffers, at most 80 um apart, takes the clock to the
middle of the strip, where the trunk splits in two at each of three levels.
Each of the eight taps then lies the same wire length from the pin and
serves the registers of one eighth of the strip. The tree builder works
only below the taps, with ``BUFx4`` to ``BUFx12`` buffers and the clock wire
model of M5, and leaves the trunk as built. It runs without its
obstruction-aware mode. With that mode, the branch points of the tree of
tap 6, whose south half lies over order logs 1 to 3, were moved into the
18 um channel between logs 2 and 3, up to 110 um from their leaves, and
that tap's late branches arrived about 50 ps after the rest of it. Without
the mode, on the same placement, the registers' clocks at SS spread over
548 to 612 ps in place of 568 to 649 ps, the legaliser moved the buffers
that landed on a macro by at most 18.5 um, and the tree step and global
route needed 1,158 fewer hold buffers (run cts1).

The trunk is symmetric in buffers and in length, and the tree builder
balances it with the M5 wire model. Clock nets are routed on M5 and M6
only. With the platform's range of M4 to M7, the router of run route9 put
the west half of the trunk on M4 and the east half on M6. With M5 and M6
(run route10) both halves run on M6 and the global route's taps lie
within 10.3 ps, yet after extraction the west taps still arrived 17 to
34 ps after the east ones at SS: the west half's wires carried 8 to 13 fF
more coupling capacitance, from signal wires on the adjacent M6 tracks,
which the global route does not see. Paths between the halves share the
clock only up to the trunk root, so they also carry the 5 % derate over
the rest of both clock paths. This skew was one cause of the setup misses
of route9 and route10. The 13 trunk nets therefore carry a
non-default rule of three times the minimum spacing on M5 and M6, which
keeps signal wires off the tracks beside them. With the rule, the routed
and extracted west taps arrived 4 to 10 ps after the east ones in run
route11, and every tap 15 to 42 ps earlier than in route10.

The 22 macro clock gates hang on four taps of their own, one level up the
trunk, so that they skip the last trunk buffer and the register tree below
it. The SRAM clocks therefore arrive earlier than the register clocks, so
the 50 ps input hold of the SRAMs needs no chains of hold buffers. Each
gate drives its SRAM clock pin through a ``BUFx8_ASAP7_75t_L`` beside it,
because an ``ICGx1`` alone gave a slew of 300 ps on the 25 fF pin.

Timing repair after the tree reads the constraints again, so that the port
budgets count from the mean clock arrival of the built tree. In the first
pass (run route1, section 9.4) the latency at the slow corner was 468 ps
to the earliest SRAM clock pin and 630 ps to the latest register, and the
largest setup skew that a path saw was 189 ps.

The tree of run route15 was measured on the database that its sign-off
judged, after the ECO and the Vt swap, by ``make clock-figures``, with
the sign-off extraction of each corner and one session for each mode and
corner. Insertion delay is the clock arrival at
the 23,434 clock pins of the registers and macros, the least taken early
and the greatest late, with the 5 % derates of the constraints. Global skew
is the largest setup skew between the launch and capture clock pins of a
timed path, as the timer reports it. Port skew is the spread of the late
arrivals at the 778 port registers, which are the registers that a path
from an input port ends at or a path to an output port starts from. The
figures are given in the following table.

=====  ======  =============  =============  ===========  =========  ======
Mode   Corner  Least (ps)     Greatest (ps)  Global skew  Port skew  Result
                                             (ps)         (ps)
=====  ======  =============  =============  ===========  =========  ======
func   SS      429.4          563.9          178.0        35.2       PASS
func   FF      279.7          370.5          124.0        18.8       PASS
shift  SS      429.4          563.9          178.0        70.3       PASS
shift  FF      279.7          370.5          124.0        49.1       PASS
=====  ======  =============  =============  ===========  =========  ======

In func mode the least insertion delay is at a register of order log 1
(``g_log[1].u_log.queue_entry[88]``), and the greatest at a register of
the uncross engine at SS (``u_uncross.g_quad[1].entry[16]``) and of the
ingress parser at FF (``u_ingress.total_buy[55][3]``). Shift mode leaves
``scan_en`` free, so the clock reaches the macro clock pins through their
gates in both modes. The gate's clock arc does not depend on its enables,
and both modes give the same insertion delay and global skew. In func mode
the 778 port registers arrive within 25.1 ps of their mean at SS and 12.2
ps at FF. In shift mode every scan flop is a port register, since
``scan_en`` reaches its SE pin, so the port skew there spans all 23,412 of
them (within 46.0 ps of their mean at SS and 32.0 ps at FF); sign-off's
clocks check allows 250 ps of port skew in shift mode and 50 ps in func
mode. Run route14 gave 431.9 to 567.8 ps at SS, a global skew of 182.3 ps
and a port skew of 39.7 ps, run route11 430.4 to 567.6 ps, 180.1 ps and
40.2 ps, run route10 446.1 to 603.5 ps, 199.7 ps and 54.1 ps, run route9
459.0 to 624.5 ps, 205.8 ps and 66.5 ps, run route6 477.7 to 647.1 ps,
209.9 ps and 36.6 ps, and run route4 462.7 to 616.9 ps, 192.3 ps and 68.4
ps.

8. Scan
=======

Every flop is a scan flop, and ASAP7 scan flops have no asynchronous reset,
which is why all resets are synchronous. The slice has 64 chains, with no
chain over 400 flops, so it holds up to ``64 x 400 = 25,600`` flops. The flops
are split at the median of their x positions. The west half is stitched into
chains 0 to 31 on the west scan pins and the east half into chains 32 to 63
on the east scan pins, with chain lengths within one flop of each other on
each side. A chain of n flops loads in n shift cycles, 2.0 us for 400 at
200 MHz. The scan insertion run records the flop count and chain lengths.

A Yosys count of the committed RTL, flattened, gives 23,891 flops, so the
64 chains hold at most 374 flops each, under the limit of 400. The count per
unit is given in section 9.1. The RTL held 26,698 flops before its size was
reduced, by smaller timer, ack, fill and result queues, the pending-clear
pointer in place of an age matrix and 7-bit order counts in the uncross
engine. Taking the order counts out of the uncross pipeline (section 4.1)
then saved about 1,250 flops, which paid for the request registers, the
copy of the bank tags and the stage for supply and demand per tick.

The stale flags and the closed-batch list (sections 3.3 and 2.6) change the
count as given in the following table. The figures are counted from the
register tables of this document.

==========================================================  ===========
Change                                                      Flops
==========================================================  ===========
Pending-clear store, pointer, entry indices, room flag      -94 x 16
and read mask, per bank
Stale flags, zero-write entries and ``read_stale``, per     +86 x 16
bank
Room flags of the two ladder halves at the top              -2
Instrument ``allocated`` flags                              -64
Closed-batch list                                           +114
Kept copy of ``close_instrument`` for the descriptor reads  +6
Total                                                       -74
==========================================================  ===========

The RTL then holds about 23,817 flops by the count of this section. The
flow's synthesis of the changed RTL (``make synth``, commit ``e8b2fcd``)
reports 23,477 flops and 176,370 standard cells of 21,788 um2, so a chain
holds at most 367 flops. The split over the units in section 9.1 predates
the change. One stale
flag per ladder word, 256 per bank, would have added 2,590 flops
(16 x (256 - 94), less the two room flags at the top) and passed
the 25,600 that the 64 chains hold, which is why the flag is kept per
instrument and the zero writes remain.

The close queue of section 2.7 marks each of its 16 ring entries live or
stale with a flag of its own, in place of the 64 per-instrument flags that
kept an instrument to one entry. The flow's synthesis of the current RTL
in run route15 (commit ``c5105fd``) reports 23,412 flops, 48 fewer than
the RTL before the live flags, and 166,571 cells, so a chain holds at most
366 flops.

The scan enable drives the SE pin of every scan flop and the test enable of
the 22 macro clock gates. After placement, ``repair_design`` buffers this
net as a daisy chain of load buffers, each of which drives about 25 SE pins
and the next buffer; the chain is about 85 buffers deep and reaches its
last SE pin about 4 ns after the port at SS, which the 2,000 ps budget of
shift mode does not allow, and the port itself drives one SE pin directly.
Hold repair cannot mend such a chain pin by pin. The ECO therefore keeps
each buffer of the chain, with its SE pins, as a leaf, and drives the leaves
from the port through a tree of ``BUFx12f_ASAP7_75t_L`` of fanout 12, built
by recursive bisection of the leaves' places (``flow/scan_enable_tree.tcl``).
Shift mode leaves ``scan_en`` free, so the tree is timed for setup and hold
at both corners against the 2,000 ps input budget of the mode. The root
buffer stands at the centroid of the buffers below it, near the middle of
the strip, so the tree starts with a relay buffer of the same type at the
port, on the west edge, which drives the wire to the root. The port's own
net is then a few microns long, and the repair after the tree can buffer
the long one. In run route15 the ECO built the tree over 940 leaves with
148 buffers, the relay and 4 levels, and at sign-off shift mode meets
setup by 2,109.3 ps at SS and 2,342.1 ps at FF and hold by 7.7 ps, with no
pin over the slew limit. The tree's insertion delay, from the port to the
SE and test-enable pins with the port's driving cell and the 5 % derates,
is 380.2 to 664.1 ps at SS and 261.7 to 517.8 ps at FF (``make
clock-figures``). Without the relay (run route12) the port drove about 290
um of wire to the root, whose input slew of 324.7 ps at SS passed the 320
ps limit.

9. Floorplan
============

9.1 Size and outline
--------------------

The planned size of the slice is 175,000 cells at uncross width 16, and the
specification's size limit is twice that. The first estimate was about
50,000 cells. Both widths were synthesized by the flow from the frozen RTL
(run record width8): 178,817 cells (23,577 flops) at width 16 and 161,473
cells (21,602 flops) at width 8. Width 8 keeps every price and fill but
misses the latency bound by three cycles, so width 16 stands and the planned
size follows the measured design. The count is made up mainly of flops and
the multiplexers that read them: the per-instrument state of the sequencer
with its 64-way reads, the bank caches, pending clears and output registers
16 times over, and the 16 uncross lanes with their 22-bit sums. The rest of
this section gives the history of the estimate.

The planned size was first about 50,000 cells. The trial synthesis of the whole
RTL for size (Yosys with ABC onto ASAP7 LVT cells, before the pending-clear
change) gave about 122,000 cells with 16,125 flops. The flow's own synthesis,
which runs without ABC (``-noabc``), gave 175,995 cells and 43,832 um2,
including 22,544 um2 of macros, so the standard cells take about 21,300 um2
against the 9,000 um2 first estimated. The main contributors are:

- the per-instrument state in the ingress parser (3,904 flops) and the
  64-way multiplexers that read it at P0 and at every close;
- the ladder banks' two-entry caches, eight-entry pending-clear stores and
  output registers, 16 times over;
- the uncross pipeline, whose stages carry 16 lanes of 22-bit sums;
- the allocation engine's beat buffers and the log output registers.

These cell counts and areas come from RTL older than the current one. The
flops of the committed RTL split over the units as given in the following
table, from a Yosys count that keeps the hierarchy. Flattening then removes
about 470 flops that drive nothing outside their unit, chiefly the order
count bits of the bank output registers, which leaves the 23,891 of
section 8.

=================  =======
Unit               Flops
=================  =======
ladder_bank x 16   5,664
ingress_parser     5,272
uncross_engine     5,023
order_log x 4      3,352
allocation_engine  2,573
batch_timer        1,470
fill_egress        979
fba_slice (top)    28
Total              24,361
=================  =======

The macro areas are given in the following table.

=================  =====  ==============  ==========  ==========
Macro              Count  Size (um)       Each (um2)  All (um2)
=================  =====  ==============  ==========  ==========
fakeram_256x64     16     16.72 x 42.00   702.24      11,235.84
fakeram7_256x256   4      33.25 x 84.00   2,793.00    11,172.00
fakeram_32x46      2      6.08 x 11.20    68.10       136.19
Total              22                                 22,544.03
=================  =====  ==============  ==========  ==========

The outline is recomputed from the measured area. At 50 % utilization the
flow's synthesis needs ``43,832 / 0.5 = 87,664 um2`` of core, and at 4:1
this gives a height of ``sqrt(87,664 / 4) = 148 um``, so the core is about
592 by 148 um. Macros cover 25.7 % of it. The flow's outline step repeats
this on every synthesis, with each flop counted at the size of the scan
flop that replaces it, the height on the 2.16 um grid of rows and M4 tracks
and no lower than 124 um (two bank rows and a 40 um street), and the width
on a grid of 0.432 um.

The outline is fixed at RTL freeze (section 9.5) to the one that this rule
gives for the synthesis of the frozen RTL in run place5: 23,989 um2 of
cells at scan size and 22,544 um2 of macros need 93,065 um2 of core at
50 %, so the core is 606.960 by 153.360 um (aspect 3.96) and the die, with
a margin of 2.16 um on every side, 611.280 by 157.680 um, or 96,387 um2.
The outline step now writes this fixed outline and stops when a synthesis
would put it off 50 % utilization by more than two points.

9.2 Regions
-----------

The regions follow the data flow from west to east. Macro columns and
channels have fixed widths, and the width that they leave goes to the west
logic, the centre and the east logic in the ratio 2:2:1. The widths for a
592 um core are given in the following table.

===========  ==============================================================  ==========
Region       Contents                                                        Width (um)
===========  ==============================================================  ==========
West logic   Ingress parser, instrument tables, timers, ack path                  80.50
West ladder  Banks 0 to 7, two facing pairs on each edge, 18 um channels         102.88
Centre       Uncross engine                                                       80.50
East ladder  Banks 8 to 15, as the west ladder                                   102.88
Gap          Rows and routes from the street to the logs                          16.00
Logs         Two facing pairs, 18 um channels holding the allocation engine      169.00
East logic   Fill and result egress                                               40.24
Total                                                                            592.00
===========  ==============================================================  ==========

Ladder banks stand in columns flush with the north and south core edges.
Two 42 um columns leave a street of about 64 um on the centre line. Facing
banks (MY and R0) share a channel that holds their update logic and output
registers. A channel is at least 14 um wide, because shorter rows beside a
macro get no tap cell. The order logs stand flush with the south edge,
leaving about 64 um north of them. Macros are placed R0 or MY only, because
their pins are on M4 on one side edge.

The west edge carries 391 signal pins (orders, acknowledges, clock, reset,
``scan_en`` and 64 scan pins) and the east edge 260 (fills, results and 64
scan pins), on the horizontal layers M4 and M6. On 148 um the west edge has
an average pin pitch of 0.38 um, about eight M4 tracks. The north and south
edges carry no signal pins.

9.3 Wide buses
--------------

The buses of the RTL wider than 64 bits are planned in the following table,
with every register station from the first register of the bus to the
last. A macro counts as a station, because its inputs and outputs are
registered inside it. The spans are taken from the regions of section 9.2
on the fixed core of 606.96 um, in which the west logic ends at about
86 um, the centre lies between about 189 and 276 um and the logs between
about 395 and 564 um.

=================  ==========  ==============================================  ===============================  ========  =======
Bus                Width       Stations, first to last                         Span                             Layers    Budget
=================  ==========  ==============================================  ===============================  ========  =======
Order input        256 pins,   West pins, skid buffer (port register), P1,     West logic                       M4, M6    None
                   92 used     P2, append register
Log append         79          Append register, append queue of each log,      West logic to the four logs,     M4, M6    None
                               combining register, log macro                   310 to 480 um
Close descriptor   71 and 24   Instrument flops and table, close register,     West logic to centre,            M4, M6    1
                               uncross slot registers                          100 to 190 um
Timer control      128         Instrument enable and block flags, timer        West logic                       M2 to M4  None
Gather             704         Bank output register, gather station, first     Bank channels to centre,         M4, M6    2
                   (2 x 352)   running-sum stage (the uncross lanes)           at most one ladder half
Outcome            144         Format register, outcome queue, allocation      Centre to log channels,          M4, M6    None
                               registers                                       120 to 370 um
Log read           4 x 256     Log macro, log output register, beat buffer     Log channels                     M2 to M6  None
Fill               128         Fill record, fill queue, east port register,    Log channels to east pins,       M4, M6    None
                               east pins                                       up to 210 um
=================  ==========  ==============================================  ===============================  ========  =======

The gather bus is 16 lanes of the two 22-bit quantities of a ladder word.
The order counts stay in the banks, because the allocation engine counts the
orders of the clearing tick from the log records (section 4.2). The result
(64 bits), the acknowledge (64 bits) and the update bus (41 bits) are not
wider than 64 bits and are left out. The register stages inside the uncross
engine and the allocation engine also carry more than 64 bits, but they stay
within their region and are not planned as buses.

The budget column counts the cycles that a bus spends on the close-to-result
path of section 5.1. Only the close descriptor (the close register, T+2) and
the gather (the bank output register and the gather station, T+7 and T+8)
lie on it, with the 64-bit result, which goes from the format register in
the centre to the res port register at the east edge in one cycle. The
budget of section 5.1 comes to 20 cycles against the bound of 21, so one
station can still be added to these three buses, and a second one costs a
stage of arithmetic. The other buses carry no close-to-result latency. A
station on the log append bus adds one cycle to the credit loop of
section 2.4, so that a log's four credits carry it through five cycles
instead of four. A station on the fill bus needs one more free entry behind
``fill_room``, which now asks for two.

Over a macro only M5 to M7 are free, and the power straps take 14 % of M7
everywhere (section 10.2), so east-west buses use M4 and M6 in the street
and M6 over the bank columns. The street between the bank columns is
``153.36 - 2 x 42 = 69.4 um`` high. Taking 60 um of it as usable, after the
clock trunk and the macro halos, it gives ``60 / 0.048 = 1,250`` M4 and
``60 / 0.064 = 937`` M6 tracks, and the two bank columns give
``2 x 42 / 0.064 = 1,312`` more M6 tracks, 3,499 in all. Over the west
ladder the buses need about 574 tracks (gather half 352, close descriptor
95, log append 79, update 41, close broadcast 7). Over the east ladder they
need about 680 (gather half 352, outcome 144, log append 79, result 64,
update 41), a fifth of the supply.

The routed design is measured by ``make bus-plan``. It finds each station
in the routed database by the register names of the RTL, traces the nets
between two stations, sums their routed wires by layer, and takes the worst
setup slack at SS and the worst hold slack at FF, each in its own session
with the sign-off extraction of that corner. The table of run route15,
made from the database that its sign-off judged, is kept with the run
records (``route15_bus_plan.rst``). Its main figures are given in the following
table, in which the length is that of the longest net of the stage, between
two buffers, and not the length of a whole path.

=========================================  ============  ============  ==========  ==========
Stage                                      Longest (um)  M4 and M6     Setup SS    Hold FF
                                                         share         (ps)        (ps)
=========================================  ============  ============  ==========  ==========
West pins to skid buffer                   84.7          28 %          282.9       7.6
P1 to P2                                   129.4         51 %          41.4        25.7
P2 to append register                      152.8         81 %          72.0        28.4
Append register to append queues           211.7         56 %          94.0        47.8
Instrument flops to close register         233.1         37 %          22.4        26.8
Close register to uncross slots            174.6         81 %          123.7       15.9
Banks 0 to 7 to gather station             101.1         21 %          494.8       56.3
Banks 8 to 15 to gather station            103.3         22 %          516.4       53.6
Gather station to uncross lanes            53.7          24 %          306.4       21.9
Outcome queue to allocation                134.5         60 %          165.3       51.0
Allocation to fill queue                   95.5          33 %          492.2       19.3
=========================================  ============  ============  ==========  ==========

Every one of the table's 26 stages has positive setup slack at SS and hold
slack at FF. The least setup slack is 22.4 ps, from the instrument flops to
the close register, and the least hold slack 7.6 ps, from the west pins to
the skid buffer. Runs route4, route6, route9, route10, route11 and route14
were measured the same way (tables kept with the run
records); in route4 the close descriptor's first stage missed setup by 17.8 ps and the
order input's first stage missed hold at FF by 0.4 ps.

The measurement found every station of the plan in the routed design, and
each stage reaches from one station to the next. The routed design differs
from the plan in the following points.

- **No station is needed beyond the plan.** The architecture allowed a
  mid-strip station on the log append bus. The append register reaches the
  append queues of all four logs in one cycle with 94.0 ps to spare at SS,
  so the station was not built and the credit loop keeps its four cycles.
  The two crossings on the close-to-result path, close register to uncross
  slots and bank output registers to the gather station, keep more than
  120 ps, so the spare cycle of section 5.1 stays unused.
- **The close descriptor has the least margin before it crosses.** Its
  first stage, 22.4 ps at SS, runs into the close register at the
  sequencer, from the timer's close request through the 64-way read
  multiplexers of the instrument flops. That stage lies within the west
  logic, and the crossing behind it keeps 123.7 ps, so a station would not
  help.
- **The gather runs mainly on M3 and M2.** The plan counted the gather on
  M4 and M6 only. Each bank output register sits in its bank channel, so
  the words first run north or south to the street, on the vertical M3. The
  stage also holds the lane rotation, whose multiplexers cut the bus into
  short nets (a mean of 5 to 6 um). M4 and M6 carry 21 % to 22 % of the
  length, and the stage keeps more than 490 ps.
- **Short stages are on the low layers.** The stages within one region
  (the order input up to P1, the gather station to the uncross lanes, the
  log reads and the fill queue) have mean net lengths of 2.2 to 4.9 um and run
  mostly on M2 and M3, which the plan leaves free to the router. The
  stages that leave a macro run on M5 for 27 % to 33 % of their length,
  because the macro pins lie on M4 at the side edge of the macro and the
  wires climb over it.
- **The west logic sets the least margins.** Into the close register
  (22.4 ps) and from P1 to P2 (41.4 ps) the stages stay within the west
  logic, so their margin is set by logic depth and not by a crossing.

9.4 Timing at placement
-----------------------

The first placement of the flow was made on RTL that predates the current
one, with the 64-entry close queue and close issue from unregistered
conditions. Its timing report at the slow corner gave a setup WNS of
-281 ps and a TNS of -593 ns, with 6,248 violating endpoints. The worst
path groups are given in the following table.

================================================  ==========
Path group                                        Worst (ps)
================================================  ==========
Sequencer to timer, close issue to the queue      -281
Sequencer to ladder banks, over the update bus    -252
Timer to ladder banks, over the close broadcast   -224
Uncross running sums                              -206
================================================  ==========

The current RTL registers every close-issue condition, lets the timer take
the grant one cycle later, applies cache hits from registers and forms the
uncross sums in carry-save steps. Its placement (run place2) gave a setup WNS
of -138 ps and a TNS of -485 ns at the slow corner, with 7,280 violating
endpoints and 368 to 369 flops per scan chain. The worst groups of place2
are given in the following table.

================================================  ==========
Path group                                        Worst (ps)
================================================  ==========
``rst_n`` pin into the fill egress                -138
Uncross running sums                              -136
Far bank ``close_ready`` to the P1 and P2 stalls  -132
Timer to uncross                                  -124
================================================  ==========

The ``rst_n`` path came from the fill egress taking the raw pin into the
load enables of its port registers. The east port registers now take the
reset from its first register at the west edge, which place2 does not
include.

In place2 the update bus and the close broadcast crossed the strip from the
west logic to the far bank columns in one cycle in both directions, the
request out and the banks' ready flags back, and the log append path did
the same with the logs' ready flags. The current RTL breaks each of these
round trips, as given in the following table.

==================================  ==============================================
Path in place2                      Change
==================================  ==============================================
Far bank ready flags to the P0,     The sequencer models bank readiness from its
P1 and P2 stalls and back out to    own copy of the cache tags and holds credits
the banks, logs and tables          for the log queues (section 2.4), so no flag
                                    from a bank or log reaches the issue decision
Issue decision to the far banks     Updates, appends and closes leave from the
and logs                            update, append and close registers
Pending-clear room of 16 banks      One registered AND per half of the ladder,
into the close issue                placed near its bank columns. The stale
                                    flags (section 3.3) later removed the
                                    room flag and this path
Timer to uncross, through the       The descriptor is loaded into the close
descriptor multiplexers             register at the sequencer
Uncross per-tick stage              Supply and demand per tick get a stage of
                                    their own (section 4.1)
Reset tree merged into one flop     One kept register per unit (section 7.2)
==================================  ==============================================

These changes add the close register and the per-tick stage to the close
path, and the result bypass of section 5.1 takes one cycle off, so the
result reaches the port 17 cycles after issue and at most 20 cycles after
expiry, inside the bound of 21.

The placement of this RTL (run place4, made before the batch timer's
lateness mark and close request were corrected) gave a setup WNS of -7.7 ps and a
TNS of -0.14 ns at the slow corner, with 77 violating endpoints, all inside
the uncross, the allocation remainders and the bank update loop. No failing
path crosses the strip. The design is therefore within 5 % of the period at
placement. The first pass through the clock tree and routing (run route1)
was made on the RTL of place3, before these changes, and was stopped in
detailed routing, whose memory had grown to that of the machine.

The stale flags and the closed-batch list (sections 3.3 and 2.6) add logic
behind two registers that cross the strip. The close broadcast loads
``read_stale`` in each bank through a 64-way lookup of the stale flags and
sets one flag through a decoder, in place of the eight-entry compare of the
pending-clear store. The update bus still reaches only the tag compare,
because a miss looks up its flag in t+1 from its own registered address,
and no term of the update bus reaches the 64 flag inputs. The descriptor
reads of T+1 hang on a kept copy of ``close_instrument`` in the sequencer
and not on the broadcast. None of these paths has been placed yet.

9.5 RTL freeze and routed run
-----------------------------

The RTL is frozen at commit ``104b97d``. Later RTL changes need a reason from
a sign-off or flow report, a row of the design review or a failing test.
Its placement (run place5) gave a setup WNS of -7.4 ps and a TNS of
-0.10 ns at the slow corner, with 49 violating endpoints. The routed run of
that placement (run route2) built the clock tree with a setup WNS of
-0.4 ps, routed globally with no overflow and in detail with no violation,
and gave a GDS. Its final report, with extracted parasitics, gives a setup
WNS of -77.2 ps at the slow corner, in ladder bank 11's pending-clear logic,
and a hold WNS of -34.5 ps at the fast corner, so timing is not closed on
the routed design.

10. Power and Vt
================

10.1 Macro power
----------------

The macro figures at full load are estimates given by the specification. The
fakeram views charge 1.345 pJ on each clock edge, 2.69 mW per macro whose
clock runs freely at 1.0 GHz. The budget is given in the following table.

=================  =====  ================  =============  ===============
Macro              Count  Full load (each)  Full load      Free clock
=================  =====  ================  =============  ===============
fakeram_256x64     16     1.5 mW            24.0 mW        43.04 mW
fakeram7_256x256   4      3.0 mW            12.0 mW        10.76 mW
fakeram_32x46      2      0.4 mW            0.8 mW         5.38 mW
Total              22                       36.8 mW        59.18 mW
=================  =====  ================  =============  ===============

Free-running macro clocks would add 59 mW to the 37 mW of the full-load
figures, so every macro clock is gated (section 7.3) and draws clock energy
only in access cycles. Every figure in this table rests on typical-only SRAM
models and is an estimate. The power run records the slice's power on the
workload activity.

10.2 Power grid and IR drop
---------------------------

Signals route on M1 to M7. M9 (vertical) and M8 (horizontal) carry the
power straps, 1.6 um wide in VDD and VSS pairs 1.0 um apart at a pitch of
10.8 um, fed for analysis from a modelled bump array of 50 um pitch for each
net. Under each M9 strap lies an M7 strap of its net, 0.544 um wide (the kit
allows M7 up to 0.64 um across). Rails on M1 and M2 and the macros' M4 pins
reach the M7 straps through via stacks, and M7, M8 and M9 are joined at every
crossing. The static drop must stay within 3 % of the supply on each rail.
The drop analysis uses the Liberty power plus the full-load figures of
section 10.1.

The M7 straps take 14 % of the M7 tracks (1,344 of 9,483, counting the
wide-wire spacing), where the routed design used 0.5 % and no bus of the
bus plan uses M7. They replace the stacks that ran from the rails straight
to M9, so that no rail stack passes through M8 and the M8 straps can be as
wide as M9. M8 and M9 then each spread current at 2.7 ohm per square for
each net (0.401 ohm per square at 10.8 / 1.6), and M7 adds 8.0 ohm per
square in parallel with M9. The first grid stacked the
rails to M9 and laid 0.2 um M8 straps at a 21.6 um pitch over rails of
their own net. The rails under M8 then got one stack each, and M8 spread
current at 43 ohm per square, so the routed design dropped far over 3 %
(run record route3).

10.3 Vt
-------

The threshold-voltage flavours are used as given in the following table.

=======  ===============  ==============================================
Flavour  Share            Use
=======  ===============  ==============================================
LVT      Unrestricted     Main flavour, flops and clock buffers
SLVT     At most 28 %     Critical paths, counted over all cells
RVT      Unrestricted     Where it saves leakage without costing timing
=======  ===============  ==============================================

The routed run records the SLVT share.

11. Known limitations
=====================

The design misses the plan, or narrows what the requirements allow, in the
cases below. The testbench run burst_rate drives the burst rate and fails.
It stays out of the sign-off runs as a listed miss, and ``make
bench-misses`` runs it.

- **Latency conditions.** The second and third conditions of the port
  interface, section 9, narrow the latency requirement, whose only
  condition is that no other close is waiting. ``res_ready`` held low, or
  eight other closed batches not yet allocated, can hold the next close.
  Both come from the finite result and outcome queues, because east
  back-pressure can last any number of cycles. Section 5.4 records this as
  a deviation.
- **Shortest batch length.** RANGE rejects a shortest length below 321
  cycles (section 2.8), a limit that the requirements do not set. It is
  the price of a bound on the wait of an order behind closes, which can
  still reach 320 cycles when all 64 instruments close four to five cycles
  apart.
- **Late mark on 7-bit times.** A late close that expired 111 cycles or
  more (modulo 128) before the previous issue, or that reached the head 15
  cycles or more after it, is taken as on time (section 2.3). It then holds
  P2 and does not wait for the order turn, so in a long backlog the order
  at P2 can wait for more than two closes, though never beyond the bound
  of section 2.8. A stale queue entry no longer
  causes a late mark, because lateness is judged against the previous issue
  and not against the time at which the head loads. The close_pairs run
  drives a stale entry ahead of a close that expires 0 to 7 cycles after the
  previous issue, with an order miss waiting at P2, and every such result
  came within 21 cycles. No run drives a late close that reaches the head
  15 cycles or more after the previous issue.
- **Sustained rate.** At the short range (1,024 to 1,088 cycles) no
  measured mix sustains one order every two cycles, and the spread mixes
  reach 476 to 499 orders per 1,000 cycles. Close waits for the banks cost
  48 to 69 cycles per 1,000 beyond the five cycles per close (section 6.2).
  At the reset range the spread mixes reach 632 and 636, and the rotation
  over 16 instruments is limited to 470 by its rings.
- **Burst rate.** A close during a burst of update misses costs seven cycles
  instead of five, because it waits two cycles for the last miss and holds
  P2 meanwhile. The burst_rate run measured 948 orders per 1,000 cycles with
  8 closes against a derivation of 1,024 orders in 1,064 cycles (section
  6.4).
- **Routed base database.** The base flow's ``repair_design`` buffers
  ``scan_en`` as a daisy chain that misses shift-mode setup by about 2 ns
  (section 8), and the base route misses functional setup by 30.4 ps in
  run route15 (31.1 ps and hold by 3.8 ps in run route14), because the
  global route's estimate, against which the base flow repairs, lies on
  average 24 ps above the extraction on the worst paths of a routed
  design. Only the ECO, which
  builds the scan-enable tree, repairs on the extraction and routes again,
  and the Vt swap after it give a database fit for sign-off; the flow
  does not correct the estimate itself.

- **Mutants.** The mutant check on the RTL of commit ``d5ea2bb`` catches
  28 of 30 mutants, and 20 of 20 in control logic. The two survivors (20
  and 26) change only the data of a queued append that a read lays over its
  word in order log 3, lane 1. Section 3.4 argues that such an append is a
  record of the open batch, which the allocation masks, so neither can
  change a port. This is an argument and not a proof. The tied_book run
  drives books of 64 orders whose supply, buy sums below the clearing tick
  and buy total pass 2^21. One book holds 64 orders of 65,535, the largest
  batch (section 1.2), with a buy total of 4,128,705. No book aims at a
  supply that exceeds its tick's demand by more than 2^21. A lost carry
  into bit 21 of such a supply leaves the volume unchanged and can move the
  result only through the imbalance key, which no run is built to show.

The flop count fits the 64 scan chains since the size reduction of
section 8.
