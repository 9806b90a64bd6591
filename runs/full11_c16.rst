Run full11_c16: the trunk pass split by level parity, with a repair pass
=======================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 83bbe58, with
``HOME`` an empty folder and the locked limits beside the clone, started at
05:13. RTL ade1057, ``NUM_CARRIERS`` = 16. The build folder was not empty:
it was a copy of ``full10_c16``'s build, so the stages up to global route
were not run again. Their stamps hash the content of their inputs, which is
the same in 83bbe58 as in 968aaeb, and make reran only the route stage and
everything after it. Nothing in the clone was changed while it ran.

The only change against ``full10_c16`` is the route stage's trunk pass
(83bbe58): the even and odd tree levels are routed in passes of their own,
and a repair pass routes again, alone, the nets that those left in a
violation. Round earlier passes' wires the fence opens 0.1 um across the
track and 0.17 um along it on M4 and M5.

Two trials ran beside it on cores 12 to 14 (``runs/trunk_openings.rst``),
while the run was pinned to cores 0 to 11 from 06:36 to 09:13.

Trunk passes
------------

.. list-table::
   :header-rows: 1

   * - pass
     - nets
     - violations at the end
     - nets left
     - off M6/M7 after it (um)
   * - even levels
     - 949
     - 374
     - 160
     - 
   * - odd levels
     - 1,050
     - 685
     - 229
     - 79.0
   * - repair
     - 389
     - 4 (against the fence)
     - 0
     - 104.1

The wiring off M6/M7 after the passes was measured with
``runs/trials/trunk_loss.tcl``. The parity trial on ``full8_c16``'s global
route, with 0.12 um windows all round, left 86.1 um after the odd pass and
110.4 um after the repair pass (``runs/trunk_parity.rst``). The main route
had no trunk net to repair and ended with 0 violations.

Stage times
-----------

From ``reports/stage_times.txt`` (seconds)::

   route 11705
   eco 2298
   final 408
   gds 21

The route stage took 3 h 15 min: even pass about 19 minutes, odd pass 47,
repair pass 60 (peak 28.8 GB), main route 63 minutes (peak 20.4 GB).
``full10_c16``'s single pass and main route took 7,228 s beside a trial. The
ECO made one round (4 cells changed, 25 nets routed again in 873 s) and the
leaf mend was applied.

Sign-off
--------

The sign-off line ran from about 09:13 to 10:17::

   SIGNOFF PASS balta_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``full10_c16``
     - ``full11_c16``
   * - setup at SS, ``func``
     - +3.7 ps
     - +2.4 ps
   * - setup at TT / FF
     - +153.5 / +228.5 ps
     - +154.1 / +227.3 ps
   * - hold at FF / TT / SS
     - +5.9 / +16.2 / +24.4 ps
     - +6.7 / +15.6 / +20.5 ps
   * - shift setup at SS
     - +741.1 ps
     - +741.3 ps
   * - register clock pins at TT, worst
     - 33.8 ps
     - 33.0 ps
   * - clock skew, latency at SS (command)
     - 53.8, 335.0 ps
     - 54.4, 336.1 ps
   * - power, IR drop on VDD
     - 64.5 mW, 0.96%
     - 64.5 mW, 0.96%
   * - wiring on M6 / M7
     - 67,483.6 / 10,359.0 um
     - 67,797.5 / 10,647.4 um
   * - mutants, all / control
     - 96.7% / 85.0%
     - 100% / 85.0%

The flow's final stage read setup +6.6 ps at SS, so the step to sign-off is
4.2 ps, inside the ECO's 6 ps floor. The ECO did not repair setup, because
+6.6 ps was over its floor. The survivors among the control mutants are 91,
97 and 101. The RTL comparison passed in 1,698 s. ``runs/signoff.csv`` was
written again.

Own checks, all PASS on ``7_final.odb``: floorplan and scan, SLVT (9.63% of
logic cells), conformance, clock-path slew (worst 45.2 ps at SS, 34.4 at TT,
31.5 at FF, 0 of 23,260 over), clock skew (core 52.5 ps at SS and 39.6 ps
at FF, ring 53.0 and 37.4 ps), scan shift through 16 chains, reset-X, and
the views with pin order, abstract tracks, six SDC read-backs and the
Liberty read-back. The conformance report::

   clock_trunk_on_m6_m7: 99.38% of 16696.1 um on 1999 nets above the final stage (2002.6 um of pin access apart)
   clock_trunk_off_m6_m7: 103.8 um
   clock_leaf_above_m5: 0.0 um on 2217 leaf nets
   OPEN clock_trunk_layers: 103.8 um of clock wiring above the final stage off M6/M7

The trunk figure went from 98.03% (318.3 um off) to 99.38% (103.8 um off).
It stays the open row ``clock_trunk_layers``. The setup margin at SS fell
from 3.7 to 2.4 ps.

Release run
-----------

After the run record, the conformance report and the integration notes'
first changes were committed (240434f, which changes no flow step's
behaviour against 83bbe58, only a comment in the trunk session), the clone
was moved to 240434f, and ``signoff run signoff/balta_frm.toml --release
--out build/signoff/release -j 8`` ran on the same build from 10:46:32 to
11:37:23 (3,051 s)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS balta_frm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its ``report.json`` carries ``"release": true``. The timing, power, IR and
wiring figures equal the run's own sign-off. The mutants figure over all
modules read 96.7% there against 100% in the run, because mutant 15 (the
receive FIFO drop sum, bit 3) survived this time; the control figure is
85.0% in both, with survivors 91, 97 and 101. The release bars do not judge
the project's conformance figures, so release 1.0 is not signed off while
``clock_trunk_layers`` stays open.

Not run
-------

- The stages up to global route, which came from ``full10_c16``'s build.
  So this is not a run from an empty build folder.
