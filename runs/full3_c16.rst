Run full3_c16: leaf split at global routing
===========================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, RTL ade1057,
``NUM_CARRIERS`` = 16. The run differs from ``full2_c16`` only in the clock
leaves: registers across an SRAM bank from their leaf buffer, or beyond
60 um of it, get a buffer of their own on the trunk net
(``flow/scripts/split_clock_leaves.tcl``).

The clone started at c8f33ac, which split the leaves at the end of the
tree stage. There the trunk's new crossings were timed on placement
estimates, the tree's latency rose from 456 to 512 ps, and hold repair
stopped improving at -67.7 ps on ``u_tx/u_timebase/search_from[36]`` while
it went on adding buffers (3,490 after 11,000 iterations, TNS unchanged
at -1,888.7 ps for the last 6,000). That attempt was stopped, and the split
moved to the start of the global route stage (af517f2). The tree is then
the same as in ``full2_c16``: placement gave a bit-identical database
(sha256 ef3022dd...), so ``full2_c16``'s tree database and stamp were
copied in, and the run went on from global routing at af517f2. Its
checkout was moved to c2088f1 before the ECO stage; the commits between
change no input of the stages before it.

Global route
------------

The split touched the same leaves as in ``full2_c16``'s routed database:
9 split and 23 moved at banks, 2 split by reach. Overflow stayed at zero.

.. list-table::
   :header-rows: 1

   * - global route
     - ``full2_c16``
     - ``full3_c16``
   * - setup WNS / TNS at SS before repair (ps)
     - -71.2 / -4,301.9
     - -30.3 / -1,548.9
   * - hold WNS at SS / FF before repair (ps)
     - -6.5 / -31.8
     - -31.5 / -47.1
   * - hold buffers
     - 845
     - 875
   * - setup WNS / TNS at SS after repair (ps)
     - -20.6 / -38.0
     - -20.1 / -21.2
   * - hold WNS at SS / FF after repair (ps)
     - +19.1 / -22.4
     - +24.6 / +6.3
   * - area (um2)
     - 26,444
     - 26,451

The clock pins were timed at TT on global-route parasitics in a separate
session (the stage's own settings, global routing again on its database):

.. list-table::
   :header-rows: 1

   * - clock pins over 60 ps at TT, global routes
     - ``full2_c16``
     - ``full3_c16``
   * - register and SRAM clock pins (of 17,786)
     - 65, worst 229.1 ps
     - 1, 67.6 ps (the clock pin of transmit bank 1)
   * - clock buffer and gate inputs (of about 3,830)
     - 19, worst 86.8 ps
     - 57, worst 100.1 ps
   * - setup skew, core clock at TT
     - 228.3 ps
     - 165.2 ps

The register pins are what sign-off judges, and the split cleared them.
The crossings moved up to the trunk, as intended, and the trunk nets that
now reach across a bank (the transmit crossbar's channel clock root with
11 buffer inputs over, the transmit queue's row clocks, receive lane 2's
entry clocks) have slower edges at the next buffer's input. No sign-off
check limits those pins, and the own clock-slew check has no SDC limit to
hold them to.

Detailed route
--------------

Detailed routing ended with no violation in its seventh pass (25,843
after the first), and the flow's extraction read setup +1.2 ps at SS and
hold +23.5 ps at SS and -4.3 ps at FF (TNS -31.2 ps), which the ECO
repairs. The clock pins on that extraction (``6_route.spef``) at TT, timed
in a separate session:

.. list-table::
   :header-rows: 1

   * - clock pins over 60 ps at TT, routed
     - ``full2_c16`` (final)
     - ``full3_c16`` (detailed route)
   * - register clock pins (of 17,778)
     - 31, worst 147.9 ps
     - 0, worst 47.4 ps
   * - SRAM clock pins (of 8)
     - 0
     - 0, worst 16.7 ps
   * - clock buffer and gate inputs
     - 20
     - 47, worst 124.0 ps

The buffer inputs over 60 ps sit on the roots of gated subtrees whose
buffers now stand on both sides of a bank (``clknet_0_u_tx/u_txq/g_row[4].row_clk``
at 124 ps, receive entry clocks of lanes 0, 4 and 6). The sign-off limit
is on register clock pins, and every register pin is now within it; the
slower edges at those buffers' inputs are a finding for the tree stage,
which could give such roots a stronger driver.

ECO
---

The ECO stage found no leaf left to split. On the route's extraction it
repaired 97 hold endpoints, changed 28 cells, and routed the nets of those
cells and of the 93 cells that abut them again (316 nets); detailed routing
ended with no violation in one attempt (566, 8, 2 and 0 violations in its
passes), so the DRT-1231 path was not needed. The flow's extraction after
it::

   figure eco setup_ss_wns_ps 1.9
   figure eco hold_ss_wns_ps 23.5
   figure eco hold_ff_wns_ps -0.7
   figure eco hold_ff_tns_ps -0.7

One hold endpoint is left at FF, the scan input of
``u_tx/u_timebase/tick_ts[5]`` (-0.68 ps; the next is +3.83 ps). In
``full2_c16`` the flow's hold figure and sign-off's agreed within 0.1 ps,
so sign-off's shift mode at FF could be expected to fail by about as much.
The final stage and the sign-off command that followed were stopped with
the session, before a verdict.

ECO in rounds
-------------

The ECO stage then ran in rounds (4e225c6): a round repeats, at most three,
until the routed design holds 1 ps of hold and no setup miss on the flow's
extraction. Round 1 repeated the single round above exactly (97 endpoints,
28 changed cells, 316 nets, 0 violations, hold -0.7 ps at FF). Round 2, on
round 1's extraction, started from the same endpoint and took it for
mended without inserting anything::

   [INFO RSZ-0046] Found 4 endpoints with hold violations.
           0 |  0 |  0 | 0 | +0.0% | -0.680 | -0.680 | u_tx/u_timebase/tick_ts[5]$_SDFF_PP1_/SI
       final |  0 |  0 | 0 | +0.0% |  5.016 |  0.000 | u_tx/u_arbiter/lookup_weight_nonzero[10]$_DFFE_PP_/D
   figure eco round2_changed_cells 1
   figure eco round2_rerouted_nets 15

No RSZ-0032 line followed, so no hold buffer went in. Repair's first move
replaces the extracted wires of the nets it touches by its own estimate,
and on that estimate the endpoint read +5.0 ps. The same had happened in
round 1, where the endpoint stood at -0.689 ps after ten iterations and
came out of routing at -0.68 ps. The stage was stopped in round 2's
detailed route, since round 3 would have repeated it.

The fix (01c0338): at the start of each round, every endpoint under the
1 ps floor on the extracted wires gets a hold buffer of its own in front
of its pin (``mend_hold``, with 40 ps of setup room), before
``repair_timing`` sees it. The ECO was started again from the routed
database with it.

While the checkout was moved to 01c0338, the placement stage's stamp
changed with the stitch stage's new chain warning (48bb8d7, which changes
a warning's text and no connection), and make removed ``4_place.odb`` and
began placing again. It was stopped within a minute, and the placed
database was restored from ``full2_c16``'s, which is bit-identical
(sha256 ef3022dd...) and is the one this run's tree was built from, so
no later stage changed.

The first restart of the ECO was lost: at 01:23 the machine ran out of
memory while its detailed route held 23 GB beside three 7.5 GB trial
sessions, and the kernel ended the stage. It was started once more at
01:54, with the other work held below the memory left.

ECO, final run
--------------

Round 1 put a hold buffer of its own in front of the one endpoint under
the floor, then repaired the rest and routed again::

   Hold buffers in front of leftover endpoints: 1
   [INFO RSZ-0046] Found 96 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   figure eco round1_changed_cells 29
   figure eco round1_rerouted_nets 323
   [INFO DRT-0199]   Number of violations = 580.   (then 11, 2, 0)
   figure eco round1_hold_wns_ps 3.8
   figure eco round1_setup_wns_ps 1.9
   figure eco rounds 1

.. list-table::
   :header-rows: 1

   * - flow's extraction
     - detailed route
     - ECO at c2088f1
     - ECO at 01c0338
   * - setup WNS, SS (ps)
     - +1.2
     - +1.9
     - +1.9
   * - hold WNS, SS / FF (ps)
     - +23.5 / -4.3
     - +23.5 / -0.7
     - +23.5 / +3.8
   * - DRC violations
     - 0
     - 0
     - 0

The stage took 74 minutes, 60 of them in detailed routing, which walked
the whole die twice (0th and 1st iterations) for 323 nets.

Worst paths on the ECO's extraction::

   setup, SS  u_tx/u_builder/hold_base[9]$_DFFE_PP_/D       +1.93 ps
              u_rx/u_store/occupancy[77]$_SDFFE_PP0P_/D     +7.04 ps
   hold, FF   u_tx/u_timebase/tick_end$_SDFF_PP0_/SI        +3.82 ps
              u_tx/u_arbiter/lookup_weight_one[14]$_DFFE_PP_/SI  +4.87 ps

The setup end is the sample input ``txs_carrier[3]`` into the builder,
which its 362 ps port budget limits (sign-off's worst setup path at TT and
FF in ``full2_c16`` too). The hold ends are scan inputs fed from the
crossbar's registers, whose clock arrives about 68 ps before the
timebase's: skew, not logic, sets them, so hold buffers are the only
repair until the tree is balanced.

Final stage and own checks
--------------------------

The final stage wrote the filled database, DEF and GDS. The own checks ran
in ``make signoff`` at 01c0338:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan
     - PASS (13 core chains of 1,193 or 1,194, ring chains 752 or 753)
   * - conformance
     - FAIL as run at 01c0338, on a misreading of the check's own (see
       below). With the reading fixed (342af2d): PASS, 0 shapes on reserved
       tracks; trunk wiring 94.98% of 17,280.6 um on M6/M7 (867.7 um off,
       open); leaf wiring 41.4 um above M5 (open); padding 25,347 of 25,347
   * - SLVT share
     - PASS, 4.96% of 882,139 instances
   * - clock-pin slew
     - PASS with ``clock_path_limit`` open; worst clock-network pin 125.3,
       124.0 and 127.9 ps at SS, TT and FF, on
       ``clkbuf_3_7_0_u_tx/u_txq/g_row[4].row_clk/A``
   * - scan shift
     - FAIL in the trace, with every chain shifting in simulation (see below)
   * - reset to known state
     - PASS on RTL and netlist

The 4,652 reserved-track shapes were the check's, not the router's. The
ECO stage extracts its wires in the same session in which it writes
``6_eco.odb``, and extraction orders every net's wire into one tree, in
which a path runs down through a via as often as up. The check took the
layer after each via to be the via's top layer, so an M6 segment after a
V6 via coming down from M7 was read as M7, and a horizontal M7 segment
crosses the reserved M7 columns. ``6_route.odb``, written by the router
with one path per shape, read 0. The check now takes each shape's layer
from the path iterator (342af2d), and reads 0 on ``7_final.odb``. Its bad
input in ``make own-cases`` holds one wire on a reserved track and one
that comes down to M6 across the reserved columns: the fixed check counts
1, the old one 2. The same fault sat in the floorplan check's count of
signal wiring above M7, which read only a path's first layer; it is
fixed alike, with a path that climbs to M8 in the same bad input.

The ECO moved no wire outside its own nets. Compared shape by shape as
merged regions per layer, the wiring of ``6_route.odb`` and ``6_eco.odb``
differs on 281 of 104,155 nets, 29 of them new, against the 323 nets
that the round rerouted (the 281 were not matched name by name against
that list). ``clk`` and ``ring_clk`` are unchanged. The earlier
reading that the router had rerouted ``clk`` rested on the misread shapes
and is withdrawn.

The scan shift trace stopped on chain 11 after flop 34, where the ECO had
left eight hold buffers in a row (two HB4xp67 and six BUFx2 after
``u_tx/u_xbar/_0346_``) and the trace followed at most eight. The
simulation shifted that chain by its 1,194 flops. With the trace bound at
64 (cdf927c) the check passes on this database (16 chains, 17,778 flops,
every bit as expected) and still fails on the broken hop of
``tests/cases/scan_hop_broken.txt``.

The own clock-skew check (dbfd370, from ``main``, on ``7_final.spef``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core clock skew
     - ring clock skew
   * - func, SS / FF
     - 159.6 / 110.6 ps (FAIL, budget 90 ps)
     - 66.2 / 40.7 ps
   * - shift, SS / FF
     - 159.6 / 110.6 ps (FAIL)
     - 66.2 / 40.7 ps

The earliest core sink is ``u_config/active[1999]`` and the latest
``u_tx/u_timebase/lookup_live[15]``, 302.5 and 462.0 ps at SS.

Sign-off
--------

The sign-off command started at 03:15. Its verdict was not in when this
record was written; the figures below are read from its reports as they
were written.

.. list-table::
   :header-rows: 1

   * - sign-off timing report (worst slack)
     - func
     - shift
   * - setup, SS
     - +6.3 ps (``txs_carrier[0]`` to ``u_tx/u_builder/hold_base[9]``)
     - +737.6 ps
   * - hold, SS
     - +21.9 ps
     - +21.9 ps
   * - setup, FF
     - +224.1 ps
     - +816.7 ps
   * - hold, FF
     - +3.8 ps (``u_tx/u_timebase/tick_end`` SI)
     - +3.8 ps

At TT the reports read setup +154.5 ps in func and +789.2 ps in shift, and
hold +10.8 ps in both modes. The clocks, electrical and layout groups were
still running. The flow's hold figure at FF (+3.8 ps) again equals sign-off's,
and its setup figure at SS (+1.9 ps) reads 4.4 ps worse than sign-off's,
as in ``full2_c16`` (2.7 ps), so the ECO's floor of 1 ps of hold and
0 ps of setup on its own extraction covers the step to sign-off in both
runs.

That first sign-off run ended with the session before its verdict. A
second one (from 04:56 the next day, ``make signoff-run
SIGNOFF_FLAGS=--record`` on the same final database) was stopped at
05:41, once its layout groups had failed, because their cause lies in
the ECO stage and a rerun of that stage supersedes this database. The
groups it had judged by then:

.. list-table::
   :header-rows: 1

   * - group
     - verdict
   * - lock, size, structure, design, bench, equiv, coverage, crossings,
       gatesim, mutants, placement
     - PASS (mutants with the four known survivors)
   * - lvs
     - FAIL: ``gds/wires``, 18 wires, vias or pins of the database missing
       from the GDS, on M2
   * - drc
     - FAIL: 6 of 8 items, among them ``V1.M2.EN.2`` (31,399 markers),
       ``M3.S.6`` (2,541) and ``M2.S.6`` (321), all in the rule set that
       stock blocks pass, and the same ``gds/wires`` item
   * - timing, clocks, electrical, routing, power, ir, rtl and the rest
     - not judged (stopped)

Both failures come from the ECO's extraction. The stage extracted its
wires in the session in which it then wrote ``6_eco.odb``, and extraction
rewrites every net's wire as one tree and drops the router's patches:
``6_route.odb`` holds 160,594 patch rectangles, ``6_eco.odb`` and
``7_final.odb`` none, and the route database has 60 of them within 1 um of
the first ``V1.M2.EN.2`` marker (80.47, 200.93 um). The stream of the
rewritten wires from the DEF warned 18 times "Joining path (or parts of
it) because of short-edged begin or end segments", and sign-off found 18
wires missing. ``full2_c16``'s ECO extracted in its session too, but only
before its detailed route, which then wrote every wire again: its
``6_eco.odb`` holds 160,991 patches and its stream gave no such warning.
Since the rounds (4e225c6) the stage extracts after its last route. The ECO stage now writes the design and extracts
it in a session of its own at the start and after each round (7cfbdc2).
Run ``full3b_c16`` repeats the ECO on this run's routed database with
that fix.
