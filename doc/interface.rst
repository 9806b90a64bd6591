Balta-FRM interface
===================

Balta-FRM takes IQ payload beats from the carrier switch, queues them per
carrier, and frames them as 19-byte messages on eight 8b/10b lanes. On receive
it locks to each lane, parses the messages, and releases each payload a
programmed number of ticks after its timestamp. This note gives everything
that can be seen at the ports and through the configuration ring. It is
enough to verify the block from. The sizes below are for ``NUM_CARRIERS`` (C)
= 16 unless a formula is given.

Sizes and symbols
-----------------

.. list-table::
   :header-rows: 1

   * - symbol
     - meaning
     - C = 16
   * - C
     - carriers, the ``NUM_CARRIERS`` parameter of ``balta_frm`` (16, 18, 20, 24, 30 or 32)
     - 16
   * - D
     - entries per carrier and direction: the largest divisor of 2,880 / C that is at most 1,024 / C
     - 60
   * - tick
     - 2C core cycles
     - 32 cycles
   * - E
     - transmit expiry age, D - 4 ticks
     - 56
   * - group
     - 360 core cycles, 200 beats, 400 characters
     -
   * - master frame
     - 16 groups, 5,760 cycles, 2,880 / C ticks
     - 180 ticks

A timestamp (ts) is the tick count modulo D. A master frame holds a whole
number of D-tick periods, so the count runs on without a jump across frames.

Cycle conventions
-----------------

All ports except the ring ports are synchronous to the rising edge of ``clk``.
"Cycle n" is the period that starts at a rising edge. An input is sampled in
cycle n when it is captured at the edge that ends cycle n. An output
presented in cycle n changed at the edge that starts it. Every output is
driven by a register.

The transmit count ``n`` runs from 0 to 5,759 and defines the transmit master
frame. It is fixed by lane 0: the beat that carries lane 0's K28.7 is
presented in cycle n = 0. Transmit tick T covers n = 2CT to 2CT + 2C - 1.
Cycles with even n are write cycles and cycles with odd n are read cycles for
both queues.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.10592 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``txs_payload``
     - in
     - 128
     - ``clk``
     - transmit payload beat
   * - ``txs_carrier``
     - in
     - 5
     - ``clk``
     - carrier tag of the beat
   * - ``txs_valid``
     - in
     - 1
     - ``clk``
     - beat offered
   * - ``txs_ready``
     - out
     - 1
     - ``clk``
     - beat taken when ``txs_valid`` and ``txs_ready`` are both high
   * - ``txl0_data`` .. ``txl7_data``
     - out
     - 16
     - ``clk``
     - two transmit characters, character 0 in bits 7:0
   * - ``txl0_k`` .. ``txl7_k``
     - out
     - 2
     - ``clk``
     - K flags, bit 0 for character 0
   * - ``txl0_valid`` .. ``txl7_valid``
     - out
     - 1
     - ``clk``
     - beat presented
   * - ``rxl0_data`` .. ``rxl7_data``
     - in
     - 16
     - ``clk``
     - two receive characters, character 0 in bits 7:0
   * - ``rxl0_k`` .. ``rxl7_k``
     - in
     - 2
     - ``clk``
     - K flags
   * - ``rxl0_valid`` .. ``rxl7_valid``
     - in
     - 1
     - ``clk``
     - beat offered; there is no back-pressure
   * - ``rxs_payload``
     - out
     - 128
     - ``clk``
     - released payload, zero when ``rxs_valid`` is low
   * - ``rxs_carrier``
     - out
     - 5
     - ``clk``
     - carrier of the released payload, zero when ``rxs_valid`` is low
   * - ``rxs_valid``
     - out
     - 1
     - ``clk``
     - payload released in this cycle
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low
   * - ``ring_si``
     - in
     - 1
     - ``ring_clk``
     - chain input
   * - ``ring_so``
     - out
     - 1
     - ``ring_clk``
     - chain output, bit 0 of the chain
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - shift the chain one bit
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - request a copy of the staged configuration into the core
   * - ``ring_capture``
     - in
     - 1
     - ``ring_clk``
     - request a status snapshot into the chain
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs; low in the RTL, stitched after placement

Resets
------

Both resets are sampled by two-flop synchronizers on both edges. The core
enters reset two ``clk`` edges after ``rst_n`` is first sampled low and
leaves it two edges after it is first sampled high. Let R be the first edge at
which ``rst_n`` is sampled high. The cycle that starts at edge R + 2 is the
first in which registers hold values computed out of reset. In that cycle
``txs_ready`` is high and the transmit count is n = 5,752 (tick
2,880 / C - 1). The ring side behaves alike with ``ring_rst_n`` and
``ring_clk``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - leaves alone
   * - ``rst_n``
     - 4 ``ring_clk`` periods (80 ns, 89 core cycles), both clocks running
     - transmit and receive queues and calendars, lane framers and their
       positions, lane locks and FIFOs, both time bases, counters,
       ``update_count``, the active configuration (all slots unassigned,
       weights 1, delays 0, transmit headers 0, map empty, no reference lane),
       the core side of both handshakes
     - the staged chain, the status snapshot registers, SRAM contents
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods, ``ring_clk`` running
     - the whole chain to zero, the ring side of both handshakes, the sticky
       flags
     - traffic, the active configuration, counters

The minimum lengths cover the two-stage synchronizer of the reset itself, one
cycle of synchronous reset, and, for ``rst_n``, the three ring cycles that the
ring side needs to see the core-reset flag before the core leaves reset.

While the core is in reset ``txs_ready``, every ``txl*_valid`` and
``rxs_valid`` are low, receive beats are ignored, and ring requests are
refused. A receive beat presented in cycle R + 1 is taken. One presented in
cycle R or earlier is ignored. A beat taken in the two cycles between
``rst_n`` falling and the core entering reset is discarded by the reset, as
is every message in flight. While
the ring side is in reset ``ring_shift``, ``ring_update`` and ``ring_capture``
are ignored and ``ring_so`` is low.

Transmit sample port
--------------------

A beat is taken in cycle n when ``txs_valid`` and ``txs_ready`` are high in
it. The builder has one holding register. A held beat is written to its
carrier's queue in the first write cycle after it was taken in which the
carrier has not yet been written in the current tick. A carrier takes at most
one message per tick.

- ``txs_ready`` is high in a cycle when the holding register is empty, or
  when the held beat is written in that cycle. It is low in reset.
- The message gets ts = (tick of its write cycle) mod D.
- A beat with ``txs_carrier`` of C or more is discarded in the first write
  cycle after it was taken and counted in ``tx_tag_drop``. It is not
  written, so ``txs_ready`` is low in that cycle.
- From the first write cycle in which the held beat is refused because its
  carrier was already written in this tick, every cycle before its write
  cycle counts once in ``tx_stall``. A beat taken in the last write cycle of
  a tick waits one read cycle but has missed no write cycle, and does not
  count.

A source that sends carriers in a fixed rotation, one beat every two cycles,
never stalls.

Transmit queues and slot assignment
-----------------------------------

Each carrier has a queue of D entries, indexed by timestamp. A grant takes the
carrier's oldest message, found by scanning timestamps upward from
(tick + 1) mod D. A message is never sent twice.

- At the first cycle of tick T every message with ts = (T - E) mod D is
  removed unsent and counted in ``tx_overflow``. So no message older than E
  ticks leaves. A receiver never sees an age that wraps modulo D provided
  that a message takes under 4 ticks from its grant to the far end's
  receive lookup, link delay, lane skew and FIFO wait included (128 cycles).
- Each lane slot (lane l, slot s) has a timing table entry (assigned flag,
  carrier). An assigned slot whose carrier has a queued message carries that
  carrier's message and uses no credit. A table carrier of C or more counts
  as unassigned.
- An unassigned slot, or one whose carrier is empty, goes to weighted
  round-robin. The pointer p and credit k start at carrier 0 and 0. A pick
  takes the first carrier at or after p, in increasing order modulo C, that
  has a queued message and a weight of 1 or more. If that is p, k grows by
  one, otherwise p moves to it and k becomes 1. When k reaches the carrier's
  weight, p moves to the next carrier and k returns to 0. A weight of 0 takes
  a carrier out of round-robin.
- When no eligible carrier has a message, the slot carries the idle message.
- A message is eligible for a slot exactly when it was written at least 12
  cycles before the cycle in which the slot's first character is presented.
- Slots are granted in the order of their first characters. A slot whose
  first character is presented in cycle P takes its message in cycle P - 5
  when P is odd, and in P - 4 or P - 6 when P is even (fixed for each slot
  by the grant schedule, and free to a user).

Transmit lane ports
-------------------

Lane l presents beat b (0 to 199) of each group in cycle
n = (360g + 45l + floor(9b/5)) mod 5,760, for its groups g = 0 to 15. So
``txl*_valid`` is high in exactly 5 of every 9 cycles, evenly spread. Beat b
carries characters 2b (bits 7:0, ``k[0]``) and 2b + 1 (bits 15:8,
``k[1]``). When ``txl*_valid`` is low, data and K flags are zero.

Character 0 of each group is the marker: K28.7 (``8'hFC``, K flag 1) in group
0 of the lane's master frame, else K28.5 (``8'hBC``, K flag 1). Message s (0
to 20) takes characters 1 + 19s to 19 + 19s, all with K flag 0:

.. list-table::
   :header-rows: 1

   * - character
     - content
   * - 0
     - address[12:5]
   * - 1
     - {address[4:0], type[4:2]}
   * - 2
     - {type[1:0], ts[5:0]}
   * - 3 + i (i = 0 to 15)
     - payload[8i + 7 : 8i]

A carrier's message carries the address and type of its transmit header. The
idle message has address ``13'h1FFF``, type 0, ts 0 and a zero payload.

After the core leaves reset every lane is quiet until its first master frame:
lane l presents its first beat (a K28.7) at n = 45l of the first frame.

Receive lane ports
------------------

A receive lane may present a beat in any cycle. In any window of m
consecutive cycles it may present at most floor(25m / 42) + 16 beats. That is
the lookup's service rate of 21 messages in 336 cycles, which is 7.1% over
line rate, plus a burst of 16 beats. Characters are taken in order, character
0 of a beat first.

- Hunting, a lane takes any K28.5 or K28.7 in either position as a candidate
  marker and expects the next one exactly 400 characters later. It locks on
  the fourth marker in such a row. A candidate whose expected position holds
  no marker sends the lane back to hunting.
- Locked, each expected marker position holding a marker resets the bad
  count. One holding anything else adds one, and the fourth in a row drops
  lock. Messages are delineated in every group that follows a marker
  position while locked, from the group of the fourth good marker on,
  including groups whose marker was bad.
- Message characters are taken as data whatever their K flags.
- Each lane has a FIFO of four messages. A message that completes while the
  FIFO holds four at the start of the cycle is discarded and counted in
  ``rx_fifo_drop``, even if the lookup takes one in the same cycle. A message in
  progress when lock drops is discarded without a count.

Receive lookup
--------------

The lookup takes one message per write cycle from the lane FIFOs, in
round-robin order over the lanes that have one, starting after the lane
served last (after lane 0 when none has been served since reset). A message
whose last character is sampled in cycle m can be taken from cycle m + 2. Each message is judged in this order, and the first rule that
applies decides it:

1. Address ``13'h1FFF``: the idle message, dropped without a count.
2. No valid map entry with its address: ``rx_nomatch``. The lowest matching
   map index wins.
3. Map carrier of C or more, or ts of D or more: ``rx_range``.
4. Receive time base not aligned: ``rx_unaligned``.
5. Late (below): ``rx_late``.
6. Entry (carrier, ts) already holds a message: the new one replaces it and
   ``rx_duplicate`` counts.
7. Otherwise it is stored.

Receive time base
-----------------

The receive count r runs like the transmit count, with receive ticks of 2C
cycles, and always has the parity of n. With no reference lane configured, r
equals n and the time base is aligned. With a reference lane, the time base
starts unaligned after reset, after a change of the reference settings, and
when the reference lane drops lock. In the last case it becomes unaligned
three cycles after the beat with the fourth bad marker is sampled, and
messages taken from that cycle on are dropped as unaligned. In the cycle in which a locked reference
lane's K28.7 marker is sampled, the expected count is the programmed offset,
raised by one when its parity differs from n. A K28.7 that completes the
lock counts as well. The count is loaded so that it would have read the
expected value in the marker's cycle m, and the load takes effect in cycle
m + 3. Messages taken up to m + 2 are judged with the old count, releases
presented up to m + 6 follow the old count, and the clear that comes with a
load suppresses releases from m + 4. Markers sampled in the two cycles
before a copy that changes the reference settings are ignored. A marker
sampled in the copy cycle counts with the new settings. One sampled three
cycles before the copy acts with the old settings, and the change then takes
effect as usual.

- Unaligned, the count takes the expected value and the time base becomes
  aligned.
- Aligned, a count within 16 cycles of the expected value is kept. A larger
  error loads the expected value.

Every load of the count, and every change of the reference settings
(turning the reference lane off included), clears the receive calendar and
counts the cleared entries in ``rx_late``. A message that the lookup has
taken but not yet stored at that cycle is counted late as well. Entries kept
across a load would leave at times unrelated to their timestamps, so none
are kept. Messages are stored only while aligned. Releases go on in either
state.

A change of the reference settings copied in cycle y clears the calendar at
the end of cycle y + 1. A release presented in y + 1 still leaves, and
releases from y + 2 on are cleared and counted late. Messages taken up to
cycle y are not stored. Those taken aligned count late. For a message taken
in cycle y, whether it counts late or unaligned is free. Messages taken from
y + 2 are judged with the new settings.

Store and release
-----------------

A message for carrier c taken by the lookup in receive tick T, in the pair
p = (r mod 2C) / 2 of its write cycle, has age a = (T - ts) mod D.

- a < delay(c): stored, released in tick T + delay(c) - a.
- a = delay(c) and p < c: stored, released in this tick.
- Otherwise: late.

In receive tick T, pair k releases carrier k's entry with ts =
(T - delay(k)) mod D if it holds a message. ``rxs_valid`` is then high in the
cycle with r = 2CT + 2k + 3 (modulo 5,760), with the payload and
``rxs_carrier`` = k. So ``rxs_valid`` is never high in two consecutive cycles,
and each payload leaves exactly delay ticks after its timestamp. Delays of
D - 4 or more are not supported.

A configuration update whose copy is in cycle y and that changes a
carrier's delay clears that carrier's stored messages, including those whose
release would be presented in cycle y + 1 or later, and counts them in
``rx_late``. The counts of cleared entries
reach the counter within 2C cycles.

Configuration ring
------------------

The chain is N = 1,797 + 28C bits long (2,245 at C = 16). Bit 0 drives
``ring_so``. At a ``ring_clk`` edge with ``ring_shift`` high, bit i takes bit
i + 1 and bit N - 1 takes ``ring_si``. A controller therefore sends an image
bit 0 first, and reads the old image bit 0 first from ``ring_so`` while it
shifts the new one in. A field's bit 0 has the lowest chain index.

Status section, loaded by a capture:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``update_refused``: a ``ring_update`` was refused since the last load
   * - 1
     - ``capture_refused``: a ``ring_capture`` was refused since the last load
   * - 2
     - ``core_reset_seen``: the core was in reset since the last load
   * - 3
     - ``rx_aligned``
   * - 11:4
     - ``rx_lane_locked[7:0]``
   * - 19:12
     - ``update_count``: configuration copies since core reset, modulo 256
   * - 35:20
     - ``tx_stall``
   * - 51:36
     - ``tx_tag_drop``
   * - 67:52
     - ``tx_overflow``
   * - 83:68
     - ``rx_nomatch``
   * - 99:84
     - ``rx_range``
   * - 115:100
     - ``rx_late``
   * - 131:116
     - ``rx_duplicate``
   * - 147:132
     - ``rx_fifo_drop``
   * - 163:148
     - ``rx_unaligned``

Counters are 16 bits, count from core reset, and stop at 65,535. Bits 0 to 2
are ring-side flags, cleared by the load itself. The rest is the core's
snapshot.

Configuration section, copied by an update (base offsets for any C):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 164 + 6i, 6 bits
     - timing table entry i = 21 x lane + slot: bits 4:0 carrier, bit 5 assigned
   * - 1,172 + 4c, 4 bits
     - weight of carrier c
   * - 1,172 + 4C + 6c, 6 bits
     - receive delay of carrier c, in ticks
   * - 1,172 + 10C + 18c, 18 bits
     - transmit header of carrier c: bits 4:0 type, bits 17:5 address
   * - 1,172 + 28C + 19m, 19 bits
     - map entry m (0 to 31): bits 4:0 carrier, bits 17:5 address, bit 18 valid
   * - 1,780 + 28C
     - reference lane valid
   * - 1,781 + 28C, 3 bits
     - reference lane
   * - 1,784 + 28C, 13 bits
     - receive offset, in cycles (0 to 5,759)

Update and capture
~~~~~~~~~~~~~~~~~~

``ring_update`` and ``ring_capture`` are sampled at ``ring_clk`` edges. Each
starts a four-phase level handshake with the core. After an edge that sampled
either high, the controller holds ``ring_shift``, ``ring_update`` and
``ring_capture`` low for the next 8 edges (the wait).

- Update: the core copies the whole configuration section into its active
  copy in one cycle, within five core cycles of seeing the request. The copy
  is complete 160 ns after the request edge at the latest, and the chain
  changes only on ring edges, so a copy is never torn. ``update_count`` then
  counts one.
- Capture: the core copies its counters and flags into the snapshot in one
  cycle. An event in that cycle is counted in the next snapshot. The ring
  loads the status section from the snapshot at the edge at which it first
  sees the answer, before the wait ends.
- A request is refused, and its sticky flag set, when it comes with
  ``ring_shift``, while another request is pending, or while the core is in
  reset. A request is pending from its edge until the ring has seen the
  core's answer rise and fall again. The answer crosses into the ring domain
  through a two-flop synchronizer, so a request taken at edge E is still
  pending at edges E + 1 to E + 5, whatever the clocks' ratio, unless the
  core enters reset. ``ring_update`` and ``ring_capture`` together start the
  update and refuse the capture. A pending request is dropped when the core
  enters reset. A refused or dropped capture loads nothing. The status
  section then reads back as it was shifted in, and ``capture_refused`` or
  ``core_reset_seen`` reports the refusal or drop in the next load.
- Shifting during the wait is a controller error: the copy may then take
  either value of any shifted bit.

The snapshot registers have no reset. They change only when the core takes a
capture request, so a core reset never changes a snapshot while the ring
loads it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - builder write and grant of one carrier
     - the grant takes the oldest message written at least 12 cycles before
       its slot's first character; a message is sent once
   * - expiry and grant of one message at a tick start
     - the expiry wins; the grant takes the next message, or the slot goes
       to another carrier or idle; a slot that takes its message two cycles
       before the tick start still sends the expiring message, and it is not
       counted
   * - two lanes with messages for one store entry
     - the lookup's round-robin order decides; the later one replaces the
       earlier and ``rx_duplicate`` counts once
   * - release and write of one entry in one tick
     - decided by the pair rule of the store: a write in pair p < c is
       released, any later one is late
   * - delay update and a write for that carrier in the copy cycle
     - the write is judged with the new delay and is kept; only messages
       stored before the copy are cleared
   * - configuration update during a grant
     - a grant uses the timing table as read in its lookup cycle and the
       transmit header as read when the header is loaded; new weights apply
       from the next round-robin pick, pointer and credit are kept, and a
       credit at or over the new weight moves the pointer at that pick
   * - capture while counters change
     - the snapshot holds the counts up to the cycle before the copy
   * - map update during a lookup
     - a message whose address compare comes before the copy and whose
       carrier select comes after it is matched in the old map and takes the
       carrier of the matching index from the new map
   * - realignment clear and a write in one cycle
     - the clear wins and the write is counted late
