Run full12_c16: the parity-split trunk from an empty build folder
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 240434f, with an
empty build folder, ``HOME`` an empty folder and the locked limits beside
the clone, from 14:34:53 to 18:47:46 (4 h 12 min 53 s). RTL ade1057,
``NUM_CARRIERS`` = 16. 240434f carries the flow of 83bbe58, the commit of
``full11_c16``, and changes only a comment in the trunk session, so this run
repeats ``full11_c16`` with every stage run from the start. Nothing in the
clone was changed while it ran.

It gave::

   SIGNOFF PASS balta_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check passed, and ``make signoff`` ended without an error.
``runs/signoff.csv`` was written again and came out unchanged.

Same design as full11_c16
-------------------------

Every database that the stages wrote has the same sha256 as in
``full11_c16``: ``4_place.odb``, ``5_cts.odb``, ``6_grt.odb``,
``6_route.odb``, ``6_eco.odb``, ``7_final.odb`` and ``final.def``. The final
SPEF differs only in its ``*DATE`` line. The GDS has the same size and the
same 19,861,072 records, of which only 144 ``BGNLIB`` and ``BGNSTR`` records
differ, which hold the time stamps (a short record-by-record comparison,
not kept). The trunk passes gave the same figures as in ``full11_c16``:

.. list-table::
   :header-rows: 1

   * - pass
     - violations at the end
     - nets left
     - time
   * - even levels
     - 374
     - 160
     - 17 min
   * - odd levels
     - 685
     - 229
     - 34 min
   * - repair
     - 4
     - 0
     - 39 min (peak 28.7 GB)
   * - main route
     - 0
     -
     - 57 min (peak 20.9 GB)

The sign-off figures in ``report.json`` equal ``full11_c16``'s except the
bench's simulation time. Setup +2.4 ps at SS, +154.1 at TT, +227.3 at FF;
hold +6.7 ps at FF, +15.6 at TT, +20.5 at SS; shift setup +741.3 ps; power
64.5 mW; IR drop 0.96% on VDD. The RTL comparison passed in 1,102 s. The
mutants check gave 100% over all modules and 85.0% in control, with
survivors 91, 97 and 110, where ``full11_c16`` had 91, 97 and 101 (101 and
110 each come out as proved equivalent in some runs and not in others).

Own checks on ``7_final.odb``, the same figures as ``full11_c16``:

- clock skew: core clock 52.5 ps at SS and 39.6 ps at FF, ring clock 53.0
  and 37.4 ps, both modes
- clock-path slew: worst 45.2 ps at SS, 34.4 at TT, 31.5 at FF, 0 of 23,260
  pins over
- SLVT 5.43% of 891,145 instances (9.63% of logic cells)
- conformance::

     reserved_track_shapes: 0 ()
     padding: 25347 of 25347 qualifying instances have a free site on each side
     clock_trunk_on_m6_m7: 99.38% of 16696.1 um on 1999 nets above the final stage (2002.6 um of pin access apart)
     clock_leaf_above_m5: 0.0 um on 2217 leaf nets
     OPEN clock_trunk_layers: 103.8 um of clock wiring above the final stage off M6/M7
     CONFORMANCE PASS

- floorplan and scan, scan shift through 16 chains (17,778 flops), reset-X
  on the RTL and the netlist, and the views: pin order, abstract tracks,
  six SDC read-backs and the Liberty read-back

Stage times
-----------

From ``reports/stage_times.txt`` (seconds):

.. list-table::
   :header-rows: 1

   * - stage
     - ``full8_c16``
     - ``full11_c16``
     - ``full12_c16``
   * - synthesis to placement
     - 409
     - reused
     - 426
   * - tree
     - 532
     - reused
     - 609
   * - global route
     - 451
     - reused
     - 459
   * - route
     - 4,518
     - 11,705
     - 9,000
   * - ECO
     - 1,845
     - 2,298
     - 2,161
   * - final and GDS
     - 362
     - 429
     - 417
   * - to the GDS
     - 8,117 (2 h 15 min)
     -
     - 13,072 (3 h 38 min)

The sign-off line, with the command on eight cores and the own checks,
picture and views beside it, took 34 min, so the whole ``make signoff``
took 4 h 13 min. The route stage is 4,482 s longer than with the single
trunk pass of ``full8_c16``: the three trunk passes took 90 min. The ECO's
incremental route took 792 s for 25 nets and the leaf mend 773 s for eight
leaves (15.28 um to 0).

From 15:53 to 17:15 the run shared the machine with two CI runs of later
commits (``.ci/run`` in fresh clones, both passed), which were pinned to
cores 12 to 14 and then 9 to 14 while the run was held to the other cores.
Scratch runs of the Liberty views and the mutant proofs also ran beside it
on up to three threads. The route stage's times include all that.

Views at fafdb3d
----------------

After the run the clone was moved to fafdb3d, whose views stage writes the
Liberty models without any driving cell (``runs/liberty_readback_full11.rst``,
section Views without driving cells), and ``make views THREADS=3`` wrote the
views again from the same final database. make reran only the views and
their checks (views 80, 101 and 117 s at SS, FF and TT), and every check
passed::

   pin_order: PASS
   abstract_tracks: PASS
   sdc_readback: func_ss: PASS
   liberty_readback: func SS txs_* rxs_* inputs (core_clk): 134 ports, setup 73.7 ps at txs_carrier[3], hold 82.6 ps at txs_carrier[0]
   liberty_readback: PASS

The sample inputs' read-back figures at SS are those of the scratch views
without driving cells in ``runs/liberty_readback_full11.rst`` (73.7 and
82.6 ps, against 69.4 and 86.9 ps with the drivers in the arcs). The five
other SDC read-backs passed too.

Release run
-----------

With the clone at fafdb3d, ``signoff run signoff/balta_frm.toml --release
--out build/signoff/release -j 8`` ran on the same build from 18:54:48 to
19:37:42 (2,574 s), beside the views and own cases above::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS balta_frm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its ``report.json`` carries ``"release": true`` and the figures of the run's
own sign-off, except the mutants figure over all modules (96.7% against
100%), because mutant 15 survived this time, and the bench's simulation
time. The control figure is 85.0% in both, with survivors 91, 97 and 110.
The release bars do not judge the project's conformance figures, so
release 1.0 is not signed off while ``clock_trunk_layers`` stays open.

Own cases at fafdb3d
--------------------

``make own-cases THREADS=3`` then ran on the same build from 19:16 to
19:22. Every own check failed on its bad input as it must and every
``grep`` found its line, among them the new white-box case of mutant 101
(``zeros: inside: FAIL cycle 93: prepare_pair went from 12 to 13 at the
end of a release cycle``) and the two proofs' bad inputs (``Assert failed in
mutant_91: header_entry_equal``, ``Assert failed in mutant_15:
drop_sum_equal``).

Not run
-------

- A whole ``make signoff`` at fafdb3d. Its flow stages are those of
  240434f, and only the views stage and the own benches changed.
