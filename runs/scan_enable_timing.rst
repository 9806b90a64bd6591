Scan enable timing in func
==========================

The specification (Clocks and modes) gives ``scan_en`` the 452 ps inside
budget of a test input in ``func``, to every scan flop and clock gate. Up
to commit 604643e the constraints held it at 0 in ``func`` outside the flow
and at 1 in ``shift``, and the flow's own stages, which left it free, cut
its setup paths (``set_false_path -setup -from [get_ports scan_en]``) and
its hold into the ring clock. No check of any mode covered a path from
``scan_en``. Release 1.0 (c56edf5, run ``full13_c16``) was signed off so.

This record covers commits ead0310, 1b2dabb, b0e3031, 9609fe2 and 08db264, which
time the enable, 07cf19e and a687841, which build its tree for the budget,
and runs ``full15_c16`` to ``full18_c16``, each a ``make signoff`` that
lays them out from an empty build folder. Each run's machine had been
replaced since the run before, so nothing of the earlier builds was left,
and every figure here comes from the build of the run that names it. No
run has reached sign-off; the miss stands in ``signoff/pending`` as
``scan_en_timing``, with the routed figures of ``full18_c16``.

What the constraints do now
---------------------------

- ``constraints/func.sdc`` leaves ``scan_en`` free in every session. Its
  452 ps input delay (``-min 0``) against the core clock's mean arrival
  times setup and hold at the core domain's scan flop SE pins and clock-gate
  test enables.
- The ring domain's scan flops and gates take the enable against the ring
  clock, with a second input delay of 452 ps (``-min 0``) against the ring
  clock's mean arrival, as ``scan_in[15:13]`` do. The core-clock delay into
  the ring domain and the ring-clock delay into the core domain keep a
  bound of half a ring period (``set_max_delay 10000
  -ignore_clock_latency``) with their hold checks removed, as the other
  crossings. With full false paths there (b0e3031), ``signoff run
  --early`` on the third start's placed database failed ``constrained``
  (no bound on 2,260 and 15,770 endpoints); with the bounds (9609fe2) it
  passed (constrained 19 of 19, exceptions 3 of 3, sdc 21 of 21).
- The handshake crossings' 904 ps bounds end at the synchronizers' first
  stages' D pins (08db264), so that they no longer take scan_en's delay of
  the other clock into those stages' SE pins. ``signoff run --early`` on the
  same placed database passed again with 08db264 (constrained 19 of 19,
  exceptions 3 of 3, sdc 21 of 21).
- ``::flow_shift_paths`` is gone from the flow and the own checks: the
  flow, sign-off, the own checks and the views read one ``func`` mode.
- ``constraints/shift.sdc`` is unchanged: ``scan_en`` is 1 there, which is
  what the mode is.

Other ports that the documents call timed
-----------------------------------------

The constraints hold two more ports constant:

- ``scan_mode`` is held at 0 in ``func`` and at 1 in ``shift``. The
  specification holds it at 0 in ``func`` on purpose, so that the reset
  bypass is no functional path, so it is a static pin that no mode times.
  The integration notes' port budget table listed it with the other test
  inputs at 452 ps; it now has a row of its own that says that no timed
  path starts from it, and the specification says it is static.
- ``rst_n`` and ``ring_rst_n`` are held at 1 in ``shift``; both are timed in
  ``func``, which the documents promise.

No other case analysis, false path or disabled arc touches a port. The
crossings' false hold paths are documented with their bounds. Both modes'
constraints and the flow's scripts were read again at 4751992 for case
analysis, false and multicycle paths, disabled arcs and delay bounds: the
only other command of that kind in the flow, in ``flow/scripts/clock_skew.tcl``,
lifts the case analysis on ``scan_en`` in ``shift`` so that the clock
gates pass the clock, and holds nothing.

Before and after
----------------

``runs/trials/scan_enable_paths.tcl`` reports the worst ``scan_en`` setup
and hold slack at SS and FF in one session with both corners, with a given
constraints file. On the placed databases of the first and third starts of
``full15_c16`` (ideal clocks, placement parasitics; the before row is the
same on both):

.. list-table::
   :header-rows: 1

   * - constraints
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - 604643e (before), as sign-off read them
     - no path timed
     - no path timed
     - no path timed
     - no path timed
   * - ead0310, first start
     - +38.6 ps
     - +152.1 ps
     - +145.2 ps
     - +92.3 ps
   * - b0e3031, third start
     - +26.0 ps
     - +132.5 ps
     - +132.8 ps
     - +95.3 ps

The sign-off figures at SS and FF that the issue asks for need a routed
layout of these constraints, and run ``full15_c16`` had not reached one
when this record was written (below).

The tree
--------

``flow/stages/scan_enable_tree.tcl`` builds the tree after stitching and
again after the clock gates are copied. Its first form in this session
(LVT, 16 sinks a leaf and 8 buffers an upper level, each at the centre of
what it drives, a root beside the pin and repeaters every 80 um) missed by
53.5 ps on the placed database of this session's first build (-51.3 ps
before the placement's sizing and -39.6 ps after it, in its repair log; the
commit message of ead0310 calls that form the old tree). Trials then
rebuilt the tree alone on that database (``runs/trials/scan_enable_tree.tcl``
with ``runs/trials/scan_enable_tree_variants.tcl``: placement parasitics,
ideal clocks, worst SE slack at SS):

.. list-table::
   :header-rows: 1

   * - tree
     - worst SE slack
   * - SLVT, 8 an upper level, at centres, repeaters every 80 um
     - +0.6 ps
   * - the same, repeaters every 50, 110 or 150 um
     - -6.6, -11.7, -40.7 ps
   * - SLVT, each upper buffer at the point of its subtree's box nearest
       its driver, 8 an upper level, repeaters every 80 um
     - +20.1 ps
   * - the same, 4 an upper level, repeaters every 80 or 110 um
     - +36.9, +37.7 ps
   * - the same with 24 or 32 sinks on a BUFx6f leaf
     - +29.8 ps

The flow keeps the last but one with repeaters every 100 um. The upper
levels' centres were the main loss: a branch ran from the pin to the
centre of a half of the die and back towards the pin side.

After the clock tree
--------------------

The first start of ``full15_c16`` (ead0310) was stopped in the clock tree
stage's repair. On its tree database (``5_cts_built.odb``, propagated
clocks, placement parasitics, SS), ``runs/trials/scan_enable_ring.tcl``
read the scan enable:

- into the ring domain, -308.3 ps under ead0310's bound
  (``set_max_delay 904 -ignore_clock_latency``): the core-clock input delay
  counts from its reference register's clock arrival, 399.3 ps there, which
  ``-ignore_clock_latency`` keeps. With the mean arrival added back into
  the bound (``runs/trials/scan_enable_ring_bound.sdc``) the same session
  read -34.0 ps, because it read the constraints before its parasitics, as
  the flow's stages do, and took a mean of 274.3 ps where the mean with the
  parasitics is 378.5 ps. The flow and sign-off, which reads the
  constraints after its parasitics, would read two bounds. The ring domain is therefore
  timed against the ring clock (1b2dabb).
- at the core domain's clock gates, -78.5 ps, against -61.1 ps at the
  flops. The gates take the enable ahead of their registers' clock: the
  worst, ``u_rx/u_store/g_row[4].u_gate/u_icg``, is clocked at 261.5 ps
  against the reference register's 418.5 ps, so its path has about 150 ps
  less than a flop's. The worst flop, ``u_rx/u_lookup/matched_hit[5]``, is
  clocked at 286.6 ps against 399.3 ps. At this stage the clock's sinks
  spread over 109 ps at SS (314.3 to 429.4 ps in the tree stage's last
  balance pass); ``full13_c16``'s routed tree spread over 53.0 ps.

Trials on that database, each rebuilding the tree alone
(``runs/trials/scan_enable_tree_cts.tcl`` with
``runs/trials/scan_enable_tree_cts_variants.tcl``; worst slack at SS and the
number of failing enable pins):

.. list-table::
   :header-rows: 1

   * - tree
     - flops
     - gates
   * - one subtree for flops and gates (ead0310)
     - -61.1 ps
     - -78.5 ps
   * - gates on a subtree of their own, 16 to a BUFx4f leaf (1b2dabb)
     - -66.7 ps, 7,901
     - -82.5 ps, 338
   * - the same with upper buffers within 20 or 40 um of their driver
       merged into it, up to 8
     - not read
     - -89.2 ps
   * - gates 8 to a BUFx12f leaf (b0e3031)
     - -54.3 ps, 6,439
     - -69.6 ps, 329
   * - the same with repeaters every 70 or 60 um
     - -59.8, -56.3 ps
     - -66.1, -86.0 ps

The first row's figures come from the stage's own tree, the others from
the tree rebuilt in the trial, so they differ by the placement of its
buffers as well.

A global route of the same tree database with the stage's layer settings
(``runs/trials/scan_enable_grt.tcl``, 1b2dabb's tree as the stage built it,
no repair) left no overflow and read, with global-route parasitics at SS,
7,089 flop SE pins and 240 gate enables failing and -148.3 ps at worst,
where one leaf (``scan_en_tree_571``, 9 sinks, 14.8 fF) took 146.3 ps; at
FF -3.3 ps. The stage's timing repair then runs on these paths.

The clock tree stage's repair of the second start (1b2dabb) ran for 4 min
over 6,100 failing endpoints without converging: its worst slack moved
between -43.1 and -59.3 ps and its total from -104,468 to -166,433 ps,
on the gate enables of ``u_rx/u_store``. That start was stopped there.

Run full15_c16
--------------

Each start is ``make signoff SIGNOFF_FLAGS=--record`` in one clone under
``/var/cache/balta-frm/full15`` with an empty HOME and the locked limits
beside it, brought to the commit named by ``git pull``. The first start
took this session's synthesis (built from an empty build folder), the
restricted kit and the floorplan, grid and scan stages by content; each
later start reran what its commit's content changed, from the floorplan on
(``constraints/func.sdc`` is an input of every stage from the floorplan).

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - how it ended
   * - first
     - ead0310
     - stopped in the tree stage's repair: scan_en into the ring domain
       read -308 ps under its bound (above)
   * - second
     - 1b2dabb
     - stopped after 4 min of the tree stage's repair, which did not
       converge (above)
   * - third
     - b0e3031
     - placement met scan_en by +26.0 ps at SS (above); the tree stage's
       setup repair ran 4,118 iterations over the 4,065 failing endpoints
       and ended at -47.5 ps with 6,170 failing and -57,826 ps in all, on
       the gate enables of ``u_rx/u_store`` ("Unable to repair all setup
       violations"); stopped in the hold repair, because ``signoff run
       --early`` failed on b0e3031's constraints (above)
   * - fourth
     - 9609fe2
     - stopped in the tree stage's repair, which worked on
       ``u_ring/u_update_ack_sync/stage1``'s SE pin at -276.1 ps: the
       crossings' bounds of 904 ps named the synchronizers' first stages as
       whole cells, so scan_en's core-clock delay into that stage took the
       904 ps bound in place of the 10 ns one, and its reference register's
       clock arrival with it. The crossings' bounds now end at the first
       stages' D pins (08db264); on the same tree database that
       pin's worst path is then bounded at 10 ns, the D pins keep their
       bounds (+161.5 ps at worst), and the worst enable reads -60.4 ps at
       a ``u_rx/u_store`` clock gate before repair
   * - fifth
     - 08db264
     - started at 03:01:26. The tree stage's setup repair started from
       -283.5 ps with 5,125 failing endpoints (the worst there,
       ``u_config/u_active_gate/u_icg_clone_23/ENA``, a gate's enable from
       its own logic, as in the earlier starts) and ended at -36.7 ps with 5,342 failing and -55,501 ps in
       all, at ``u_rx/u_store/g_row[0].bits[41]``'s SE pin ("Unable to
       repair all setup violations"). After the hold repair the stage read
       setup -39.7 ps at SS (-51,386 ps in all), +92.0 ps at FF, and hold
       +24.0 ps at SS and +11.7 ps at FF. The global route stage left no
       overflow and read -56.4 ps at SS with 2,173 failing endpoints
       (-22,138 ps in all; hold +24.3 ps at SS and +7.9 ps at FF). Its
       timing repair then stopped the run: after 52 iterations (worst
       -86.2 ps, then -49.1 ps) the incremental global route failed with
       "[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
       (76, 244) usage=65535 limit=3300" (``global_route.tcl`` line 78),
       which no earlier run met
   * - sixth
     - 07cf19e
     - started at 05:31 from the placement (the tree script is an
       input of the placement stage). The tree stage read setup -44.6 ps at
       SS (-57,330 ps in all), worst at
       ``u_rx/u_store/g_row[14].u_gate/u_icg_clone_3``'s test enable, and
       hold +29.6 ps at SS and +12.8 ps at FF. The global route stage put
       820 branch nets on M6/M7, left no overflow before or after its
       repair, and its repair ran to its end: from -44.2 ps at SS (-4,067 ps
       in all, worst on functional clock-gate enables) to -32.4 ps (-1,504
       ps in all), worst at ``u_rx/g_lane[2].u_lane/g_entry[0].value[71]``'s
       SE pin; hold +27.8 ps at SS and +10.3 ps at FF; 284 port buffers
       added after the repair. The route then started

A trial of the global route stage on the fifth start's ``5_cts.odb``
(``runs/trials/scan_enable_grt_held.tcl``: the stage as at 08db264 with the
2,896 nets of the enable's tree held from the timing repair by
``set_dont_touch``) ran to its end without the router error. Its repair
left the worst path where it was, -56.4 ps at SS at
``u_rx/g_lane[3].u_lane/g_entry[0].u_gate/u_icg_clone_4/SE``, since that
path's nets were held, and took the total from -22,138 ps to -6,805 ps
and the failing endpoints from 2,173 to 1,046; hold +24.8 ps at SS and
+11.7 ps at FF, no overflow after the repair, and 285 port buffers added
by the stage's port pass after the repair (the cause of that count was not
traced). With the tree's nets held the stage did not meet the router
error; whether a repair move on those nets caused it in the fifth start was
not traced.

Global route trials on the fifth start's tree database
------------------------------------------------------

The fifth start's worst enable paths at global route were read again in
detail on its ``5_cts.odb`` (SS, global-route parasitics, before the
stage's repair). Each trial below is the global route stage with a change,
run on that database; the figures are the worst ``scan_en`` setup slacks at
SS before the stage's repair.

- ``runs/trials/scan_enable_grt_layers.tcl``: the tree's branch nets (749
  nets that drive tree buffers) take the clock layer range, M6/M7, in the
  first global route, and the tree's nets are held from the repair. Worst
  -79.3 ps at ``u_rx/g_lane[2].u_lane/g_byte[8].value[7]``'s SE pin, where
  the upper part of the path gained but the last leaf,
  ``scan_en_tree_569``, drove five flops on both sides of RX bank 0 (x 55.4
  to 72.1 um): 32.0 fF and 87.7 ps of wire into the pin, at a slew of
  263.8 ps. ``scan_en_tree_571``, the 146 ps leaf of the earlier trial,
  stands across the same bank. The split by location ignored the banks.
- ``runs/trials/scan_enable_grt_sides.tcl``: the same after the tree is
  rebuilt by 07cf19e's tree script, whose leaves take sinks from one side of
  a bank only, and legalized. Worst -28.6 ps, at a clock gate
  (``u_rx/g_lane[2].u_lane/g_byte[3].u_gate/u_icg``) that sits behind a
  hold buffer of the tree stage which the trial's rebuild left in place, so
  the gate was a leaf sink of the flops' subtree; then -24.5 ps at another
  gate and -16.9 ps at a flop SE pin. Total -2,829 ps over all endpoints
  with the functional ones, which the repair then takes.
- ``runs/trials/scan_enable_grt_fanout8.tcl`` with
  ``runs/trials/scan_enable_tree_fanout8.tcl``: as the last with 8 in place
  of 4 buffers to each upper level (BUFx16f), five levels with the root to
  the flops in place of seven and four to the gates in place of five.
  Worst -15.7 ps at the same gate behind the hold buffer, then -1.1 ps,
  then +15.7 ps.

07cf19e puts the first two into the flow (one side of a bank, branch nets
on M6/M7 in the first global route, the tree held from the stage's repair)
and starts the sixth start of ``full15_c16`` with them. The trial of eight
to an upper level came in after that start had passed the placement; the
session ended while that start was in the route, and the machine was
replaced before the next, so nothing of ``full15_c16``'s build was left.

Run full16_c16
--------------

a687841 puts the trial of eight to an upper level into the flow. Run
``full16_c16`` is ``make signoff SIGNOFF_FLAGS=--record`` of a687841 in a
fresh clone under ``/var/cache/balta-frm/full16`` with an empty build
folder, an empty HOME and the locked limits beside it, started at 14:22.

- Synthesis 232 s, grid 159 s, placement 400 s, tree stage 1,149 s.
- The tree log reads 18,406 sinks (627 clock gates), 1,888 buffers, five
  levels with the root to the flops and four to the gates, 13 repeaters
  (the sixth start of ``full15_c16``: 2,302 buffers, seven and five levels).
- The tree stage read setup -53.9 ps at SS (-65,311 ps in all; the sixth
  start -44.6 ps), worst at ``u_rx/u_store/g_row[1].u_gate/u_icg_clone_1``'s
  test enable, whose clock arrives at 239.5 ps against the reference
  register's 378.7 ps; hold +30.8 ps at SS and +12.8 ps at FF. Its setup
  repair ended with "Unable to repair all setup violations" at that pin.
- The global route stage put 374 branch nets on M6/M7 and left no
  overflow. Before its repair it read -54.9 ps at SS (-3,470 ps in all),
  worst on a functional clock-gate enable
  (``u_rx/u_store/u_output_gate/u_icg/ENA``); its repair ran to its end at
  -8.1 ps (-65.4 ps in all, 14 endpoints), worst at
  ``u_rx/g_lane[4].u_lane/g_entry[0].u_gate/u_icg_clone_1``'s test enable
  (the sixth start: -32.4 ps); hold +29.4 ps at SS and +10.3 ps at FF; 285
  port buffers added after the repair.
- That worst path takes 254.1 ps from the port's 452 ps to the gate, through
  the root, a repeater, three tree buffers and two buffers of the tree
  stage's repair, against the 246.0 ps that the gate's early clock (230.1 ps
  against the reference register's 373.2 ps) and its setup time leave.

The route stage started at 15:13. Its trunk passes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations at the end
     - nets left
     - time (``full12_c16``)
   * - even levels
     - 332
     - 146
     - 36 min (17 min)
   * - odd levels
     - 647
     - 236
     - 73 min (34 min)
   * - repair
     - 3
     - 1
     - 1 h 49 min, peak 28.2 GB (39 min)

The passes ended with about the figures of ``full12_c16`` but took two to
three times as long, as the trunk sessions of the sixth start of
``full15_c16`` did; the cause was not traced. The main detailed route
started at 18:54; its iteration 0 left 27,088 violations after 38 min
(``full5_c16``: 25,845 after 22 min). Nothing else ran on the machine then
(load average 11 on 15 cores, the route's 12 threads); ``lscpu`` names an
Intel Xeon at 2.00 GHz, and the processors of the earlier runs' machines
were not recorded, so whether the machine explains the longer times is not
known.

The route stage ended at 20:54 after 20,324 s with 0 violations and 0
antenna violations. Its own figures, on its extraction with SS and FF
loaded together: setup -0.3 ps at SS (-0.3 ps in all) and +146.9 ps at
FF, hold +1.1 ps at SS and -3.3 ps at FF (-11.2 ps in all), which the ECO
stage then repairs.

``runs/trials/scan_enable_branch_layers.tcl`` reports the routed wire
length of the tree's nets by layer, each segment counting its longer
side, vias apart. On ``6_route.odb`` the 374 branch nets have 12,951.9 um,
74.16% of it on M6/M7 (M6 4,599.9 um, M7 5,005.0, M5 1,549.9, M4 1,344.7,
M3 350.2, M2 102.3), so the detailed route kept about three quarters of
the branch wiring on the layers that the global route gave it; the 1,606
leaf nets have 17,863.8 um, 0.04% on M6/M7. (On ``6_trunk.odb``, with the
tree not yet routed, the script read the same nets, all unrouted.)

Routed figures
~~~~~~~~~~~~~~

``runs/trials/scan_enable_signoff_paths.tcl`` read ``6_route.odb`` with
the route stage's extraction (``6_route.spef``), one corner a session and
the constraints read before the parasitics, as sign-off reads them, with
the constraints of 604643e (before) and of a687841 (after):

.. list-table::
   :header-rows: 1

   * - constraints
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - 604643e (before)
     - no path timed
     - no path timed
     - no path timed
     - no path timed
   * - a687841 (after)
     - +9.9 ps
     - +58.3 ps
     - +146.9 ps
     - +36.7 ps

The worst setup endpoint at SS is
``u_rx/g_lane[4].u_lane/g_entry[1].u_gate/u_icg_clone_1``'s test enable
(core clock group; the next two are the same gate of entry 0 and of lane
5, +9.9 and +10.0 ps); the worst at FF is
``u_rx/g_lane[2].u_lane/g_byte[6].value[5]``'s SE pin. The worst hold
endpoints are SE pins of ``u_tx/g_lane[1].u_lane/txl_data[8]`` (SS) and
``u_tx/g_lane[0].u_lane/txl_data[14]`` (FF). Into the ring domain, against
the ring clock, the worst setup slack at SS is 19,118.5 ps.

These are the routed database's figures on the flow's extraction, not
sign-off's: sign-off reads the final database after the ECO with its own
extraction. The ECO stage started at 20:54, and the session in which this
record was written ended before it, the final stage and ``make signoff``
could run, so the sign-off figures at SS and FF stay open.

Run full17_c16
--------------

The machine of ``full16_c16`` was replaced before the next session, and
nothing of its build was left. Run ``full17_c16`` is ``make signoff
SIGNOFF_FLAGS=--record`` of cb23706 (the flow of a687841; the commits after
it change only documents and run records) in a fresh clone under
``/var/cache/balta-frm/full17`` with an empty build folder and an empty
HOME, started at 22:01, with nothing else running on the machine.

- Synthesis 159 s, grid 127 s, placement 348 s, tree stage 939 s, global
  route 936 s (``full16_c16``: 232, 159, 400, 1,149 and 1,113 s).
- The global route stage read every figure that the section on
  ``full16_c16`` above gives for it.
- The trunk passes of the route stage took 34 min (332 violations, 146
  nets left), 78 min (648 violations, 236 nets left; ``full16_c16``: 647)
  and 106 min (3 violations, 1 net left). In the even-level pass the
  router's pin access took 2 min and its iterations 0 and 1 took 11 min
  each over the whole die for 833 nets among 25,243 fence obstructions.
- The main detailed route started at 02:24; its iteration 0 left 27,109
  violations (``full16_c16``: 27,088) and iteration 1 2,077.
- The route stage ended at 04:26 after 20,602 s (its database written at
  04:22) with 0 violations and 0 antenna violations. Its own figures over
  all paths: setup -1.7 ps at SS and +146.3 ps at FF, hold +1.6 ps at SS
  and -3.4 ps at FF (-11.2 ps in all), for the ECO stage, which started
  then.
- ``runs/trials/scan_enable_signoff_paths.tcl`` on this ``6_route.odb``
  with ``6_route.spef``, one corner a session, as for ``full16_c16``:
  with a687841's constraints setup +9.8 ps at SS (the test enable of
  ``u_rx/g_lane[4].u_lane/g_entry[0].u_gate/u_icg_clone_1``) and +146.3
  ps at FF, hold +58.0 ps at SS and +36.4 ps at FF (both at the SE pin of
  ``u_tx/g_lane[1].u_lane/index[1]``); with 604643e's no path timed at
  either corner, setup or hold.
- The ECO stage's first round changed 12 cells and routed 85 nets again
  (2,059 s, 0 violations); on its extraction it read setup +7.1 ps at SS
  and hold +5.2 ps at FF over all paths. The stage was still running, in
  the steps after that round, when the session ended, so whether
  this layout needs the leaf and trunk mends is not yet known.

A whole ``make signoff`` of this design takes longer than a session's
eight hours on this machine: this run took 42 min to the route stage,
5 h 43 min for it, and its ECO stage had run 53 min at 05:19 with only its
first round done, 7 h 18 min from the start, before the final stage and the
sign-off line (417 s and 34 min in ``full12_c16``, whose route stage took
9,000 s). So the ECO, the final stage and the sign-off of this run wait for
a session that finds its build folder again; the stamps are by content, so
the same ``make`` in the clone then resumes at the first stage whose
database is missing.

Run full18_c16
--------------

The machine of ``full17_c16`` was replaced before the next session, and
nothing of its build was left. Run ``full18_c16`` is ``make signoff
SIGNOFF_FLAGS=--record`` of 4751992 (the flow of a687841) in a fresh clone
under ``/var/cache/balta-frm/full18`` with an empty build folder, an empty
HOME and the locked limits beside it, started at 15:21, with nothing else
running on the machine (``lscpu``: an Intel Xeon at 2.00 GHz, as for
``full16_c16``).

- Synthesis 216 s, grid 146 s, placement 389 s, tree stage 1,012 s, global
  route 884 s.
- The tree and global route stages printed the figure lines of
  ``full16_c16``: tree stage setup -53.9 ps at SS (-65,311 ps in all), hold
  +30.8 ps at SS and +12.8 ps at FF; 374 branch nets on M6/M7, no
  overflow, -8.1 ps at SS (-65.4 ps in all) after the repair, hold +29.4 ps
  at SS and +10.3 ps at FF.
- The route stage started at 16:06. Its even-level trunk pass took 34 min
  (332 violations, 146 nets left) and its odd-level pass 74 min (647
  violations, 236 nets left), as in ``full16_c16``; the repair pass took
  87 min (3 violations, 1 net left, peak 28.2 GB), and the main detailed
  route started at 19:22.
- The route stage ended at 21:23 after 19,048 s (database written at
  21:19) with 0 violations and 0 antenna violations, and printed the route
  figure lines of ``full16_c16``: setup -0.3 ps at SS and +146.9 ps at FF,
  hold +1.1 ps at SS and -3.3 ps at FF (-11.2 ps in all). The ECO stage
  started then and was running when the session ended.
- ``runs/trials/scan_enable_signoff_paths.tcl`` on this ``6_route.odb``
  with ``6_route.spef``, one corner a session: with 4751992's constraints
  setup +9.9 ps at SS (the test enable of
  ``u_rx/g_lane[4].u_lane/g_entry[1].u_gate/u_icg_clone_1``) and +146.9
  ps at FF, hold +58.3 ps at SS and +36.7 ps at FF, the figures of
  ``full16_c16``; with 604643e's no path timed at either corner, setup or
  hold. These are the latest routed figures, which ``scan_en_timing``
  gives.

The RTL, ``flow/config.mk`` and the platform files are the same at 4751992
as at a6f73d3, the commit of ``full8_c16``, and the synthesis recipe is
unchanged. Synthesis took 216 s here against 94 s in ``full8_c16``, which
had a six-thread test beside it then, and the grid 146 s against 78 s:
2.3 and 1.9 times as long. ``full17_c16``'s route stage took 2.3 times ``full12_c16``'s
(20,602 s against 9,000 s). So the machines of these runs, rather than the
enable's tree, may account for most of the longer times; the processors
of the earlier runs' machines were not recorded, and this was not traced
further.
