Balta-FRM integration notes
===========================

``balta_frm`` is the fronthaul IQ message framer of the repeater chip. It is
one flat hard block on ASAP7 with eight SRAM macros inside. It takes payload
beats from the carrier switch, frames them onto eight 12.288 Gb/s 8b/10b
lanes, and on receive releases each payload a programmed delay after its
timestamp. It runs on a 1.10592 GHz core clock, and a 50 MHz register ring
configures it. Port behavior is given in the Balta-FRM interface and the
design in the Balta-FRM specification.

The block passed the sign-off command in run ``full13_c16``, one ``make
signoff`` of commit c8ed670 (RTL ade1057) in a fresh clone, with 29 checks
passed. Its stages up to the route were taken by content from run
``full12_c16``, which built them from an empty build folder, and the ECO,
final stage, views and sign-off ran again. The hand-off views are those
that this run wrote from its final database, and the sign-off command's
release run (``--release``) passed on that build at commit c56edf5 with 30
checks passed. Run ``full14_c16``, a ``make signoff`` of c56edf5 from an empty
build folder, gave SIGNOFF PASS with the same figures and the same final
DEF. Release 1.0 is still not signed off, because the project's
conformance figure for trunk clock wiring on M6/M7 is 99.54% (75.8 um off)
where the requirement is all of it, and the row ``clock_trunk_layers``
stays open (see Open items). Each table names its run. Under Open items an
earlier run is named where a figure is compared with it or a cause was
traced on it. Figures that rest on the SRAM models are marked as estimates.

Release 1.0's constraints held ``scan_en`` at 0 in ``func`` and at 1 in
``shift``, so its sign-off, its figures and its views time no path from
``scan_en``. The constraints from commit 08db264 time it in ``func`` (Port
budgets). No layout of those constraints has reached sign-off, so that
budget is not signed off (``scan_en_timing`` in ``signoff/pending``), and
the layout figures and the views named here are release 1.0's, which do not
cover ``scan_en`` (see Open items).

Outline and pins
----------------

The block abuts the port interconnect block, which holds the carrier switch
and the lane PCS adapters. The outline is a 2:1 rectangle with its long side
on the west. It was fixed at RTL freeze (ade1057) and is held by the
specification's die-area goal.

.. list-table::
   :header-rows: 1

   * - outline
     - size
   * - die
     - 160.92 x 321.84 um (51,790 um2)
   * - core
     - 156.60 x 317.52 um (49,724 um2), 2.16 um inside the die
   * - signal layers
     - M1 to M7
   * - grid and supply pins
     - M8 and M9, ``VDD`` and ``VSS`` on M9

.. list-table::
   :header-rows: 1

   * - edge
     - pins in order
     - count
     - layer, pitch, span
   * - west, north to south
     - ``txs_*`` (135), ``txl0_*`` to ``txl7_*`` (152), ``clk``,
       ``rxl0_*`` to ``rxl7_*`` (152), ``rxs_*`` (134)
     - 574
     - M4, 0.48 um, y = 298.668 down to 23.628 um
   * - north, west to east
     - ``ring_clk``, ``ring_rst_n``, ``ring_si``, ``ring_so``,
       ``ring_shift``, ``ring_update``, ``ring_capture``, ``rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 42
     - M5, 0.48 um, x = 11.772 to 31.452 um

The west pins follow the port interconnect block's pin order bit for bit.
Within a bus the most significant bit comes first, and each lane gives its
``data[15:0]``, ``k[1:0]`` and ``valid`` in that order, lane 0 first. The
order is written once in ``flow/pins/west_order.txt`` (and the north order in
``flow/pins/north_order.txt``), and both the pin placement and the abstract
read it. Every pin is 0.024 um wide and reaches 0.24 um into the block. The
positions above were read from the final DEF of run ``full11_c16``.

Clocks
------

``clk`` is west pin 288, on the M4 track nearest the middle of the edge
(y = 160.908 um), with 287 pins north of it and 286 south. ``ring_clk`` is
the westmost north pin, and the other ring ports follow it.

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - relation
   * - ``clk``
     - 1.10592 GHz (904 ps), nine times the 122.88 MHz radio reference
     - 200 MHz
     -
   * - ``ring_clk``
     - 50 MHz
     - 200 MHz
     - asynchronous to ``clk``

Both clock pins are timed as driven by a ``BUFx8_ASAP7_75t_L`` with 2 fF on
the pin. The block assumes 27 ps of setup and 8 ps of hold uncertainty on
each clock, and the chip's jitter at the pins must fit in it. Each clock has
its own tree inside the block, and the Liberty models give every port's
timing against its clock pin with the tree included.

The port budgets below count from the mean clock arrival at the port
registers, so the chip's clock at the neighbor's registers should be
balanced to that arrival.

.. list-table::
   :header-rows: 1

   * - figure (run ``full13_c16``, sign-off)
     - SS
     - TT
     - FF
   * - ``clk`` mean arrival at the port registers
     - 336.2 ps
     - 251.3 ps
     - 203.9 ps
   * - ``clk`` port skew (612 port registers)
     - 29.0 ps
     - 25.1 ps
     - 23.1 ps
   * - ``ring_clk`` mean arrival at the port registers
     - 327.1 ps
     - 244.3 ps
     - 198.6 ps
   * - ``ring_clk`` port skew (14 port registers)
     - 40.5 ps
     - 33.5 ps
     - 29.1 ps

The sign-off command reports a core clock skew of 54.6 ps and a latency of
336.2 ps at SS. At TT no register clock pin is over the 60 ps slew limit
(worst 33.0 ps of 17,778).

The own clock-skew check measures the insertion delay and the spread of
arrivals over every register and SRAM clock pin. On run ``full13_c16``'s
final database the core clock arrives between 338.9 and 391.9 ps at SS
(53.0 ps of skew) and between 202.6 and 242.7 ps at FF (40.1 ps), and the
ring clock between 338.1 and 391.3 ps at SS (53.2 ps) and 204.6 and
242.2 ps at FF (37.6 ps), in both modes, within the specification's 90 ps
budget. The SRAM clock pins arrive between 355.3 and 376.3 ps at SS and
221.0 and 229.3 ps at FF. Every clock-network pin is within the 60 ps
clock-path limit at every corner (worst 45.2 ps at SS).

Resets
------

Both resets are active low and are synchronized inside on both edges, so
either may be driven asynchronously. The minimum lengths and the exact
cycle behavior are those of the Resets section of the Balta-FRM interface.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - leaves alone
   * - ``rst_n``
     - 4 ``ring_clk`` periods (80 ns), both clocks running
     - queues, calendars, lane framers, lane locks and FIFOs, both time
       bases, counters, ``update_count``, the active configuration (all
       slots unassigned, weights 1, delays 0, headers 0, map empty, no
       reference lane), the core side of both handshakes
     - the staged chain, the status snapshot, SRAM contents
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods (80 ns), ``ring_clk`` running
     - the whole chain, the ring side of both handshakes, the sticky flags
     - traffic, the active configuration, counters

``rst_n`` needs the ring clock because the ring side must see the core reset
before the core leaves it. While the core is in reset, ``txs_ready``, every
``txl*_valid`` and ``rxs_valid`` are low, receive beats are ignored and ring
requests are refused. A beat taken in the two cycles before the core enters
reset is discarded with everything else in flight.

At power-up we expect this sequence:

1. Start ``clk`` and ``ring_clk``.
2. Hold ``rst_n`` and ``ring_rst_n`` low for at least the minimum length,
   then release them in either order.
3. Shift the configuration image in and send ``ring_update``.
4. After the wait, send ``ring_capture``. After the next wait, shift the
   status out and check that ``update_count`` is 1 and ``update_refused`` is
   clear. A request sent before the ring side has seen the core leave reset
   is refused. A refused update sets ``update_refused`` in the next load. A
   refused capture loads nothing: the status section reads back as it was
   shifted in, and ``capture_refused`` reports the refusal in the next load.
   The controller then sends the request again.

A core reset alone stops traffic and returns the active configuration to its
reset values, but it keeps the staged chain. One ``ring_update`` after the
core leaves reset restores the configuration without shifting. A request
pending when the core enters reset is dropped, and ``core_reset_seen`` is set
in the next status load.

A ring reset alone clears the whole chain and leaves traffic and the active
configuration alone. The controller must shift a full image again before the
next update, or the update copies zeros.

Configuration ring controller
-----------------------------

The block is one segment of the chip's daisy-chained register ring. Its
``ring_so`` drives the next segment's ``ring_si``. The chain length and the
field layout are in the Configuration ring section of the Balta-FRM
interface. The controller must:

- shift each image bit 0 first, reading the old image from ``ring_so`` bit 0
  first as the new one enters
- raise ``ring_update`` or ``ring_capture`` for one ring edge with
  ``ring_shift`` low, and send one request at a time
- hold ``ring_shift``, ``ring_update`` and ``ring_capture`` low for the 8
  ring edges after any edge that sampled a request (the wait)
- read ``update_refused``, ``capture_refused`` and ``core_reset_seen`` after
  every capture, since each load clears them

A request is refused, and its flag set, when it comes with ``ring_shift``,
while another request is pending, or while the core is in reset. A request
stays pending until the ring has seen the core's answer rise and fall again,
at least through the fifth edge after its own unless the core enters reset.
``ring_update`` and ``ring_capture`` on one edge start the update and refuse
the capture. Shifting during the wait is a controller error, after which the
copy may hold either value of each shifted bit.

Port budgets
------------

The outside delay is the share of the period left to the chip for a path
that ends or starts at the port, counted from the mean clock arrival at the
port registers. The figures are the specification's, by mode. The minimum
outside delay is 0 at every port in both modes.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional, outside delay
     - scan shift, outside delay
     - driver, load (functional)
   * - ``txs_*``, ``rxs_*``
     - ``clk``
     - 362 ps (40%)
     - 2.5 ns
     - ``BUFx2_ASAP7_75t_L``, 4 fF
   * - ``txl*``, ``rxl*``
     - ``clk``
     - 407 ps (45%)
     - 2.5 ns
     - ``BUFx4_ASAP7_75t_L``, 8 fF
   * - ``ring_rst_n``, ``ring_si``, ``ring_so``, ``ring_shift``,
       ``ring_update``, ``ring_capture``
     - ``ring_clk``
     - 10 ns (half the ring period)
     - 2.5 ns
     - ``BUFx2_ASAP7_75t_L``, 4 fF
   * - ``rst_n``, ``scan_in[12:0]``, ``scan_out[12:0]``
     - ``clk``
     - 452 ps (50%)
     - 2.5 ns
     - ``BUFx2_ASAP7_75t_L``, 4 fF
   * - ``scan_en``
     - ``clk`` at the core domain, ``ring_clk`` at the ring domain
     - 452 ps (50% of the core period)
     - held at 1
     - ``BUFx2_ASAP7_75t_L``, 4 fF
   * - ``scan_mode``
     - ``clk``
     - 452 ps, reaching no timed path
     - 2.5 ns, reaching no timed path
     - ``BUFx2_ASAP7_75t_L``, 4 fF
   * - ``scan_in[15:13]``, ``scan_out[15:13]``
     - ``ring_clk``
     - 452 ps
     - 2.5 ns
     - ``BUFx2_ASAP7_75t_L``, 4 fF

``scan_en`` reaches every scan flop and clock gate. In ``func`` its setup
and hold are timed against the core clock at those of the core domain, with
the 452 ps inside budget, and against the ring clock at those of the ring
domain, with the budget of ``scan_in[15:13]``. Across the clocks each
pairing keeps a bound of 10 ns, as a crossing. In
``shift`` it is held at 1. That budget is not signed off: no layout of the
constraints that time it has reached sign-off, release 1.0 times none of
its paths, and the best figures are routed ones, not sign-off's (Open
items, ``scan_en_timing``). ``scan_mode`` is a static pin: it is held at 0 in
``func``, so that the reset bypass is no functional path, and at 1 in
``shift``, so no path from it is timed in either mode. The tester must set it
before the clocks run and hold it.

In scan shift both clocks run at 5 ns, every port other than the clocks is
timed with a ``BUFx2_ASAP7_75t_L`` and 4 fF, and both resets are held high,
so the tester must keep them inactive while it shifts. Every output is driven
by a register, and every port has a buffer of its own.

With these budgets, but ``scan_en`` held at 0, run ``full13_c16`` passed sign-off with setup at +3.4 ps
(SS) and hold at +6.4 ps (FF) in the functional mode, and setup at
+741.3 ps (SS) in shift. Paths into and out of the SRAMs are part of these
figures, so they are estimates (see SRAM estimates).

Power
-----

The supply pins ``VDD`` and ``VSS`` are on M9, 18 pin shapes each, and the
block's grid uses M8 and M9. Power was taken from the sustained line-rate
workload of the testbench at TT in the functional mode, with the ring clock
at its 20 ns period.

.. list-table::
   :header-rows: 1

   * - figure (run ``full13_c16``, TT)
     - value
   * - total power (estimate)
     - 64.5 mW
   * - SRAM macros (estimate)
     - 49.0 mW
   * - clock network
     - 6.6 mW
   * - registers
     - 4.1 mW
   * - combinational logic
     - 4.8 mW
   * - static IR drop, VDD (estimate)
     - 0.958% (6.71 mV), worst at receive bank 1
   * - static IR drop, VSS (estimate)
     - 0.804% (5.63 mV), worst at transmit bank 2

The drop is static, with ideal supplies at the M9 pins. The activity comes
from a simulation without cell delays, so glitch power is left out.

The requirements give the chip 2% per rail (14.0 mV of the 0.70 V used in
the drop analysis), and the drops of the levels add. This level uses
0.958 / 2 = 47.9% of that budget on ``VDD`` and 0.804 / 2 = 40.2% on
``VSS``. The chip's grid up to the
block's M9 pins must therefore stay within 1.04% (7.29 mV) on ``VDD`` and
1.20% (8.37 mV) on ``VSS`` at this block. Note that the specification's limit
holds this block alone to the whole 2%, so a later drop near that limit
would leave the chip no margin.

SRAM estimates
--------------

The eight ``fakeram_256x128`` macros have an abstract, typical-only model
and no characterized power. Every figure below rests on that model and is an
estimate:

- The SRAM power (49.0 mW) and with it the total of 64.5 mW. They count only
  what the macro model states and the specification's 3 mW per macro.
- The static IR drop on both rails, whose worst points lie at SRAM macros.
- The timing of every path into and out of a macro at SS and FF, which uses
  the typical view with a 10% cell derate in place of 5%. The setup and hold
  slacks above include these paths, among them the SRAM read cycle of the
  grant-to-lane path.

Reserved routing tracks
-----------------------

One M6 track and one M7 track in every four, evenly spaced, are reserved
across the whole block for the chip's own routing. With the kit's 64 nm
pitch on both layers that is one reserved track every 256 nm, horizontal on
M6 at y = 0.016 + 0.256 k um and vertical on M7 at x = 0.016 + 0.256 k um
from the die origin: 1,258 on M6 and 629 on M7. The block places no shape on
them (run ``full13_c16``, Balta-FRM rule conformance), and the abstract leaves
them open. Note that nets routed there run beside the block's M6 and M7
wiring, clock trunks included, and that coupling is not in the block's
timing models.

Scan
----

The block has full scan with 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]``, each within one clock domain. Chains 0 to 12 hold the
15,520 core flops and are balanced to within one flop, so none holds more
than 1,194. Chains 13 to 15 hold the 2,258 ring flops. A full load takes
1,194 shift cycles (5.97 us at 200 MHz).

.. list-table::
   :header-rows: 1

   * - chains (run ``full13_c16``)
     - clock
     - flops per chain
   * - 0 to 12
     - ``clk``
     - 1,193 or 1,194
   * - 13 to 15
     - ``ring_clk``
     - 752 or 753

The scan shift simulation of run ``full13_c16`` shifted a pattern through all
16 chains of the final netlist, 17,778 flops in all. Within each chain the
flops of one clock leaf follow each other, so a chain's order is not its
placement order.

- Shift runs with ``scan_en`` = 1 and ``scan_mode`` = 1, both resets high and
  both clocks at 200 MHz. The clock gates open on ``scan_en``.
- ``scan_mode`` bypasses the reset synchronizers, so in test ``rst_n`` and
  ``ring_rst_n`` drive the synchronous resets directly.
- In functional operation ``scan_en`` and ``scan_mode`` must be held low.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/balta_frm/views/`` and then checks them. None is committed.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made and what it rests on
   * - GDS
     - ``balta_frm.gds``
     - the final DEF, after filler placement, streamed by KLayout with the
       platform's layer map and technology LEF. Standard cells stay
       instances of the kit's cell layouts. The SRAMs are empty cells,
       because the kit has an abstract of the macro and no layout.
   * - LEF abstract
     - ``balta_frm.lef``
     - OpenROAD's ``write_abstract_lef -bloat_occupied_layers``: the
       outline, the signal pins on M4 (west) and M5 (north), ``VDD`` and
       ``VSS`` on M9, and one obstruction over the whole outline on every
       layer that the block uses. On M6 and M7 the obstruction is then cut
       into strips that leave every reserved track and one track spacing
       on each side of it open.
   * - Liberty
     - ``balta_frm_ss.lib``, ``balta_frm_tt.lib``, ``balta_frm_ff.lib``
     - OpenSTA's ``write_timing_model`` on the final SPEF, one session for
       each corner, in the ``func`` mode of ``constraints/func.sdc`` without
       any driving cell
   * - clock arrival
     - ``balta_frm_<corner>_clock_arrival.txt``
     - the mean clock arrival at the registers of each clock, from its port
       and without the driving cell, measured in the same session as the
       corner's Liberty
   * - netlist
     - ``balta_frm.v``
     - ``write_verilog`` of the final database, scan chains included. Fill
       and tap cells appear as instances of cells without a timing view.
   * - SPEF
     - ``balta_frm.spef``
     - the final stage's extraction (OpenRCX with the kit's rules)
   * - SDC
     - ``balta_frm_<mode>_<corner>.sdc``
     - OpenSTA's ``write_sdc`` after ``constraints/<mode>.sdc`` is read as
       sign-off reads it, one mode and one corner for each session
   * - conformance report
     - ``build/balta_frm/reports/conformance.rpt``
     - the clock-layer, padding and reserved-track figures, from ``make
       own-conformance`` on the final database

Only one SPEF is written. The kit has a single set of extraction rules with
one process corner, so a SPEF for each corner would hold the same numbers.
The SPEF serves SS, TT and FF alike, and sign-off's own extraction uses the
same rules at every corner.

The SDC files stand alone. The mode's constraints take each port budget
against the register whose clock arrival is nearest the mean at that
corner, and the written file names that register's clock pin as the
``-reference_pin`` of every input and output delay. It needs no script
from the sign-off install, only the netlist. The register differs between corners, so there
is one file for each mode and corner. Times are in ps and loads in fF, the
units of the kit's Liberty files. Note that in ``shift`` OpenSTA passes no
rising clock edge through a clock gate, because with ``scan_en`` held at 1
it disables the gate's unconditional ``CLK`` to ``GCLK`` arc, and the
conditional arc left has the falling edge only. On run ``full11_c16``, as
on run ``full2``, 284 ports (both payload buses, ``ring_si``, ``ring_so``,
14 scan inputs and 12 scan outputs) have no constrained path in ``shift``
with either the stand-alone or the sourced constraints at any corner, while
sign-off's own ``shift`` timing reaches every one of them. What sign-off
does differently is not found yet.

The Liberty models time the ``func`` mode only, with ``scan_mode`` low.
Release 1.0's models also hold ``scan_en`` low; those that the flow writes
from commit 08db264 time it. Their arcs count from the clock pin with the block's
clock tree inside, so they must be timed with a propagated clock. With an
ideal clock the timer moves every arc by the tree's shortest or longest
path instead. The port budgets count from the mean clock arrival at the
registers (the Timing budgets section of the Balta-FRM specification), so
an input delay that carries a budget is the budget plus that corner's mean
arrival, and an output delay is the budget minus it. On the final database
of run ``full13_c16`` the views give these arrivals (the views'
``balta_frm_CORNER_clock_arrival.txt``, measured without the clock ports'
driving cell, as the models' arcs are):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk`` at ``clk``
     - 329.7 ps
     - 247.0 ps
     - 200.7 ps
   * - ``ring_clk`` at ``ring_clk``
     - 319.1 ps
     - 239.1 ps
     - 194.8 ps

The arcs hold nominal delays. ``write_timing_model`` leaves out the 5% OCV
derate, and each clock-to-output arc has one table, from the late analysis,
which also serves hold. Sign-off counts each budget from its reference
register's late or early clock arrival, not from the mean. On run
``full11_c16``, whose Liberty read-back passed with the port budgets, the
models read more slack than sign-off at the worst port of every check:
4.2 to 6.6 ps more output setup slack, 5.6 to 9.9 ps more output hold slack
(13.4 ps in ``shift``), 38.6 to 67.0 ps more input setup slack and 32.7 to
56.3 ps more input hold slack, as the run record "Run full11_c16: Liberty
read-back against sign-off" shows. On shorter output paths the derate costs
sign-off less than the late reference arrival gives it, so there the
models read less setup slack than sign-off, by up to 5.6 ps (269 of 296
outputs at SS). Every output hold figure and every ``func`` input figure
reads more. Chip timing with the models must add the block's OCV, or keep
that margin.

The models hold no driving cell, so chip timing sets the real driver on
each input and counts its delay once. Each input check is a single value,
taken with no slew at the port, and the driver's slew does not reach it.
On scratch SS views from the final database of run ``full11_c16``, timed
with the drivers of the port table, the missing slew gives the models 2.0
to 3.9 ps more setup slack and 1.4 to 3.5 ps less hold slack than the
netlist at the sample, lane and test inputs, and up to 7.2 ps more setup
slack at the ring inputs (the run record "Run full11_c16: Liberty
read-back against sign-off", section Views without driving cells). Chip timing must keep that
in its input setup margin. The figures of the paragraph above are those of
the views as built in that run, whose input arcs still held the drivers.

Four checks run on the views:

- ``scripts/check_pin_order.py`` holds every west and north pin of the
  abstract to ``flow/pins/west_order.txt`` and
  ``flow/pins/north_order.txt``: its edge, its layer and its place along the
  edge.
- ``scripts/check_abstract_tracks.py`` holds the abstract's M6 and M7
  obstructions to the reserved tracks of the restricted platform: no strip
  within a track spacing of a reserved track, and no opening anywhere else.
- ``scripts/check_sdc_readback.tcl`` reads each stand-alone SDC into a fresh
  OpenSTA with the netlist and SPEF. It writes the constraints again and
  compares them statement for statement with the file, and it compares
  every clock and the setup and hold slack at every port with those of the
  sourced constraints in the session that wrote the file.
- ``scripts/liberty_readback.py`` sets each corner's model as one cell in a
  wrapper netlist and times it in OpenSTA with the port budgets, drivers,
  loads and clocks of ``signoff/balta_frm.limits.toml``, in both modes. It
  fails on a port arc below its budget or on anything it cannot read. In
  ``shift`` it applies the shift budgets to the functional arcs, the only
  ones that the models hold.

Every view is built by the Makefile from a clean checkout, and ``make
signoff`` rebuilds them beside the sign-off command. Timing and power
through the SRAMs rest on the kit's abstract macro models and are
estimates.

Open items
----------

These items stand in ``signoff/pending`` or among the README's open items,
each with the run that measured it. The clock-layer item is also in the
Balta-FRM rule conformance.

- ``scan_en`` timing (``scan_en_timing``): release 1.0 was signed off with
  ``scan_en`` held constant in both modes, so no check covered its paths to
  the 18,403 scan flop and clock-gate enable pins. The constraints from
  commit 08db264 time them in ``func``, and the flow builds the enable's
  tree for the 452 ps budget (``runs/scan_enable_timing.rst``). No layout
  of those constraints has reached sign-off. On the routed database of run
  ``full18_c16``, with the route stage's extraction, one corner a session,
  they read setup +9.9 ps at SS (a clock gate's test enable) and +146.9 ps
  at FF, and hold +58.3 ps at SS and +36.7 ps at FF. The ECO and final
  stages still change cells and wires, and sign-off extracts on its own, so
  these figures are not sign-off's.

- Clock wiring above the last buffer level off M6/M7
  (``clock_trunk_layers``): 75.8 of 16,643.1 um (99.54% on M6/M7) in
  ``full13_c16``, after six attempts (103.8 um in ``full11_c16`` and
  ``full12_c16``, 318.3 um in ``full8_c16``). The route stage routes the
  trunk first, in fenced passes of its own for even and odd tree levels and
  a repair pass. After the two level passes of ``full11_c16`` every trunk
  segment over 0.4 um off M6/M7 crosses another net's opening of the same
  pass, mostly in columns of clock gates and their root buffers whose M5
  openings join across rows. The ECO's trunk mend then routes the nets
  still off M6/M7 again with M2 to M5 fenced round their pins, in three
  sessions (103.8 to 85.5, 80.9 and 75.8 um). What it leaves needs a free
  track between two routed wires, which a fence cannot close because it
  must keep its spacing from both. The parity split lengthened the route
  stage to 2 h 30 min and the mend the ECO stage by 51 min.
- The flow's sessions read the constraints with SS and FF loaded together,
  so the port budgets refer to another register than in sign-off's
  one-corner sessions. This cause was traced on ``full8_c16``, where it made
  the whole 5.9 ps by which sign-off read the worst setup path below the
  ECO, and it stays. The ECO now repairs setup to a 6 ps floor on its own
  extraction, which covers that step. In ``full13_c16`` the ECO read
  +7.1 ps at SS on the worst setup path (``txs_carrier[3]`` to
  ``u_tx/u_builder/hold_base[9]``) and sign-off +3.4 ps on the same path,
  a step of 3.7 ps, and the ECO made no setup repair.
- The ECO's detailed route walks the whole die in its first pass, whatever
  it routes. In ``full13_c16`` its incremental route took 901 s for 25
  nets, 13 min 1 s of it in the first pass, the leaf mend 801 s for eight
  leaves, and the three trunk mend sessions 925, 848 and 896 s.
- Rows of the design review of the tree plan have no fix of their own yet:
  T1 (port registers against their mean, where sign-off's port check reads
  29.0 ps against 45.2 ps at SS in ``full13_c16``), T2 (the worst hold
  endpoint at FF, +6.4 ps in ``full13_c16``, is a TX bank data input whose
  clock pin arrives 44.5 ps after the launching register's), T3, T5, T6,
  T7, T10 and T11. T4 is fixed in part by the scan restitch and T8 by the
  gate-leaf buffers.
- The RTL comparison failed in ``full_c16`` and ``full3b_c16``, both on a
  loaded machine, each time on the same 36 registers of the receive time
  base and the store, which sit behind registers that carry two names. It
  passed in ``full2_c16`` (alone on ``full3b_c16``'s database),
  ``full5_c16``, ``full8_c16``, ``full10_c16``, ``full11_c16``
  (1,698 s), ``full12_c16`` (1,102 s) and ``full13_c16`` (1,004 s).
- Three mutants of the control draw survive the sign-off bench in
  ``full13_c16`` (91, 97 and 110, where ``full11_c16`` had 91, 97 and 101),
  and in the release runs of ``full11_c16`` and ``full12_c16`` mutant 15 of
  the draw over all modules survived as well. None changes anything that a port
  can show. Mutant 91 loads the arbiter's grant entry in a cycle in which
  nothing reads it, and mutant 97 changes the reset value of a lane's
  marker count, which is loaded before it is read. The own white-box bench
  (``make own-inside``) fails on mutants 97, 101 and 110. Mutants 101 and
  15 were proved equivalent to the RTL in ``full8_c16`` and ``full13_c16``,
  so the set depends on which equivalence proofs end in time.
- From a random start the RTL's own assertion in the receive time base
  fails before the reset has acted, because the reset synchronizer can
  start out of reset. The white-box bench turns assertions off until the
  core reset is first seen. The sign-off bench passes, and how it
  initializes was not checked.
- The own wire reading of the conformance check and the flow walks a
  wire's paths, which leave out the router's min-area patches (``RECT`` in
  the DEF). In ``full11_c16``'s final DEF the trunk nets carry 1,308
  patches on M6/M7 (53.5 um), 11,725 on M2 to M5 within 1 um of a pin
  (428.5 um) and 18 farther out (0.8 um), which moves the trunk figure by
  under 0.01 points. That count was made with a short DEF reading, not by
  the check.

These were not checked, or only in part, in ``full13_c16``:

- The stages up to the route were not run again. They were taken from
  ``full12_c16``'s build, which ran them from an empty build folder.
  ``full14_c16`` later ran every stage of c56edf5 from an empty build
  folder and wrote the same final DEF.
- The kit has no antenna rules, so the antenna checks judge nothing.
- The DRC deck ran on 113 of the die's 561 windows, and 74,543 markers in 13
  rules that stock blocks break too were not judged.
- The RTL comparison is not a full proof: 3 of 54,733 compare points rest on
  64 random runs of 20,000 cycles.
- Power leaves out glitches, and the SRAM figures are estimates (see SRAM
  estimates).
