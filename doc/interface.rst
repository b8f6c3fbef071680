.. ===========================================================================
.. interface.rst : ports, packets and records of fba_slice
.. ===========================================================================

==================================
Traunsee-FBA slice: port interface
==================================

The slice ``fba_slice`` takes order and configuration packets on its west
edge, acknowledges each of them on the west edge, and publishes one batch
result for every batch close and one fill record for every accepted order on
its east edge. This document states everything that is visible at the ports,
fully enough to build a checking model from it. Numbers are decimal unless
written with a ``0x`` prefix, and bit ranges are given as ``[msb:lsb]``.

1. Ports
========

All ports are synchronous to the rising edge of ``clk``. The ports are listed
in the following table.

=============  =====  =====  ====  ==================================================
Port           Dir    Width  Edge  Use
=============  =====  =====  ====  ==================================================
clk            in     1      west  Clock, 1.0 GHz in functional mode
rst_n          in     1      west  Synchronous reset, active low
ord_valid      in     1      west  Packet valid
ord_data       in     256    west  Order or configuration packet (section 3)
ord_ready      out    1      west  Slice takes a packet
ack_valid      out    1      west  Acknowledge valid
ack_data       out    64     west  Acknowledge record (section 4)
ack_ready      in     1      west  Order spine takes an acknowledge
fill_valid     out    1      east  Fill valid
fill_data      out    128    east  Fill record (section 6)
fill_ready     in     1      east  Publisher takes a fill
res_valid      out    1      east  Batch result valid
res_data       out    64     east  Batch result record (section 5)
res_ready      in     1      east  Publisher takes a result
scan_en        in     1      west  Scan shift enable, held low in functional mode
scan_in        in     64     both  Scan chain inputs, chains 0 to 31 west, 32 to 63 east
scan_out       out    64     both  Scan chain outputs, same sides as scan_in
=============  =====  =====  ====  ==================================================

Every stream is valid/ready. A transfer takes place on a rising edge of
``clk`` at which valid and ready are both high. A source holds valid and data
steady until the transfer. Every output of the slice is driven straight from a
register, and ``ord_ready`` is registered, so a packet offered while
``ord_ready`` is low waits and is never lost. The slice may hold ``ord_ready``
low for any number of cycles, and the spine may hold ``ack_ready``,
``fill_ready`` and ``res_ready`` low for any number of cycles. Back-pressure on
any stream never drops or reorders a record.

In the RTL ``scan_out`` is tied low and the chains are stitched in the
implementation flow. ``scan_en`` is held low whenever the slice carries
traffic.

2. Reset
========

``rst_n`` is synchronous to ``clk`` and comes from the chip's reset controller.
It must be held low for at least 16 consecutive rising edges of ``clk``. The
reset clears every pipeline, queue, pointer and flag of the slice. It does not
clear the instrument tables (base price and band), which keep their contents
but count as unwritten until a table packet writes them.

Number the rising edges of a reset from edge 0, the first edge at which
``rst_n`` is sampled low. The west port registers take ``rst_n`` straight
from its pin, the east port registers take it after its first register, and
the rest of the slice takes it through a two-stage register tree. While
``rst_n`` stays low, and until the ladder sweep ends, the slice holds
``ord_ready`` and ``ack_valid`` low from edge 1 on, and ``fill_valid`` and
``res_valid`` low from edge 2 on. A transfer on edge 0 of a reset, or on
edge 1 at the east ports, is void: a packet taken then gets no acknowledge,
and a record taken then belongs to the state that the reset discards. The
sweep
writes zero to every ladder word. It starts when ``rst_n`` is sampled high and
takes 256 cycles, so ``ord_ready`` first rises between 256 and 272 cycles after
the first rising edge at which ``rst_n`` is sampled high. A packet offered in
the first cycle after reset simply waits for ``ord_ready``.

After reset the slice holds the following defaults.

===================  ==========================================================
Setting              Value after reset
===================  ==========================================================
Instrument state     Every instrument unwritten and disabled, batch number 0
Lit reference        Tick 32 for every instrument
Batch length range   1,024 to 4,095 cycles
Tier bounds          100, 1,000 and 10,000
Random seed          0xACE12468
Close time counter   0
===================  ==========================================================

The close time counter counts rising edges of ``clk`` modulo 128. It is 0 in
the cycle that starts at the first edge at which ``rst_n`` is sampled high, so
a timer that expires in the cycle ending at the k-th edge after that one
carries stamp k - 1 modulo 128. It is used only for the close stamp in the
batch result.

3. Packets on ord_data
======================

3.1 Common fields
-----------------

Every packet carries an operation code, an instrument and a tag in the same
places, as given in the following table. Bits that a packet does not use are
ignored.

============  ===========  ===================================================
Field         Bits         Meaning
============  ===========  ===================================================
opcode        [255:252]    Packet kind, section 3.2
reserved      [251:248]    Ignored
instrument    [247:240]    Instrument 0 to 63, for the kinds that name one
tag           [239:208]    Returned in the acknowledge; the handle of an order
============  ===========  ===================================================

3.2 Packet kinds
----------------

The packet kinds are given in the following table.

======  ============  ========================================================
Code    Kind          Fields beyond the common ones
======  ============  ========================================================
0x1     ORDER         side [207] (0 buy, 1 sell), price [199:176], quantity [175:160]
0x2     TABLE         base price [199:176], band [173:168]
0x3     REFERENCE     lit reference tick [167:160]
0x4     ENABLE        enable [160]
0x5     RANGE         shortest batch [171:160], longest batch [187:176]
0x6     TIERS         bound 1 [175:160], bound 2 [191:176], bound 3 [207:192]
0x7     SEED          seed [191:160]
======  ============  ========================================================

Prices are unsigned 24-bit numbers in price units. One tick is one price unit,
so an order at price ``P`` for an instrument with base price ``B`` stands at
tick ``P - B``. The ladder holds ticks 0 to 63. Quantities are unsigned
16-bit numbers.

ORDER, TABLE, REFERENCE and ENABLE name an instrument. RANGE, TIERS and SEED
are global and ignore the instrument field, which the acknowledge still
echoes.

3.3 Effects of configuration packets
------------------------------------

Packets are handled strictly in arrival order, and each packet sees the
effect of every packet accepted before it.

- TABLE writes the instrument's base price and band and marks the instrument
  as written. The band is the largest distance in ticks between an order and
  the lit reference.
- REFERENCE sets the instrument's lit reference tick. It is accepted at any
  time, also while the instrument trades, and a close uses the reference that
  is in force when the close is issued.
- ENABLE with enable 1 enables the instrument and starts its batch timer with
  a newly drawn length. This also applies to a disabled instrument whose timer
  has expired and whose close has not been issued yet, so its open batch then
  runs for the new length (section 10 gives the exact outcome). Enabling an
  instrument that is already enabled changes nothing. ENABLE with enable 0
  disables the instrument at once, so later orders are rejected. Its open
  batch still closes when its timer expires and is published as usual, and
  the timer then stops.
- RANGE sets the shortest and longest batch length. It applies from the next
  length that is drawn.
- TIERS sets the three size-tier bounds. An order's size tier is the number
  of bounds that are less than or equal to its quantity, from 0 to 3. The
  tier is fixed when the order is accepted, so a change applies only to
  orders accepted after it.
- SEED loads the random length generator, section 7.2.

4. Acknowledge records on ack_data
==================================

Every packet produces exactly one acknowledge, and acknowledges leave in
packet order. The record is given in the following table.

============  ===========  ===================================================
Field         Bits         Meaning
============  ===========  ===================================================
status        [63:60]      0 accepted, otherwise a reject code (section 4.1)
opcode        [59:56]      The packet's opcode
instrument    [55:50]      The packet's instrument field, bits [245:240]
reserved      [49:48]      0
batch         [47:32]      Accepted order: number of the batch that it joined; else 0
tag           [31:0]       The packet's tag
============  ===========  ===================================================

4.1 Reject codes
----------------

A packet is checked in the order of the following table, and the first check
that fails gives the code. A rejected packet changes nothing in the slice.

====  ==============  =============================  ============================================================
Code  Name            Packets                        Condition
====  ==============  =============================  ============================================================
1     BAD_OPCODE      any                            opcode is 0 or greater than 7
2     BAD_INSTRUMENT  ORDER, TABLE, REFERENCE,       instrument field greater than 63
                      ENABLE
3     BAD_QUANTITY    ORDER                          quantity is 0
4     UNWRITTEN       ORDER, ENABLE with enable 1    no TABLE packet has been accepted for the instrument since reset
5     DISABLED        ORDER                          the instrument is disabled
6     OFF_LADDER      ORDER                          price below the base price, or more than 63 ticks above it
7     OFF_BAND        ORDER                          tick more than band ticks away from the lit reference
8     RING_FULL       ORDER                          the instrument's log ring holds 64 records (section 8)
9     BUSY            TABLE                          the instrument's log ring holds any record
10    BAD_CONFIG      TABLE, REFERENCE, RANGE,       see section 4.2
                      TIERS, SEED
====  ==============  =============================  ============================================================

RING_FULL and BUSY count every order accepted ahead of the packet, and the
records of every closed batch not allocated (section 9) before the cycle in
which the packet looks at the ring. That cycle can be any from the cycle
after the packet's transfer to the second cycle before the packet applies. A
packet held behind acknowledges can therefore be rejected although the ring
emptied while it waited.

4.2 Configuration limits
------------------------

A configuration packet is rejected with BAD_CONFIG in the following cases.

- TABLE: the band reaches beyond the ladder from the current lit reference
  (reference minus band below 0, or reference plus band above 63), or the base
  price is above 16,777,152 so that tick 63 would not fit in 24 bits.
- REFERENCE: the tick field is above 63, or the instrument is written and the
  new reference with its band reaches beyond the ladder.
- RANGE: the shortest length is below 321, or the longest is below the
  shortest. The shortest length bounds how long closes can hold an order
  (section 9).
- TIERS: the bounds are not in order (bound 1 above bound 2, or bound 2 above
  bound 3).
- SEED: the seed is 0.

5. Batch results on res_data
============================

Every close produces exactly one batch result, an empty batch included. The
record is given in the following table.

============  ===========  ===================================================
Field         Bits         Meaning
============  ===========  ===================================================
instrument    [63:58]      Instrument
tick          [57:52]      Clearing tick
volume        [51:30]      Executed volume, in each direction
imbalance     [29:7]       Supply minus demand at the clearing tick, two's complement
stamp         [6:0]        Close time counter in the cycle of the close
============  ===========  ===================================================

The clearing price is the base price plus the clearing tick, and it stands in
every fill record of the batch. Results leave in close order. For each
instrument the results come in batch order, starting from batch 0 after reset.

5.1 Uncross
-----------

For a closed batch, supply ``S(p)`` at tick ``p`` is the sum of the quantities
of the batch's sell orders at ticks up to and including ``p``. Demand ``D(p)``
is the sum of the quantities of its buy orders at ticks ``p`` and above. The
executable volume is ``V(p) = min(S(p), D(p))``. The clearing tick is the tick
that ranks first by the following keys, in turn:

1. greatest volume ``V(p)``;
2. least absolute imbalance ``|S(p) - D(p)|``;
3. least distance ``|p - r|`` to the lit reference tick ``r`` in force at the
   close;
4. lower tick.

The ticks whose volume equals the greatest volume ``Vmax`` form one run from
``lo`` to ``hi``. A batch in which no order crosses has ``Vmax`` of 0, a run
from tick 0 to tick 63, and every fill quantity 0.

5.2 Allocation
--------------

Every fill is at the clearing price. Each side's fills add up to ``Vmax``.

- Sells at ticks below ``lo`` fill in full. Sells at ``lo`` share
  ``Vmax - S(lo - 1)``, where ``S(-1)`` is 0. Sells above ``lo`` do not fill.
- Buys at ticks above ``hi`` fill in full. Buys at ``hi`` share
  ``Vmax - D(hi + 1)``, where ``D(64)`` is 0. Buys below ``hi`` do not fill.
- A shared amount goes to the orders at that tick by size tier, largest tier
  first, and within a tier by time, earliest accepted first. Each order takes
  the smaller of its quantity and what is left, so at most one order of a
  side is filled in part.

6. Fill records on fill_data
============================

After a batch closes, the slice produces one fill record for every order of
the batch, a fill quantity of 0 included. The record is given in the
following table.

===========  ===========  ===================================================
Field        Bits         Meaning
===========  ===========  ===================================================
handle       [127:96]     The order's tag
batch        [95:80]      Batch number
instrument   [79:74]      Instrument
side         [73]         0 buy, 1 sell
last         [72]         1 on the last fill record of the batch
price        [71:48]      Clearing price, base price plus clearing tick
fill         [47:32]      Filled quantity, 0 to the order quantity
quantity     [31:16]      Order quantity
buy count    [15:8]       Buy orders of the batch at the clearing tick
sell count   [7:0]        Sell orders of the batch at the clearing tick
===========  ===========  ===================================================

The fill records of a batch leave together, in the order in which the slice
accepted the orders. Batches are allocated in close order, so fill records of
different batches never interleave. An empty batch has no fill records.
Unexecuted quantity is not carried into the next batch.

7. Batches
==========

7.1 Batch membership and closes
-------------------------------

Each enabled instrument always has one open batch. A batch closes in the
cycle in which its timer expires. The sequencer then issues the close in its
own slot, and an order belongs to the batch that is open for its instrument
when the sequencer issues the order. The acknowledge of an accepted order
gives that batch's number. Batch numbers count from 0 after reset and step by
one at every close of the instrument.

A close is held, and its timer stays expired with the batch open, while the
queues behind the uncross have no room for another close: a result entry
while five earlier results are still in the slice, and an outcome entry
while 8 closed batches are not yet allocated (section 9). Back-pressure on
the east ports therefore lengthens batches, and orders keep joining the open
batch until the close is issued. A close is not held while the instrument's
previous batch is not yet allocated. Each closed batch keeps its own
records in the ring (section 8), and batches are allocated in close order,
so the fill records of one instrument's batches still leave in batch order.

The stamp in the batch result is the value of the close time counter in the
cycle in which the timer expired.

7.2 Batch length
----------------

When a timer starts, on an accepted ENABLE with enable 1 or at the issue of a
close of an enabled instrument, it is loaded with a length drawn from the
random length generator. The batch closes that many cycles after the timer
starts, later if the close is held. The generator is a 32-bit linear-feedback
shift register that advances once for each length drawn. A length lies in the
configured range, from the shortest to the longest length inclusive.

8. Log ring
===========

Each instrument keeps its accepted orders in a ring of 64 records that its
unallocated closed batches and its open batch share. A record enters the
ring when its order is accepted. The records of a closed batch leave the
ring in the cycle in which the batch is allocated (section 9). An order that
finds 64 records in its instrument's ring is rejected with RING_FULL, and a
TABLE packet that finds any record there is rejected with BUSY. Section 4.1
gives the cycle in which a packet looks.

9. Latency and rate
===================

A batch result leaves on ``res_data`` at most 21 cycles after its batch
closes, counting from the cycle in which its timer expired to the first cycle
in which ``res_valid`` is high with that result. The bound holds when all of
the following are true in every cycle from the expiry to the result:

- no other batch whose timer expired earlier, or in the same cycle, is still
  waiting for its close (a close waits from its expiry to the cycle before
  its issue, or, when an ENABLE restart cancels it, to the cycle in which
  the ENABLE applies);
- ``res_ready`` is high;
- fewer than 8 other batches whose timers expired in the same cycle or
  earlier are still unallocated.

Batches are allocated in close order. A batch with orders is allocated in the
cycle in which its last fill record enters the fill queue. That is after its
result is formed and no later than the cycle in which the record is taken.
With ``fill_ready`` low the fill queue and the ``fill_data`` register hold
four fill records, or five when the last two enter in consecutive cycles. An
empty batch is allocated once its result is formed and every batch closed
before it is allocated. It does not wait for its result to be taken.

The bound includes the wait for a close that is already reading the ladder.
The first condition is the requirement's own. The second and third follow
from the finite queues behind the uncross under east back-pressure that may
last any number of cycles. An earlier batch of the same instrument that is
not yet allocated counts toward the 8 like any other.

Closes never hold a packet for good. While ``ack_ready`` is high, an
accepted order that waits only for closes issues within 320 cycles, and
within 5n cycles when only n instruments have a running or expired timer.
Every other packet waits for closes at most one cycle in four. A packet
behind a waiting order moves on once the order has issued. The
specification, section 2.8, derives these figures from the shortest batch
length of section 4.2.

With ``ack_ready`` and ``fill_ready`` high and the batch length range at its
reset value, the slice accepts one order every two cycles sustained while
batches close continuously, and one order per cycle in bursts. The order
mixes for which these rates hold, and the worst mix with its rate, are stated
in the specification.

10. Requests that meet on one resource
======================================

The outcome wherever two requests meet on one instrument, address or resource
is given in the following table.

================================================  ==============================================================
Requests                                          Outcome
================================================  ==============================================================
An order and a close of the same instrument       Sequencer order decides: an order issued before the close
                                                  joins the closing batch, an order issued after it joins the
                                                  next batch. The acknowledge states which.
Two timers that expire in one cycle               Both batches close in that cycle. The sequencer issues one
                                                  close at a time, and the order between the two is free.
A close and a close that expired in an earlier    The earlier close issues first, except in the case given
cycle                                             below the table.
A close and a close still reading the ladder      The later close waits until the earlier one has read all of
                                                  the ladder. Its result counts its latency from its expiry.
A TABLE packet for an instrument with records     Rejected with BUSY. REFERENCE and ENABLE are accepted.
An order for an instrument just disabled          Rejected with DISABLED if the ENABLE packet came first.
An update and a ladder word of a closed batch     The update starts from zero, so no quantity of a closed
                                                  batch reaches a later result.
An append and an allocation read on one log word  The read returns the word with every append issued before
                                                  it.
A close and the allocation of the instrument's    The close does not wait. Its result may leave before the
previous batch                                    previous batch's last fill record. The fill records of the
                                                  two batches leave in batch order.
ENABLE with enable 1 and the close of the same    The sequencer orders them, and they never apply in one
disabled instrument after its timer expired       cycle, because a close that can issue takes the cycle
                                                  first. Let S be the cycle in which the ENABLE applies. A
                                                  close issued before S closes the batch, whose result
                                                  carries the stamp of that expiry. The timer stopped at
                                                  that close, and the ENABLE starts it, so the next batch
                                                  closes L cycles after S. Otherwise the
                                                  close never issues and no result is published for that
                                                  expiry. The open batch keeps its number, takes the orders
                                                  accepted after S and closes L cycles after S. The ENABLE
                                                  is accepted in both cases.
ENABLE with enable 0 and the close of the same    A close issued before the ENABLE applies restarts the
instrument                                        timer. The next batch takes orders until the ENABLE
                                                  applies, closes when that timer expires, and its close
                                                  stops the timer. A close issued after the ENABLE applies
                                                  is the last, and the timer stops at its issue.
================================================  ==============================================================

Closes issue in the order in which they enter the close queue. The queue
holds a head, whose close is presented to the sequencer, and up to 16
entries behind it. An entry is a close that waits for its issue, or a stale
entry. A stale entry is left by each ENABLE that restarts an instrument
whose close has entered, and it keeps its room until the head passes over
it. An instrument has at most one live entry. At most one close enters the
queue in each cycle, and none enters in a cycle in which 16 entries stand
behind the head and the head stays. A close whose timer expires in cycle E
enters in E-2 when the queue has room and no close of an earlier expiry
waits. Otherwise it waits in the expired set. While the expired set holds a
close, the one with the lowest instrument index enters, and no close due
to enter on time in that cycle does.

The queue moves by the following rules, which place a close that enters an
empty queue in E-2 at the head in E-1 and present it in E:

- The head leaves in the cycle after its close issues, and a head that goes
  stale leaves in the cycle after its ENABLE applies.
- In a cycle in which the head is empty or leaves, the first live entry
  behind it moves to the head in the next cycle, and every stale entry
  ahead of that entry leaves the queue in the same cycle. When no live
  entry stands behind the head, every stale entry leaves, and a close that
  enters in that cycle moves to the head in the next cycle. A close can
  enter in that cycle even when 16 entries stand behind the head.
- A live head is presented from its second cycle at the head.

For a close issued in T, the head leaves in T+1, and a close can enter in
T+1. The first live entry behind the head is at the head in T+2 and is
presented from T+3, however many stale entries stood ahead of it.

A close therefore passes a close that expired in an earlier cycle only
when both wait in the expired set and the passing close has the lower
instrument index. The earlier close has then waited there since its expiry
because the queue was full or another close entered in each cycle. Closes
therefore issue in expiry order while fewer than 16 entries stand behind
the head and no two timers expire in one cycle.

The ENABLE rows can be checked cycle by cycle from the ports. A packet taken
at ``ord_data`` in cycle A, with no packet ahead of it in the slice, applies
in S = A+3, or in A+4 if a close issues in A+1, A+2 or A+3, because a close
holds the packet for one cycle wherever it is in the slice. Its
acknowledge is at ``ack_data`` from S+2 when no earlier acknowledge waits.
When no order issued in the two cycles before, a close with no other close
waiting issues in the first cycle from its expiry that is at least four
cycles after the previous close issue and in which it holds a result
credit and an outcome credit. A close that expired before the previous
close issued may also wait for an order that two closes have already
passed. A result credit can be used again two cycles after ``res_ready``
takes a result, and the five credits are all free when no result is in the
slice. An outcome credit can be used again in the cycle after its batch is
allocated (section 9), and the eight credits are all free when every closed
batch is allocated. The result is at ``res_data`` 17 cycles after the issue
when, in the cycle before, no earlier result is queued and ``res_data`` is
empty or taken.
An ENABLE that applies in the cycle after the close of its instrument
issues still starts the timer, and the next batch closes L cycles after
S.
