Run full2_c16: make signoff from a clean clone
==============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 4e8d925 with an
empty build folder, RTL ade1057, ``NUM_CARRIERS`` = 16. It differs from run
``full_c16`` by the flow changes made after that run:

- every port gets a buffer at placement, and again after the repairs of
  the global route stage (``flow/scripts/port_buffers.tcl``)
- electrical repair at global route and in the ECO keeps 10% margin on
  slew and capacitance
- the global route stage sets the cells' padding before it legalizes
- the shift constraints hold both resets inactive, and the power workload
  runs the ring clock at 20 ns
- the sign-off command, the own checks, the picture and the views run side
  by side once the final database exists

A first attempt at 1719a6d stopped in placement. Its port buffers were
marked dont_touch against removal by timing repair, and ``repair_design``
then could not buffer a net that also fed such a buffer::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output19844/A' is
   dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net
   u_tx/u_xbar/_0093_

The buffers are now left free, and a second pass after the global route
stage's repairs buffers every port that lost its buffer (286 in this run).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, SS (ps)
     - hold WNS, SS / FF (ps)
     - hold buffers
     - area (um2)
   * - clock tree (after repair)
     - +1.6 / 0
     - -9.2 / -23.2
     - 3,604
     - 26,353
   * - global route (after repair)
     - -20.6 / -38.0
     - +19.1 / -22.4
     - 845
     - 26,444
   * - detailed route (extracted)
     - +4.2 / 0
     - +23.3 / -13.3
     -
     - 26,444

The tree stage's hold repair ran much longer than in ``full_c16`` (3,604
hold buffers against 870, and hold -23.2 ps at FF against -44.9 ps). In
``full_c16`` it gave up (RSZ-0064) at -45.0 ps on the reset synchronizer's
input from ``rst_n``, which now has a port buffer. Here it went on through
the other endpoints and gave up at -24.8 ps on a scan input
(``u_tx/g_lane[1].u_lane/index[2]``).
Global routing had no overflow before or after repair and no antenna
violation, and no trunk net lost its rule. Setup at global route is 20 ps
worse than in ``full_c16`` (-0.8 ps), on paths not yet traced. The port
buffers that the second pass adds come after the repair, so they are not
repaired around at that stage; detailed routing and the ECO follow.

Detailed routing on 12 threads took 1 h 42 min (peak 20.2 GB) and ended
with no violation and no antenna violation::

   [INFO DRT-0199]   Number of violations = 26199.    (0th iteration)
   [INFO DRT-0199]   Number of violations = 2564.
   [INFO DRT-0199]   Number of violations = 1854.
   [INFO DRT-0199]   Number of violations = 45.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   figure route drc_violations 0
   figure route antenna_violations 0

With extracted wires, setup gained 25 ps over the global-route estimate
(+4.2 ps at SS), and hold at FF was -13.3 ps (TNS -26.5 ps), which the
ECO stage repairs.

ECO
---

With the padding set at global route, the ECO stage found no padding to
mend, and its repairs touched few cells::

   [INFO RSZ-0046] Found 30 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   figure eco changed_cells 29
   figure eco rerouted_nets 58

(``full_c16``: 689 cells placed again and 1,254 nets rerouted.) Detailed
routing of the ECO still walks the whole die: its first pass took 30 min on
8 threads and left 141 violations, the second 21 min, and it ended with
none. The ECO took 70 min in all.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - routed
     - after the ECO
   * - setup WNS, SS (ps)
     - +4.2
     - +4.2
   * - hold WNS, SS (ps)
     - +23.3
     - +23.3
   * - hold WNS / TNS, FF (ps)
     - -13.3 / -26.5
     - +4.0 / 0
   * - DRC violations
     - 0
     - 0
   * - area (um2)
     - 26,444
     - 26,447

Own checks
----------

The own checks ran on the final database beside the sign-off command:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - PASS: 47.69% at the start of placement, pins and order, layers; the
       13 core chains of 1,193 or 1,194 flops stand open
   * - SLVT share
     - PASS: 4.94% of 882,307 instances (8.81% of 103,764 logic cells)
   * - conformance
     - PASS with two open rows: no shape on the 1,887 reserved tracks, all
       25,347 qualifying cells padded, trunk clock wiring 94.56% on M6/M7
       (865.4 um off), 513.9 um of leaf clock wiring above M5
   * - clock-pin slew
     - no limit in the SDC (open); worst 150.3 ps at SS, 147.9 ps at TT,
       148.5 ps at FF on ``u_rx/g_lane[3].u_lane/g_entry[3].value[68]``,
       21,611 pins
   * - scan shift
     - PASS: 16 chains, 17,778 flops, every bit as expected (155 s)
   * - reset, four-state
     - PASS on the RTL and on the synthesized netlist, no control output
       unknown after reset

The worst clock pin sits on another lane than in ``full_c16`` (209.3 ps),
since which leaf nets global routing sends round the bank changes from
run to run. The views (Liberty at SS, TT and FF, abstract LEF, netlist,
SPEF, GDS and both modes' SDC) were written.

Sign-off
--------

The sign-off command started at 13:57 and printed its verdict at 16:04
(7,955 s, ``-j 8``); the whole ``make signoff`` ran in one invocation from
08:34, about seven and a half hours, and its log holds no error line of make
(with ``-k`` every part runs, and a failing one prints such a line; the
exit status itself was not kept). The command's lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 85 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 98 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  placement    4 of 4 items passed, 527 s
   PASS  crossings    11 of 11 items passed, 683 s
   PASS  gatesim      24 of 24 items passed, 843 s
   PASS  grid         7 of 7 items passed, 860 s
   PASS  lvs          7 of 7 items passed, 896 s
   PASS  mutants      2 of 2 items passed, 1732 s
   PASS  drc          3 of 3 items passed, 2392 s
           note: the deck ran on 113 of the die's 561 windows; --seed draws others
           note: 73677 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  macros       7 of 7 items passed, 3578 s
   PASS  electrical   13 of 13 items passed, 3977 s
   PASS  parasitics   3 of 3 items passed, 3977 s
   PASS  slack        36 of 36 items passed, 3982 s
   PASS  corners      11 of 11 items passed, 3982 s
   PASS  rtl          7 of 7 items passed, 4154 s
           note: not a full proof: 3 of 54733 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 5500 s
   PASS  exceptions   3 of 3 items passed, 6922 s
   PASS  constrained  19 of 19 items passed, 6924 s
   OPEN  clocks       14 of 16 items passed, 6924 s
           fail slew/func/TT: 147.89 ps (at most 60), u_rx/g_lane[3].u_lane/g_entry[3].value[68]$_DFF_P_/CLK; 31 of 17778 pins over
           fail slew/shift/TT: 147.89 ps (at most 60), u_rx/g_lane[3].u_lane/g_entry[3].value[68]$_DFF_P_/CLK; 31 of 17778 pins over
   PASS  sdc          21 of 21 items passed, 6925 s
   PASS  ir           2 of 2 items passed, 7306 s
   PASS  routing      6 of 6 items passed, 7955 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN balta_frm (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two clock rows were open under the texts of run ``full_c16`` (65
pins, worst 205.2 ps), which the clone carried; ``signoff/pending`` now
gives this run's figures. The electrical group, open in ``full_c16`` (six
pins up to 1.2 ps over the slew limit, nine bare ports), passed without a
row: the port buffers and the 10% repair margin did what they were for.
The RTL comparison passed in the whole run this time (7 of 7, 4,154 s).

Figures from the command's report (``runs/signoff.csv`` holds the
recorded ones):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +6.9 / +156.2 / +231.8 ps
   * - hold slack, func, SS / TT / FF
     - +23.3 / +14.8 / +4.0 ps
   * - setup slack, shift, SS
     - +739.5 ps (5 ns clock)
   * - clock latency / skew / port skew, core clock at SS
     - 345.6 / 123.3 / 41.2 ps
   * - worst register clock pin at TT
     - 147.9 ps, 31 of 17,778 pins over 60 ps
   * - static IR drop, VDD
     - 0.958% (6.71 mV)
   * - power (workload, TT)
     - 63.1 mW, of it 49.0 mW in the SRAM models, 5.2 mW clock
   * - wire length / vias
     - 641,283 um / 1,041,951
   * - router violations / DRC violations
     - 0 / 0 (113 of 561 windows)
   * - cells placed / cell area / macro area
     - 103,764 / 14,966 um2 / 11,236 um2 (53.2% of the core)
   * - die / core
     - 160.92 x 321.84 um (51,790 um2) / 156.60 x 317.52 um (49,724 um2)
   * - coverage / mutants killed
     - 98.7% lines, 97.8% branches / 96.7% (85.0% in control)

The 31 pins over the limit are the same kind as in ``full_c16``: leaf
nets with registers on both sides of receive bank 0. ASAP7 routes M2, M4
and M6 east to west and M3, M5 and M7 north to south, and the SRAM
blocks M1 to M4. A leaf net kept to M2 to M5 therefore has no layer on
which it can cross the bank from west to east, and goes round its north
end (``runs/full_c16.rst``). The fix is to give no leaf net sinks on both
sides of a bank: its far sinks get a buffer of their own on the trunk
net, which crosses on M6.

The make run printed ``mv: cannot stat 'build/balta_frm/stamps/pdn.sum.new'``
and ``pdn: inputs changed`` (and the same for every later stage) where the
own checks, picture and views resolved their prerequisites at once: the
parallel make processes shared one temporary stamp file. No stage was
rebuilt (the stamps' content was unchanged and each stage's database kept
its date), but the message was wrong; the stamp now writes a temporary
file of its own per process.

The routed picture is ``runs/full2_c16_route.png``.
