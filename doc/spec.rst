Balta-FRM specification
=======================

Balta-FRM frames fronthaul IQ messages onto eight 12.288 Gb/s 8b/10b fiber
lanes and parses them back on receive. Payload beats from the carrier switch
are queued per carrier in four single-port SRAM banks. A timing table and a
weighted round-robin grant each lane slot to a carrier, and the lane framers
add the message header and the K28.5 and K28.7 markers. On receive, each lane
locks to its markers, its messages are looked up in a 32-entry address map,
and each payload waits in four more banks until a programmed number of ticks
after its timestamp. The block is one flat design, ``balta_frm``, on ASAP7 at
1.10592 GHz (904 ps). A serial register ring on its own 50 MHz clock loads
the tables and reads the counters. The Balta-FRM interface gives everything
that can be seen at the ports, and this document does not repeat it.

Rates and sizes
---------------

Lanes and groups
~~~~~~~~~~~~~~~~

A lane carries 12.288 Gb/s / 10 = 1.2288 G characters/s. The core clock is
nine times the 122.88 MHz radio reference and the character rate is ten
times, so a lane moves 10/9 characters per cycle. The lane port carries two
characters per cycle, and a transmit lane is therefore valid in exactly 5 of
every 9 cycles.

A message group is one marker and 21 messages of 19 characters, which is
1 + 21 x 19 = 400 characters, 200 beats and 200 x 9/5 = 360 cycles. A master
frame is 16 groups, or 5,760 cycles.

Eight lanes carry 8 x 21 = 168 messages every 360 cycles. That is 0.467
messages per cycle, or 516.1 M/s. The arbiter grants one slot every two
cycles, which gives 180 opportunities per group and 553.0 M/s, 7.1% above
the lanes (180 / 168 = 1.071). The 12 spare opportunities name no slot.

Carriers, ticks and entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``NUM_CARRIERS`` (C) sizes the design. The time base ticks every 2C cycles
and a carrier takes at most one message per tick, so C carriers in rotation
fill exactly one message every two cycles. A master frame must hold whole
ticks, so C divides 5,760 / 2 = 2,880.

Each carrier owns D entries in each direction. D is the largest divisor of
2,880 / C that is not above 1,024 / C, so the entries fit the four 256-word
banks and a master frame holds whole D-tick periods. Entry e = cD + ts sits in
bank e[9:8] at row e[7:0].

.. list-table::
   :header-rows: 1

   * - C
     - tick (cycles)
     - ticks per frame
     - D
     - D periods per frame
     - entries used
     - E = D - 4
   * - 16
     - 32
     - 180
     - 60
     - 3
     - 960
     - 56
   * - 18
     - 36
     - 160
     - 40
     - 4
     - 720
     - 36
   * - 20
     - 40
     - 144
     - 48
     - 3
     - 960
     - 44
   * - 24
     - 48
     - 120
     - 40
     - 3
     - 960
     - 36
   * - 30
     - 60
     - 96
     - 32
     - 3
     - 960
     - 28
   * - 32
     - 64
     - 90
     - 30
     - 3
     - 960
     - 26

The design is built at C = 16, so D = 60, a tick is 32 cycles and E = 56.
C = 18 uses only 720 entries because 160 has no divisor between 40 and 56. D
is at most 60, so the 6-bit timestamp always holds it.

The count was set from the first synthesis (run synth_first), which counted
84,113 cells at C = 16, 87,457 at 24 and 89,418 at 32. The first estimate of
50,000 instances came near none of them, because the lane receivers, the lane
framers, the store and the two configuration copies do not scale with C. We
took the smallest value, and the planned size is now 85,000 cells at
synthesis. The size check's ceiling is twice that, 170,000 cells.

Timestamps and expiry
~~~~~~~~~~~~~~~~~~~~~

The timestamp is the tick count modulo D. The tick count restarts at 0 with
lane 0's K28.7, and the last tick of a frame has ts = D - 1 because D divides
2,880 / C. The timestamp therefore runs on across master frames without a
jump.

A receiver computes a message's age as (tick - ts) mod D, which is correct
only while the true age is below D. Transmit entries expire at age
E = D - 4, so a message is taken from its queue in tick ts + D - 5 at the
latest, and its first character can follow in the first cycles of the next
tick. Four whole ticks then remain before its age would wrap, so the whole
path from a grant to the far end's receive lookup must take under four
ticks (8C cycles, 128 at C = 16). Inside the two blocks that path is at most about
90 cycles: six from grant to the first character, about 17 to send the
message, and up to 64 of FIFO wait at the burst envelope. The rest is left
for link delay and lane skew.

Memory schedule
~~~~~~~~~~~~~~~

Every bank is single-port. Even cycles are write cycles and odd cycles are
read cycles in both directions. On transmit the builder writes at most one
entry per write cycle and the crossbar reads one granted entry per read
cycle. On receive the lookup writes at most one entry per write cycle and the
release reads one per read cycle. No bank ever sees two requests in one cycle,
so the banks need no arbitration. Expiry and the delay-change clear touch
only the valid calendars, which are flops.

Receive lane envelope
~~~~~~~~~~~~~~~~~~~~~

The lookup takes one message per write cycle in round-robin order over eight
lanes, so it serves a waiting lane at least once every 16 cycles, or 21
messages in 336 cycles. Those 21 messages and their marker are 400 characters
(200 beats), so the sustained envelope is 25/42 beats per cycle, 7.1% over
line rate (360 / 336 = 1.071). The envelope adds a burst of 16 beats.

In a window of m cycles a lane receives at most c = 2(floor(25m/42) + 16)
characters, of which floor(c/400) are markers. It completes at most
floor((c - floor(c/400) + 18) / 19) messages, counting one begun before the
window, and the lookup serves floor(m/16) of them. At most three messages
wait at any time, so the four-entry lane FIFO holds them with all eight lanes
at the envelope together.

Throughput
~~~~~~~~~~

At line rate each direction carries 168 messages per 360 cycles, one every
2.14 cycles, so a line-rate run cannot show the two-cycle capacity. The
capacity goals are measured instead with a transmit burst in a fixed carrier
rotation, shorter than the time the calendar takes to fill, and with receive
lanes at the sustained envelope (22.5 messages per lane per 360 cycles). The
line-rate workload is judged by slot fill, with no overflow, late or FIFO
drop.

.. list-table::
   :header-rows: 1

   * - goal
     - limit
     - design figure
     - reason
   * - ``bench_tx_cycles_per_message``
     - at most 2.0
     - 2.0
     - the builder writes one message per write cycle, and a fixed rotation
       never stalls
   * - ``bench_rx_cycles_per_message``
     - at most 2.0
     - 2.0
     - the lookup stores one message per write cycle, and the release sends
       one per read cycle
   * - ``bench_tx_slot_fill_pct``
     - at least 100
     - 100
     - 180 opportunities cover 168 slots, so a backlogged queue fills every
       slot

Units
-----

The two hardest units, the slot arbiter and the lane framers, are written
first. Flop counts are estimates at C = 24.

.. list-table::
   :header-rows: 1

   * - module
     - function
     - main state
   * - ``frm_timebase``
     - cycle phase, tick, group and master-frame counters, grant schedule
       index
     - about 40 flops
   * - ``frm_builder``
     - takes ``txs_*`` beats, holds a beat whose carrier was already written
       in this tick, stamps the tick as timestamp, writes entry cD + ts
     - input and holding registers, a written-this-tick flag per carrier
   * - ``frm_txq``
     - transmit valid calendar, expiry, head search, four transmit banks
     - C x D calendar bits (960)
   * - ``frm_arbiter``
     - grant schedule, 168-entry timing table lookup, empty check, weighted
       round-robin
     - credits, pointer, grant pipeline
   * - ``frm_xbar``
     - bank read registers in each macro channel, westward 128-bit merge,
       load of the granted lane buffer
     - 4 x 128 flops
   * - ``frm_lane_tx`` (x8)
     - two-message lane buffer, header, markers, character alignment, 5-in-9
       valid pattern
     - about 400 flops each
   * - ``frm_lane_rx`` (x8)
     - marker search in both character positions, lock and drop, message
       delineation, four-message FIFO
     - about 860 flops each
   * - ``frm_rx_lookup``
     - round-robin over the lane FIFOs, 32-entry address map, range, late
       and duplicate checks
     - pipeline registers
   * - ``frm_store``
     - receive valid calendar, four receive banks, release scan, ``rxs_*``
       output
     - C x D calendar bits (960)
   * - ``frm_ring``
     - ring-clock chain of staged configuration and status, ring side of the
       update and capture handshakes
     - about 2,500 flops
   * - ``frm_config``
     - core-clock active copy of the tables, weights, delays and map, event
       counters, status snapshot
     - about 2,650 flops
   * - ``frm_tx``, ``frm_rx``
     - transmit and receive paths, connecting the units below them
     - none of their own
   * - ``frm_sram_256x128``
     - the kit's ``fakeram_256x128`` macro
     - 256 x 128 bits
   * - ``frm_clock_gate``
     - integrated clock gate with test enable
     -
   * - ``frm_sync``
     - two-flop level synchronizer
     - 2 flops per bit
   * - ``frm_reset_sync``
     - two-flop reset synchronizer with scan bypass
     - 2 flops

The hierarchy is shallow. Wrappers sit inside the units that use them.

.. code-block:: text

   balta_frm
     frm_reset_sync (core, ring)
     frm_ring
     frm_config
     frm_tx
       frm_timebase
       frm_builder
       frm_txq          4 x frm_sram_256x128
       frm_arbiter
       frm_xbar
       frm_lane_tx      x 8
     frm_rx
       frm_lane_rx      x 8
       frm_rx_lookup
       frm_store        4 x frm_sram_256x128

By these estimates the units add up to about 18,600 flops at C = 24, about
2,500 of them in the ring domain. Hold buffers on the SRAM inputs and the
shift paths add about 1,000 cells after repair to the planned 85,000 at
synthesis.

.. include:: units/tx.rst

.. include:: units/rx.rst

.. include:: units/config.rst

.. include:: units/models.rst

Clocks, resets and modes
------------------------

Clocks and modes
~~~~~~~~~~~~~~~~

The core clock ``clk`` enters at the middle of the west edge and the ring
clock ``ring_clk`` on the north edge. They are asynchronous in functional
mode.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - case analysis
   * - ``func``
     - 904 ps
     - 20 ns
     - ``scan_mode`` = 0
   * - ``shift``
     - 5 ns
     - 5 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1

Both clocks have a setup uncertainty of 27 ps and a hold uncertainty of 8 ps
in both modes. Setup is closed at SS, 0.63 V and 100 C with a 5% OCV derate,
and hold at SS and FF.

In ``func`` we hold ``scan_mode`` at 0 so that the reset bypass is not timed
as a functional path, and ``shift`` holds it at 1, so it is a static pin that
no timed path starts from. ``scan_en`` stays a timed input in ``func``,
because the enable must be timed in some mode. It must reach every scan flop
and every clock gate of the core domain within the 452 ps inside budget of a
test input, setup and hold timed against the core clock. In the ring domain
it is timed against the ring clock with the budget of ``scan_in[15:13]``: a
bound counted from the core clock's budget would count from a core
register's clock arrival, which the flow's stages read before their
parasitics and sign-off after them, so the two would not read one bound.
The enable has a tree of its own, built after placement and again after the
clock gates are copied: SLVT buffers, up to 16 flops or 8 clock gates on a
leaf and up to 8 buffers (BUFx16f) on each upper level, each upper buffer
at the point of its subtree nearest its driver, repeaters every 100 um on
longer branches, and a subtree of its own for the clock gates, which take the enable ahead of their registers' clock.

Resets
~~~~~~

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
passes a ``frm_reset_sync`` on both edges before it drives any synchronous
reset, so assertion and release are ordinary timed paths in their own domain.
No flop has an asynchronous reset, because no ASAP7 scan flop has one.

The first plan asserted both resets asynchronously and synchronized only the
release. An asynchronously asserted ring reset then reached the chain's
synchronous resets with different delays, and the core could copy a mix of
staged values and zeros (case S5 of the Design review). Both edges are now
synchronized, and the added cycles are part of the minimum lengths.

What each reset clears and leaves alone, its minimum length and the port
behavior around it are given in the Resets section of the Balta-FRM
interface. In test, ``scan_mode`` takes both reset ports around their
synchronizers, so the tester drives the resets directly.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The design has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Each chain stays in one clock domain and is stitched by
location after placement. Once the clock tree is built, each chain keeps
its flops but takes them leaf by leaf: the flops of one clock leaf net
follow each other, and the leaves come in the order of their first flop, so
that few hops cross from one subtree to another. The ring domain, with its 2,245-bit chain at
C = 16, takes chains 13 to 15. The other 13 serve the core domain, whose
15,520 flops (the four-message lane FIFOs and the counters came on top of
the first estimate) are cut into chains balanced to within one flop, 1,193
or 1,194 each. The floorplan and scan check holds the chains to that.

Clock gates are used only through ``frm_clock_gate``, an ASAP7 ICG whose test
enable is tied to ``scan_en``. Every gated flop therefore shifts in
``shift`` mode.

Crossings
~~~~~~~~~

All data transfers between the domains use the handshakes of the Update and
capture section of the Balta-FRM interface. Every crossing path is bounded by
``set_max_delay -ignore_clock_latency`` and has its hold check removed. The
clocks are not declared as asynchronous groups, because a group would remove
the bound.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
     - bound
   * - update request
     - ring to core
     - two-flop synchronizer
     - 904 ps
   * - capture request
     - ring to core
     - two-flop synchronizer
     - 904 ps
   * - update answer
     - core to ring
     - two-flop synchronizer
     - 904 ps
   * - capture answer
     - core to ring
     - two-flop synchronizer
     - 904 ps
   * - core-reset flag
     - core to ring
     - two-flop synchronizer
     - 904 ps
   * - configuration copy
     - ring to core
     - qualified by the synchronized update request
     - 10 ns
   * - status load
     - core to ring
     - qualified by the synchronized capture answer
     - 10 ns
   * - ``rst_n``
     - port to core
     - ``frm_reset_sync``
     - port budget
   * - ``ring_rst_n``
     - port to ring
     - ``frm_reset_sync``
     - port budget

The synchronizer bound keeps each synchronizer's first stage close to its
source. The qualified buses get half a ring period:

- The chain last shifts at least one ring edge before the request edge, and
  the core copies only after the request has passed its synchronizer. The
  staged bus has more than 20 ns to settle and stays still for the 8-edge
  wait.
- The snapshot is written no later than the edge that raises the capture
  answer, and the ring loads it at least one ring edge after the answer
  reaches its first synchronizer stage. The snapshot bus also has more than
  20 ns.

Clock tree
~~~~~~~~~~

The ``clk`` root is the pin at the middle of the west edge, and ``ring_clk``
has its own tree from its north-edge pin. Both trees follow the same layer
rules. The trunk, from the root to the last buffer level above the flops,
runs on M6 and M7 at double spacing, and the leaf nets stay on M2 to M5.
The port budgets count from the mean clock arrival at the port registers,
so the tree keeps those registers close to the mean.

- Clock gates stand beside their registers. Synthesis gives each enable
  one gate, and some gates served up to 2,081 registers over 107 um or
  registers on both sides of a bank. Before the tree is built, the
  registers of every gate are cut into groups that lie on one side of
  every bank, within a 30 um box and at most 64 long. Each group gets its
  own copy of the gate at its centre, on the same clock, enable and test
  enable. On the placement of run ``full3_c16`` the 252 gates became 625.
- The tree builder takes the gates as the sinks of a gate tree, clustered
  8 at a time within 40 um, and builds a subtree of one or two buffer
  levels under each gate. It balances the gate tree against the tree of
  ungated registers by the delay of those subtrees. A leaf buffer drives
  at most 16 registers within 30 um.
- The SRAM clock pins, each at its macro's north-west corner on M4, join
  the register tree beside the nearest leaf buffer of ungated registers,
  through a buffer every 40 um, the last one at the pin.
- Only the trunk crosses a bank. M2 and M4 run east to west and a bank
  blocks M1 to M4, so a leaf net cannot cross it, while M6 can. The gate
  copies leave no gated leaf with registers on both sides of a bank. An
  ungated leaf that still has registers across a bank, or beyond 60 um of
  its buffer, gets a twin buffer on its trunk net at the start of global
  routing.
- The clock ports stand up to 150 um from the roots, which the tree builder
  places at the middle of the sinks, and some trunk nets of the register
  tree span 60 um. Clock nets longer than 40 um get repeaters once the
  tree is built.
- Every subtree whose latest sink arrives more than 40 ps ahead of its
  clock's latest sink at SS gets BUFx2 stages at its input, as high in the
  tree as the whole subtree allows, in up to five passes on placement
  estimates.

On the global routes of run ``tree6_c16`` this tree has 49.3 ps of core
clock skew and 43.6 ps of ring clock skew at SS. No register or SRAM clock
pin is over the clock-path limit at any corner, and 8 gate and buffer
inputs on one leaf of the gate tree are over it at SS, by up to 2.5 ps.
Routed, with every tree buffer that drives a gate made a BUFx12f and the
scan chains taken leaf by leaf, in run ``full11_c16``: 52.5 ps of core clock
skew at SS and 39.6 ps at FF, 53.0 and 37.4 ps for the ring clock (53.0,
40.1, 53.2 and 37.6 ps after the trunk mend below, run ``full13_c16``), the
worst clock-network pin at 45.2 ps at SS, and 1,989 hold buffers from the
tree stage's repair (4,691 endpoints under its 15 ps margin).

The route stage routes the trunk first, alone, with M2 to M5 fenced off
except close round the trunk pins, and the main route then routes round
it. The trunk is routed in two passes, nets of even tree level and then of
odd level, so that the openings at a cell's input and output pins are
never open together. The wires of the first pass stand in the second
pass's fence with a clearance round them. A third pass routes again, alone
and with wider openings, every trunk net that the two passes left in a
violation. In run ``full11_c16`` 99.38% of the trunk wiring lies on M6/M7
(103.8 um off, against 318.3 um with one pass in ``full8_c16``). After its
last round the ECO routes again, alone and held to M2 to M5, every leaf
that the detailed router took above M5 (eight leaves and 15.28 um in run
``full11_c16``, none left).

The ECO then mends the trunk nets that still run off M6/M7 more than 1 um
from their pins, longest first, in up to three sessions. A session takes
only nets whose pin openings do not touch, removes their wires and routes
them again on guides lifted from their own wires, with every off-layer
segment moved to M6 and M7. M4 and M5 are fenced off except round the
pins and along the net's own M6/M7 guides, and M2 and M3 except close
round the pins. A session is kept only when it ends with no violation and
no open net and lowers the wiring off M6/M7. In run ``full13_c16`` the
three sessions took the trunk from 103.8 um off to 85.5, 80.9 and 75.8 um
(99.54% on M6/M7). What is left needs a free track between two routed
wires, which the fence cannot close, because it must keep its spacing from
both.

Clock-path transition limit
"""""""""""""""""""""""""""

Sign-off holds every register clock pin to 60 ps at TT, and the tree must
meet the SDC's own limit at SS. A limit L at SS keeps a pin within L / r at
TT, where r is the ratio of its SS slew to its TT slew. We measured r at
every clock-network pin of run ``full3_c16`` after detailed routing, on the
route's extraction:

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - lowest r
     - median r
     - highest r
   * - register clock pins
     - 17,778
     - 1.06
     - 1.38
     - 1.63
   * - buffer inputs
     - 2,862
     - 1.01
     - 1.31
     - 1.60
   * - clock gate inputs
     - 252
     - 1.21
     - 1.38
     - 1.47
   * - SRAM clock pins
     - 8
     - 1.44
     - 1.45
     - 1.45

The ratio falls towards 1.0 where the wire sets the edge, because ASAP7
has one set of RC rules for every corner and only the driver's share of
the slew changes with the corner. The slowest trunk input of that tree
read 125.2 ps at SS and 124.0 ps at TT (r = 1.01). A limit above 60 ps
would hold only while no register leaf is set by its wire, which a leaf
that runs round a bank breaks. The limit is therefore 60 ps on both
clocks in both modes (``set_max_transition -clock_path``). The own
clock-slew check holds every clock-network pin to it at SS, TT and FF:
registers, SRAM clock pins, buffers and gates. Note that a pin set by its
wire reads up to 2% more at FF than at SS (127.8 ps on that input), so the
tree keeps some margin below the limit at SS.

Skew budget
"""""""""""

The skew of a clock is its latest minus its earliest rising arrival over
its register and SRAM clock pins, with one corner loaded and the same late
derate on every sink. The budget is 90 ps for each clock, in both modes,
at SS and at FF, about a tenth of the core period:

- Sign-off keeps the registers on port paths within 5% of the period
  (45.2 ps) of their mean arrival at every corner. A spread of twice that
  is the widest in which every sink can still lie that close to the middle
  of the spread.
- A launch and capture pair can see the whole spread. With the 27 ps setup
  uncertainty, 90 ps leaves 87% of the period to the logic. Run
  ``full2_c16`` closed setup at +6.9 ps at SS with 123.3 ps of skew.
- Hold pays for the spread in buffers. The tree stage of ``full2_c16``
  inserted 3,604 at that skew.

The ring clock takes the same figure, because hold rather than its period
sets the budget. Insertion delay has no budget of its own. It is reported,
and its variation is covered by the 5% derates of every timing check. The
own clock-skew check also reports, over the worst setup path into each
register, how much earlier or later the capture clock arrives than the
launch clock. In ``shift`` it takes the arrivals with ``scan_en`` free,
because the timer passes no rising edge through a gate whose test enable
is held at 1.

Skew is budgeted at 90 ps per clock, mode and corner, measured as the
spread of arrivals over every register and SRAM clock pin with the design's
extraction, one corner at a time. That is twice the 45.2 ps window that
sign-off allows the port registers around the mean, and with the 27 ps
setup uncertainty it leaves 87% of the 904 ps period to the logic. The
own clock-skew check holds every run to it at SS and FF in both modes. The
tree of run ``full3_c16`` spreads the core clock over 159.5 ps at SS and
110.6 ps at FF on its routed extraction and fails it, with the clock gates
high in the tree. The flow's tree copies each gate beside the registers it
serves and balances gated against free subtrees, and meets the budget at
global route (48.8 ps at SS and 34.8 ps at FF, run ``full4_c16``).

Timing budgets
--------------

Ports
~~~~~

The outside figure is the input or output delay set at the port. The inside
figure is what remains of the period for the block's side of the path, and it
must also carry the 27 ps setup uncertainty and the 5% OCV derate. Every
output is driven by a register, and every sample and lane input goes to a
register near its pin.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - outside
     - inside
   * - ``txs_*``, ``rxs_*``
     - ``func``
     - 362 ps (40%)
     - 542 ps
   * - ``txl*``, ``rxl*``
     - ``func``
     - 407 ps (45%)
     - 497 ps
   * - ``ring_*``
     - ``func``
     - 10 ns
     - 10 ns
   * - ``rst_n``, ``scan_*``
     - ``func``
     - 452 ps
     - 452 ps
   * - every port
     - ``shift``
     - 2.5 ns
     - 2.5 ns

The lane ports have the larger outside share because their adapters sit
across the neighbor block. ``scan_mode`` reaches no timed path, and
``scan_en`` keeps its 452 ps inside budget at the core domain's registers
(Clocks and modes). The minimum input and output delay is 0 at
every port.

Grant to lane
~~~~~~~~~~~~~

The first character of a granted slot reaches the lane port at most six
cycles after the grant, SRAM read included, because the slot positions of the
timing table assume it. The pipeline has six stages: the table lookup, the
grant, the head search, the bank address with the header load, the SRAM read,
and the westward merge with the lane-buffer load in one cycle. The port
register may load straight from the merge. The transmit section gives each
stage and the grant schedule that is proved against the beat times.

Technology rules
----------------

A build step writes a restricted copy of the installed ASAP7 platform into
the build folder and the flow uses only that copy. It only restricts the kit,
and no kit file enters the repository. A project script measures the three
conformance figures on the routed layout.

.. list-table::
   :header-rows: 1

   * - rule
     - how it is met
     - conformance figure
   * - clock wiring from the root to the last buffer level above the flops on
       M6 and M7 at double spacing, leaf nets on M2 to M5
     - clock layer rules in the restricted copy, applied by clock tree
       synthesis and the clock routing
     - share of that clock wiring on M6 and M7, target 100%
   * - one site of padding on each side of every cell with five or more
       signal pins, scan flops included
     - the restricted copy pads every such master, found from the pin lists
       of the kit's cells
     - share of qualifying instances padded, target 100%
   * - one track in four on M6 and M7, evenly spaced, reserved for the chip
     - tracks blocked across the block in the restricted copy, grid stacks
       from M5 to M8 placed clear of reserved M6 tracks, M7 via arrays
       clipped off reserved M7 tracks
     - block shapes on reserved tracks, target 0

Signals route on M1 to M7 and the grid uses M8 and M9. LVT cells are
unrestricted, and SLVT cells may be at most 28% of the instances.

Floorplan
---------

The outline is a 2:1 rectangle with its long side on the west, sized for 48%
utilization at the start. Utilization counts the standard cells and the
macros over the core, before taps and repair. An early estimate of
9,500 um2 of cells and 8 x 16.72 x 84.0 = 11,236 um2 of SRAM gives a core of
about 43,000 um2, or 147 um by 294 um. The four-message lane FIFOs add about
1,000 um2 of flops to that estimate. The first synthesis gives the cell area,
and the outline is fixed at RTL freeze.

The four transmit banks stand in a row along the north edge and the four
receive banks along the south edge. Both rows sit against the east edge at
R0, so every macro's pin edge faces west, and each bank has a channel of at
least 10 um on its west side for its interface registers.

The placement follows the data flow. Transmit beats enter at the builder in
the north-west corner, go east into the transmit banks, and come back west
through the crossbar to the lane buffers and the timing table along the west
edge beside the ``txl*`` pins. Receive beats enter at the lane receivers
beside the ``rxl*`` pins, pass the lookup into the receive banks, and leave
through the ``rxs_*`` output registers in the south-west corner.

.. include:: floorplan.rst

RTL freeze
----------

The RTL is frozen at commit ade1057, with ``NUM_CARRIERS`` = 16. The
placement, clock tree and global route of the first full pass at that RTL
called for no RTL change: setup missed by 0.8 ps at one clock gate enable
after global-route repair, and the remaining hold misses are left to the
ECO stage. From here on, an RTL change needs a reason from a report, a
review or a failing test, written in its commit message and in ``runs/``.

The outline is fixed with the RTL and is held as a die-area goal of
51,790 um2:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 160.92 x 321.84 um (51,790 um2)
   * - core
     - 156.60 x 317.52 um (49,724 um2)
   * - standard cells counted (scan flops at their own area)
     - 12,479 um2
   * - SRAM banks
     - 8 x 16.72 x 84 um = 11,236 um2
   * - starting utilization
     - 47.7%
