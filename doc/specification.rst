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
east edge. The block is flat, with one clock ``clk``, 22 SRAM macros and about
50,000 cells.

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
Result queue            4       ``RESULT_DEPTH``, plus the res port register
Outcome queue           4       ``OUTCOME_DEPTH``
Fill queue              8       Plus the fill port register
Quantity                16 bit  Order field of the port interface, section 3.2
Aggregate quantity      24 bit  Ladder word field, 255 orders of 65,535 fit
Volume and totals       22 bit  64 records of 65,535 give 4,194,240 < 2^22
Imbalance               23 bit  Signed difference of two 22-bit sums
======================  ======  =================================================

Because a ring holds 64 records, a batch holds at most 64 orders, so the
22-bit volume, total and share fields can't overflow and the 8-bit order
counts of a ladder word reach at most 64.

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
                              instrument table control, ladder sweep counter
batch_timer        1          64 countdown timers, length generator, close
                              request
sram_32x46         2          Instrument tables, even and odd instruments
ladder_bank        16         Ladder bank with write-back cache, pending clears
                              and output register
uncross_engine     1          Gather station, running sums, clearing tick, run
                              bounds, result and outcome records
order_log          4          Order log with write-combining register, append
                              buffer and output register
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
P2     Issues. An accepted order updates its bank, appends its record to its
       log, advances the ring tail, adds a bid to the total buy quantity and
       writes its acknowledge. A configuration packet applies. A rejected
       packet writes its acknowledge only.
=====  ======================================================================

The sequencer follows these rules.

- An accepted order issues at P2 only when its bank's ``upd_ready``, its
  log's ``app_ready`` and room in the ack FIFO are all high. Otherwise P2
  holds, and P1 and P0 hold behind it.
- A configuration packet holds P0 until it has applied at P2, so the packet
  after it sees its effect. Configuration packets therefore take three cycles
  each.
- The checks at P1 use the ring tail and live count forwarded from P2 for the
  same instrument, so that back-to-back orders take consecutive records and
  the RING_FULL and BUSY checks count every order ahead of them.
- While a close request holds both credits and waits only for the banks'
  ``close_ready``, P2 issues no order. This bounds the close's wait for
  update misses in flight (section 5.2). A close that waits for a credit does
  not hold orders, so they keep joining the open batch.
- In the cycle in which a close issues, P2 issues nothing and P0 takes no
  packet, because the close uses the slot, the table port and the timer's
  single length draw.

2.3 Close issue
---------------

The timer presents one close request at a time (``close_req``), chosen round
robin among expired instruments whose previous batch is allocated. The close
issues in cycle T when all of the following hold:

1. no close read is in progress beyond cycle T, that is, the previous close
   issued in T-4 or earlier;
2. every bank's ``close_ready`` is high (section 3.3);
3. a result credit and an outcome credit are free (section 2.5);
4. the instrument's previous batch is allocated, which the timer guarantees.

On issue the sequencer returns ``close_grant`` to the timer, broadcasts
``close_valid`` and ``close_instrument`` to the banks and sends the close
descriptor to the uncross engine. The descriptor holds the instrument, the
lit reference from the flops, the total buy quantity (read out and cleared),
the stamp, the batch number, and the ring head and tail. The base price
follows in T+2 from the instrument table. The batch number then steps by one
and the instrument is marked as not allocated.

2.4 Batch membership and the order of updates and closes
--------------------------------------------------------

An order belongs to the batch that is open when P2 issues it, and its
acknowledge carries that batch number. Orders held at P2 during a close issue
later and join the next batch. The ladder must count each order in the same
batch as its log record, so updates and closes reach the banks in sequencer
order:

- A close issues only when no bank has an update miss that would still use
  the SRAM or fill the cache after T. Every update issued before the close
  is therefore in the cache or the SRAM when its group is read.
- Every bank holds ``upd_ready`` low from T+1 to T+4, while the close reads
  its four groups. An update issued after the close reaches its bank in T+5
  or later, after its word has been read, and joins the next batch.

An order therefore never issues in T to T+4, which is part of the cost of a
close in section 6.

2.5 Credits
-----------

Before a close issues, it reserves one entry of the result path and one entry
of the outcome queue, so that neither can overflow while the east ports are
held. The credits are given in the following table.

=========  =======  =========================================  =========================
Credit     Count    Returned when                              Round trip, res_ready high
=========  =======  =========================================  =========================
Result     5        ``res_pop``: the result is taken at the    18 cycles
                    res port (four queue entries and the port
                    register)
Outcome    4        ``outcome_pop``: allocation frees the      Depends on batch size
                    outcome entry
=========  =======  =========================================  =========================

A result credit is taken in T, the result reaches the port in T+16 (section
5.1), ``res_pop`` is registered in T+17 and the credit can be used again in
T+18. Closes are at least four cycles apart, so ``18 / 4`` rounded up gives
five credits, and with ``res_ready`` high a close never waits for one.

An outcome entry is held from T until allocation has finished the batch.
Allocation gives one fill per cycle, so a batch of n orders holds the
allocation engine for at least n cycles. A close that finds all four outcome
entries in use is held (section 11).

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
allocated           1      1             Previous batch fully allocated
total_buy           22     0             Bid quantity of the open batch
==================  =====  ============  ======================================

The 64 instruments take 3,904 flops. The lit reference is kept here and not
in the instrument table, so a REFERENCE packet is accepted at any time and
applies at P2. The close samples the reference in its own cycle T, which is
the reference in force at the close.

The ring's live count is ``tail - head`` in 7 bits. The ring is full at 64.
On ``alloc_done`` the sequencer sets ``head`` to the batch's end and marks
the instrument allocated again.

2.7 Batch timer
---------------

Each instrument has a 12-bit countdown timer. A timer started in cycle S with
length L expires in cycle S + L, where S is the cycle in which an ENABLE
packet applies at P2 or the cycle in which the instrument's close issues. An
expired timer latches the stamp and stays pending until its close issues. The
close request is registered and rises in the expiry cycle itself, so that a
close that finds the sequencer free issues in that cycle. At ``close_grant``
the timer reloads with a new length if the instrument is enabled, and stops
otherwise.

Lengths come from a 32-bit Galois LFSR with taps ``0x80200003``. The register
shifts right and is XORed with the taps when bit 0 was 1. A draw uses the
register's current value and advances it once::

    length = min + ((lfsr[15:0] * (max - min + 1)) >> 16)

At most one length is drawn per cycle, because ENABLE and a close both use
the sequencer slot. The stamp is the close time counter of the port
interface, section 2, in the expiry cycle.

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

Each bank keeps a two-entry write-back cache of ladder words, a store of four
pending clears ``{valid, instrument, mask[3:0]}`` and an output register. An
update that hits a cached word adds into it in one cycle. This add and bypass
select form the bank's update loop and must stay in one cycle. An update that
misses writes back the least recently used entry if it is dirty, reads the
word, adds the update on return and fills the entry. In a run of misses the
bank takes the next update in the cycle in which the previous miss reads the
SRAM, so that a miss costs two bank cycles. An update to the word being
filled is added as it arrives.

Every read sees the newest value of a word, in this order of precedence:

1. a cached word on an address match;
2. zero, if the word's clear is pending;
3. the SRAM.

A close reads group g in cycle T+1+g. It takes a cached copy and invalidates
the entry without a write-back. It then sets the pending clear of all four
groups of the instrument. A bank holds at most one entry per instrument, and a
close of an instrument that still has an entry sets that entry's mask again.
Idle SRAM cycles write zero for the oldest pending clear, one word per cycle,
and an entry is freed when its mask is empty.

A write-back of a word whose clear is pending cancels that clear in the same
cycle, because the SRAM then holds the word's newest value. A word that enters
the cache from a pending clear starts from zero, and its clear is cancelled
when it is written back. Without this rule a delayed zero write would erase
quantity of the next batch.

The ports that the sequencer uses are registered and defined in the following
table.

===============  =========================================================
Signal           High when
===============  =========================================================
``upd_ready``    No miss blocks the bank and no close reads it (T+1 to T+4)
``close_ready``  No miss would use the SRAM or fill the cache after T, no
                 close read is in progress beyond T, and a pending-clear
                 entry is free
``rd_valid``     Group g word in the output register, cycle T+3+g
===============  =========================================================

After reset the banks write zero to all 256 addresses in parallel, one per
cycle, before ``ord_ready`` first rises.

3.4 Order log
-------------

Each log keeps a write-combining register (address, 256-bit word, valid,
dirty), a one-entry append buffer and an output register. An append to the
word in the combining register merges into it. An append to another word
writes the combining register back if it is dirty, reads the new word and
merges the record on return. The macros have no write mask, so a word is
always written whole.

An append to lane 0 skips the read (``app_fresh``) only when the ring holds at
most 60 live records before the append. Lanes 1 to 3 of that word then hold
records ``tail+1`` to ``tail+3``, which are live only when the live count is
61 or more. Otherwise the append merges into the word read from the SRAM, so
no live record of a wrapped ring is overwritten.

Allocation reads take the SRAM before append work. A read issued in cycle t
returns in t+2 and holds every append taken before it, from the combining
register or the append buffer on an address match.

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

The gather station registers the 16 words of group g in T+4+g and rotates the
lanes into tick order. Supply ``S(p)`` is the running sum of asks at ticks up
to p. Demand ``D(p)`` is the batch's total buy quantity less the running sum
of bids below p, so one ascending pass over the four groups suffices. For
each tick the engine forms the volume ``min(S, D)``, the imbalance ``S - D``
and the distance to the reference, then keeps the best tick by the keys of
the port interface, section 5.1.

Volume is non-decreasing and then non-increasing over the ticks, because
supply only rises and demand only falls, so the ticks of greatest volume form
one run. The engine reports its first tick ``lo`` and last tick ``hi``. Its
register stages are counted in section 5.1.

The outcome record (``outcome_t``, 154 bits) that goes to the allocation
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
buy_count   8      Bids at the clearing tick
sell_count  8      Asks at the clearing tick
==========  =====  ==========================================================

4.2 Allocation
--------------

The allocation engine takes one outcome at a time. Pass 1 reads the batch's
words four per cycle, one from each log, and forms per-tier totals of the
asks at ``lo`` and the bids at ``hi``. Records outside ``[head, tail)`` are
masked. For tier t of a side with share A and per-tier totals Q, the amount
available to the tier is::

    avail(t) = min(Q(t), max(0, A - (Q(t+1) + ... + Q(3))))

Pass 2 reads the words again and gives each record its fill in ring order.
Asks below ``lo`` and bids above ``hi`` fill in full. A record at its side's
rationed tick takes the smaller of its quantity and what is left of its
tier's amount. Other records fill 0. Fills go into the fill queue one per
cycle while ``fill_room`` is high (at least two entries free). At the end the
engine signals ``alloc_done`` with the batch's tail as the new ring head and
pops the outcome entry.

5. Latency
==========

5.1 Budget
----------

The latency of a close is counted from its expiry cycle E, whose close time
counter value is the stamp, to the first cycle in which ``res_valid`` is high
with its result. It must not exceed 21 cycles when no other close is waiting
and ``res_ready`` is high (port interface, section 9). The close issues in
T = E + w, where w is its wait. Each step of the following table is a
register stage, and the last column gives the cycle in which the stage holds
group 3.

===============================================  ======  ==========
Step                                             Cycles  Group 3 in
===============================================  ======  ==========
Wait for a close still reading, worst case       3
Close issue in the sequencer slot                1       T+1
Bank reads of four groups, with macro access     4       T+5
Bank output register                             1       T+6
Gather station and lane rotation                 1       T+7
Running sums                                     2       T+9
Volume, imbalance and distance                   1       T+10
Best of 16 ticks and run bounds                  2       T+12
Best across groups                               1       T+13
Result format (price = base + tick)              1       T+14
Result queue and res port register               2       T+16
Total                                            19
===============================================  ======  ==========

Without a wait the result is at the port 16 cycles after expiry. A close that
expires just after another has issued waits at most three cycles, which gives
19 cycles against the bound of 21. The two spare cycles are for bus stations
that the routed design proves necessary. Any further station must be paid
for by removing a stage of arithmetic. At uncross width 8 the reads and the
worst wait each grow by four cycles, to 27 cycles against a bound of 25, so
width 8 is accepted only with a budget that closes.

5.2 Waits
---------

The three-cycle wait covers the following cases.

- A close still reading holds the next close until T+4 of the earlier one.
- An update miss in flight holds a close until its fill. A miss taken in E-1
  fills in E+2, so the close issues in E+2 at the latest, because P2 issues
  no order while the close waits for the banks. No miss starts while a close
  reads, so the two waits do not add.
- With five result credits and ``res_ready`` high, a close never waits for a
  result credit (section 2.5).

With the default batch range, the previous batch of an instrument closed at
least 1,024 cycles earlier and has been allocated unless ``fill_ready`` was
held low. The testbench measures the figure over every close that expires
with no other close waiting, and the workload run must record it.

6. Throughput
=============

6.1 Costs
---------

The cost of each event in sequencer slots and in SRAM cycles is given in the
following table. A dirty victim is a cached word that must be written back.

======================================  =====  ============  ==========
Event                                   Slots  Bank cycles   Log cycles
======================================  =====  ============  ==========
Order, ladder hit                       1      0
Order, ladder miss, clean victim        1      1
Order, ladder miss, dirty victim        1      2
Order, append into combining register                        0
Order, append to lane 0 (fresh)                              0 or 1
Order, append that needs a read                              1 or 2
Rejected packet                         1
Configuration packet                    3
Close                                   5      4 + 4
Allocation of a batch of w words                             2 x ceil(w/4)
======================================  =====  ============  ==========

A close takes the slot in T and blocks orders in T+1 to T+4 (section 2.4).
In every bank it reads four words and later writes four zeros, so each close
costs every bank eight SRAM cycles. A miss whose word has a pending clear
skips the read.

6.2 Sustained rate
------------------

The slice must accept one order every two cycles, sustained, while batches
close continuously. With the default range and all 64 instruments enabled a
close comes on average every ``2,559.5 / 64 = 40`` cycles, and at most every
16 cycles when every timer draws the 1,024-cycle minimum. At one close per
16 cycles the slice has 11 free slots for the 8 orders of each 16 cycles, and
each bank has ``16 - 8 = 8`` cycles for updates. A batch of 8 orders touches
at most three words, so allocation reads it in two cycles of every log, and
each log keeps 14 of each 16 cycles for appends.

One order every two cycles is therefore sustained, with a close every 16
cycles or less often, by any mix in which no bank takes more than half of the
orders as dirty misses, no log needs more than 14 of each 16 cycles for
appends, and no instrument takes more than 64 orders in a batch. The mixes
that meet this include:

- orders spread over many instruments near their reference ticks, which the
  bank and log rotations spread over all banks and logs (the workload run);
- orders of a few instruments on a few ticks, which hit in the caches and in
  the combining registers.

6.3 Worst mix
-------------

The lowest sustained rate comes when every order is a dirty miss in one bank,
for example instruments 0 to 15 rotating at ticks ``32 - instrument``, which
all map to bank 0 as 16 different words. Each order then costs that bank two
cycles, and each close takes eight of its cycles. With a close every C cycles
on average the accepted rate is::

    rate = (C - 8) / (2 C)   orders per cycle

This gives 0.5 orders per cycle with no closes, 0.4 at the default range's
mean of one close per 40 cycles, and 0.25 at one close per 16 cycles. The
rate_mix run must drive this mix and record its rate.

6.4 Bursts
----------

The slice accepts one order per cycle while each order finds its bank and
log ready. A bank takes a miss every two cycles and a log an append that
needs a read every two cycles. A burst that rotates over instruments 0 to 63,
each at tick 32, from rings that stand at the same position, uses bank
``instrument mod 16`` and a log that rotates with the instrument. Every bank
then sees one order in 16 cycles and every log one in four, so the burst is
accepted at one order per cycle, less five cycles for each close issued
during it.

7. Clocks, resets and modes
===========================

7.1 Clock and modes
-------------------

There is one clock, ``clk``. The modes are given in the following table.

=====  ======  =======  ======================
Mode   Period  scan_en  Use
=====  ======  =======  ======================
func   1.0 ns  0        Functional traffic
shift  5.0 ns  1        Scan shift, 200 MHz
=====  ======  =======  ======================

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

``rst_n`` is the only reset. It is timed like a west input, registered once at
the west edge and fanned out through a register tree of at most two levels.
A unit may register its reset once more, so a flop sees reset at most four
edges after ``rst_n`` is sampled low. The tree delays the pulse but keeps
its length. Every reset is synchronous and every clock gate is forced open
during reset, so a flop behind a gate is cleared within two edges, one for
the gate's latch and one for the flop. The minimum of 16 edges (port
interface, section 2) covers this with a wide margin.

Reset acts on the state as given in the following table.

=========================  ===================================================
State                      After reset
=========================  ===================================================
Pipelines, queues, FIFOs   Empty, all credits free
Instrument flops           Values of section 2.6
Ladder banks               Caches and pending clears empty, words swept to zero
Order logs                 Contents kept, unread because every ring is empty
Instrument tables          Contents kept, every instrument unwritten
Timers and generator       Stopped, seed ``0xACE12468``, close counter 0
=========================  ===================================================

No port accepts a transfer while the logic behind it is in reset or in the
ladder sweep. The close time counter is aligned to the first edge at which
``rst_n`` is sampled high, so it allows for the delay of the reset tree.

7.3 Clock gating
----------------

Clock gates are ``ICGx1_ASAP7_75t_L`` behind ``clock_gate``, with the test
enable on ``scan_en``. Each macro clock is gated by its access enable, so a
macro draws clock energy only when accessed. The gate enable is ``ce | rst``.
Wide registers that load rarely, such as queue entries, the combining
registers and the gather station, are gated by their load enable in the same
way.

8. Scan
=======

Every flop is a scan flop, and ASAP7 scan flops have no asynchronous reset,
which is why all resets are synchronous. The slice has 64 chains, with no
chain over 400 flops, so it holds up to ``64 x 400 = 25,600`` flops. The flops
are split at the median of their x positions. The west half is stitched into
chains 0 to 31 on the west scan pins and the east half into chains 32 to 63
on the east scan pins, with chain lengths within one flop of each other on
each side. A full load takes 400 shift cycles, 2.0 us at 200 MHz. The scan
insertion run records the flop count and chain lengths.

9. Floorplan
============

9.1 Outline
-----------

The macro areas are given in the following table.

=================  =====  ==============  ==========  ==========
Macro              Count  Size (um)       Each (um2)  All (um2)
=================  =====  ==============  ==========  ==========
fakeram_256x64     16     16.72 x 42.00   702.24      11,235.84
fakeram7_256x256   4      33.25 x 84.00   2,793.00    11,172.00
fakeram_32x46      2      6.08 x 11.20    68.10       136.19
Total              22                                 22,544.03
=================  =====  ==============  ==========  ==========

With an estimated 9,000 um2 of standard cells at 50 % utilization, the core
needs ``(22,544 + 9,000) / 0.5 = 63,088 um2``. At 4:1 this gives a height of
``sqrt(63,088 / 4) = 125.6 um``, so the first floorplan is 504 by 126 um
(63,504 um2). Macros cover 35.5 % of it, and the cells fill 22 % of the rest,
which leaves room for the buffers of the wide buses. The outline is
recomputed from the first synthesis and fixed at RTL freeze.

9.2 Regions
-----------

The regions follow the data flow from west to east. Their first allocation
along the 504 um axis is given in the following table. Macro widths are
fixed, and channel and logic widths are allowances that the first synthesis
resets.

===========  ==============================================================  ==========
Region       Contents                                                        Width (um)
===========  ==============================================================  ==========
West logic   Ingress parser, instrument tables, timers, ack path                  55.00
West ladder  Banks 0 to 7, two facing pairs on each edge, 14 um channels          94.88
Centre       Uncross engine                                                       50.00
East ladder  Banks 8 to 15, as the west ladder                                    94.88
Logs         Two facing pairs, 20 um channels holding the allocation engine      173.00
East logic   Fill and result egress                                               36.24
Total                                                                            504.00
===========  ==============================================================  ==========

Ladder banks stand in columns flush with the north and south core edges.
Two 42 um columns leave a 42 um street on the centre line, 40 um of it
placeable inside 1 um macro halos. Facing banks (MY and R0) share a channel
that holds their update logic and output registers. The order logs stand
flush with the south edge, leaving 42 um north of them. Macros are placed R0
or MY only, because their pins are on M4 on one side edge.

The west edge carries 391 signal pins (orders, acknowledges, clock, reset,
``scan_en`` and 64 scan pins) and the east edge 260 (fills, results and 64
scan pins), on the horizontal layers M4 and M6. On 126 um the west edge has
an average pin pitch of 0.32 um, about seven M4 tracks. The north and south
edges carry no signal pins.

9.3 Wide buses
--------------

Every bus wider than 64 bits is listed in the following table. The routed run
records each stage's routed length and worst slack in the bus plan.

=================  ===========  ======================  =============================  ===========
Bus                Width        From, to                Stations                       Layers
=================  ===========  ======================  =============================  ===========
Order input        256          West pins, skid buffer  West port register             M4, M6
Close descriptor   71           Sequencer, uncross      Sequencer register, uncross    M4, M6
                                                        input register
Gather             1,024        Bank channels,          Bank output register, gather   M4, M6
                   (2 x 512)    uncross                 station
Log append         79           Sequencer, logs         P2 register, log append        M4, M6
                                                        buffer
Outcome            154          Uncross, allocation     Format register, outcome       M4, M6
                                                        queue
Log read           4 x 256      Logs, allocation        Log output register            Channels
Fill               128          Allocation, east pins   Fill queue, east port          M4, M6
                                                        register
=================  ===========  ======================  =============================  ===========

The gather bus is 16 words of 64 bits, because the order counts of the
clearing tick are needed for the fill records. It runs at most half the
ladder region, from each bank channel into the street and on to the centre.

Over a macro only M5 to M7 are free, so east-west buses use M4 and M6 in the
street and M6 over the bank columns. The street gives ``40 / 0.048 = 833`` M4
and ``40 / 0.064 = 625`` M6 tracks, and the two bank columns give
``2 x 42 / 0.064 = 1,312`` more M6 tracks, 2,770 in all. Over the east ladder
the buses need about 850 tracks (gather half 512, outcome 154, log append 79,
result 64, update 41), a third of the supply. The log append bus gets a
mid-strip station only if the routed length needs one, and the station then
counts in ``app_ready``.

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

Signals route on M1 to M7. M8 (horizontal) and M9 (vertical) carry the power
straps, fed for analysis from a modelled bump array of 50 um pitch for each
net. Rails on M1 and M2 and the macros' M4 pins reach M9 through via stacks
along the M9 straps. The static drop must stay within 3 % of the supply on
each rail. The drop analysis uses the Liberty power plus the full-load
figures of section 10.1, and the grid is sized with an early drop run on the
placed design. If the ladder region needs more metal, short M7 straps may be
added over the bank columns where the bus plan shows the vertical tracks are
spare.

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

Two cases can hold a close beyond the budget of section 5 although no other
close is waiting at its expiry. Neither is covered by the bound's conditions
in the port interface, section 9.

- **Pending clears after a run of closes.** Closes issued four cycles apart
  leave a bank no idle cycle, so four of them fill its four pending-clear
  entries. A close that expires just after the fourth then waits for its
  reads and for four zero writes, about eight cycles, and its result arrives
  about 24 cycles after expiry. One pending bit per ladder word (256 per bank)
  would remove the wait. The case belongs in the close_pairs run: five closes
  four cycles apart, the fifth expiring in the cycle after the fourth
  issues.
- **Outcome queue full.** Allocation gives one fill per cycle, and at one
  order every two cycles it is busy for half of the time or more. Four
  batches can then be in uncross or allocation at once, and a further close
  is held until an outcome entry is freed. The workload run records how many
  closes were held this way.
