Run full10_c16: one make signoff of 968aaeb from an empty build folder
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 968aaeb
(``git clone``, empty build folder, ``HOME`` an empty folder), started at
23:56:17. RTL ade1057, ``NUM_CARRIERS`` = 16, the locked limits beside the
clone. Nothing in the clone was changed while it ran. Against ``full8_c16``
(a6f73d3) the flow differs in three ways:

- the nets that the flow makes (scan enable tree, SRAM clock chains,
  latency balance, leaf split) carry a ``_net`` suffix, so that none has a
  cell's name (744e8c7);
- the ECO repairs setup to 6 ps on its own extraction instead of 0 ps
  (e68da81);
- the ECO's leaf mend extracts through ``extract_file`` (0c62b56).

Four clean starts of the trunk pass split by tree-level parity
(``full9``, at 846eb52, 312e14c, 3533918 and 6a4c289) were stopped: the
first three when the trial of the split (``runs/trunk_parity.rst``) led to
a change of the passes, the last in its odd-level pass, once the trial
showed that pass not converging. 968aaeb takes the split out again.

The odd-level pass of that trial ran beside this run, pinned to three
cores (12 to 14), from 23:58 to 02:50. From 02:11 on the route stage
was pinned to cores 0 to 11. The stage times are longer than
``full8_c16``'s for that reason.

Stage times
-----------

From ``reports/stage_times.txt`` (seconds)::

   synth 148
   floorplan 12
   pdn 126
   scan 4
   place 302
   cts 764
   global_route 623
   route 7228
   eco 2314
   final 468
   gds 22

That is 12,011 s (3 h 20 min) to the GDS. ``synth.v`` has the same sha256
as ``full8_c16``'s. The trunk pass took 42 min 12 s, peak 14.1 GB, and the
main route peaked at 20.1 GB.

Net names
---------

The route and ECO stages' logs hold no STA-1652 warning, where
``full8_c16``'s held 1,001 each, and the final stage renamed no net::

   Nets renamed apart from their driver: 0

The flow's timing of the routed design now reads the same as the final
stage's:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - route
     - ECO, last round
     - final stage
   * - ``full8_c16``, setup at SS
     - +9.6
     - +9.6
     - +8.1
   * - ``full10_c16``, setup at SS
     - +8.1
     - +8.1
     - +8.1
   * - ``full8_c16``, hold at FF
     - +6.4
     - +7.0
     - +5.9
   * - ``full10_c16``, hold at FF
     - +5.2
     - +5.9
     - +5.9

Route, ECO and leaf mend
------------------------

The trunk pass gave what it gave in ``full8_c16`` (1,999 nets, 40,909
fence obstructions, 426 violations, 176 nets left to the main route), and
the main route ended with 0 violations and no antenna violation. The ECO
made one round, with one hold buffer and 8 nets routed again (799 s in the
router's pass over the die), and stopped with setup +8.1 ps over its 6 ps
floor and hold +5.9 ps at FF. The leaf mend took five leaves from 9.95 um
outside M2 to M5 to 0 in 871 s, with 0 violations and no open net.

Sign-off
--------

The sign-off line of ``make signoff`` (the command on eight cores, the own
checks, picture and views beside it on three threads each) ran from about
03:17 to 04:09, and ``make signoff`` ended without an error at 04:09,
4 h 13 min after it started::

   SIGNOFF PASS balta_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures are those of ``full8_c16``: setup +3.7 ps at SS, +153.5 at TT,
+228.5 at FF in ``func``; hold +5.9 ps at FF, +16.2 at TT, +24.4 at SS in
both modes; shift setup +741.1 ps at SS; register clock pins at most
33.8 ps at TT; clock skew 53.8 ps and latency 335.0 ps at SS as the command
counts them; IR 0.96% on VDD; power 64.5 mW. The RTL comparison passed in
1,635 s (3 of 54,733 compare points on random cycles). ``runs/signoff.csv``
was written again with the same content.

The ECO read setup +8.1 ps at SS, so the step to sign-off's +3.7 ps is
4.4 ps here, inside the ECO's new 6 ps floor.

Mutants: 29 of 30 (96.7%) over all modules and 17 of 20 (85.0%) in
control. The survivors are 15, 91, 97 and 101, where ``full8_c16`` had 91,
97 and 110: the proofs of 15 and 101 did not end in time here, as they did
there, and 110 was not among the survivors. The own white-box bench
(``runs/inside_bench.rst``) is not part of this count.

Own checks, all PASS on ``7_final.odb``: floorplan and scan, SLVT,
conformance (reserved-track shapes 0 on 1,887 tracks, padding 25,347 of
25,347, leaf wiring above M5 0.0 um on 2,217 leaves, trunk wiring 98.03%
of 16,151.2 um on M6/M7, 318.3 um off, which stands as the open row
``clock_trunk_layers``), clock-path slew (worst 43.0 ps at SS), clock
skew, scan shift, reset-X, and the views with pin order, abstract tracks,
six SDC read-backs and the Liberty read-back.

Not run
-------

- ``signoff run signoff/balta_frm.toml --release`` on this build. The
  release run of ``full8_c16``'s build (f11b452) stands, and release 1.0 is
  not signed off while ``clock_trunk_layers`` is open.
- The own white-box bench is not part of ``make signoff``; ``make test``
  runs it.
