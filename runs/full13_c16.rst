Run full13_c16: the trunk mend in the ECO stage
===============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of c8ed670, with
``HOME`` an empty folder and the locked limits beside the clone, from about
22:18 to 00:34:32 (2 h 16 min). RTL ade1057, ``NUM_CARRIERS`` = 16. The
build folder was a copy of ``full12_c16``'s. c8ed670 changes only the ECO
stage, so make found the inputs of every stage up to the route unchanged
(``eco: inputs changed`` is the first line of the stage work) and ran the
ECO, the final stage, the GDS, the views and sign-off again. The copied
``6_grt.odb`` and ``6_route.odb`` have the same sha256 as ``full12_c16``'s,
which were built from an empty folder. Nothing in the clone was changed
while it ran.

It gave::

   SIGNOFF PASS balta_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check passed, and ``make signoff`` ended without an error.

The trunk mend
--------------

After the round of setup and hold repair (25 nets, 901 s) and the leaf
mend (eight leaves from 15.28 um to 0, 801 s), the ECO ran three trunk
mend sessions (``runs/trunk_mend.rst``). Each ended clean and was kept:

.. list-table::
   :header-rows: 1

   * - session
     - nets off
     - picked
     - off M6/M7 before
     - after
     - picked nets
     - time
   * - 1
     - 98
     - 60
     - 103.81 um
     - 85.47 um
     - 72.98 to 54.65 um
     - 925 s
   * - 2
     - 73
     - 43
     - 85.47 um
     - 80.94 um
     - 62.31 to 57.77 um
     - 848 s
   * - 3
     - 64
     - 36
     - 80.94 um
     - 75.75 um
     - 60.31 to 55.13 um
     - 896 s

The first session repeats trial 4 of ``runs/trunk_mend.rst`` to the
hundredth. The second and third each took about 5 um more, and most of
what they pick stays where it was: the nets that the log lists as still
off, such as ``clknet_leaf_41_clk`` (1.119 um) and
``u_rx/g_lane[3].u_lane/g_entry[0].entry_clk_clone_4`` (1.083 um), keep the
same hop in both. Every session ended with 0 violations and 0 open nets.

The conformance check on ``7_final.odb``::

   reserved_track_shapes: 0 ()
   padding: 25347 of 25347 qualifying instances have a free site on each side
   clock_trunk_on_m6_m7: 99.54% of 16643.1 um on 1999 nets above the final stage (2054.7 um of pin access apart)
   clock_trunk_off_m6_m7: 75.8 um
   clock_leaf_above_m5: 0.0 um on 2217 leaf nets
   OPEN clock_trunk_layers: 75.8 um of clock wiring above the final stage off M6/M7
   CONFORMANCE PASS

.. list-table::
   :header-rows: 1

   * - figure
     - ``full12_c16``
     - ``full13_c16``
   * - trunk on M6/M7
     - 99.38% of 16,696.1 um
     - 99.54% of 16,643.1 um
   * - trunk off M6/M7
     - 103.8 um
     - 75.8 um
   * - pin access left out
     - 2,002.6 um
     - 2,054.7 um
   * - setup at SS (sign-off)
     - +2.4 ps
     - +3.4 ps
   * - hold at FF (sign-off)
     - +6.7 ps
     - +6.4 ps
   * - ECO stage
     - 2,161 s
     - 5,229 s

The wiring within 1 um of a pin, which the conformance measure leaves out
of both sums, grew by 52.1 um while the rest fell by 53.0 um. The mend
lifts each off-layer segment to M6 and M7 with via stacks at its ends, and
where an end lies within 1 um of a pin its wiring counts as pin access.
That split was not measured net by net.

Sign-off figures
----------------

From ``report.json``: setup +3.4 ps at SS, +152.5 at TT, +226.9 at FF;
hold +6.4 ps at FF, +15.6 at TT, +20.7 at SS; shift setup +741.3 ps. The
worst setup path is the same as in ``full12_c16`` (``txs_carrier[3]`` to
``u_tx/u_builder/hold_base[9]``). The worst hold at FF is now a TX bank
write-data input (``u_tx/u_builder/write_payload[122]`` to
``g_bank[1].u_bank/u_macro/wd_in[122]``). Port skew at the core clock's
port registers 29.0 ps at SS (at most 45.2). Power 64.5 mW, IR drop 0.96%
on VDD and 0.80% on VSS. The RTL comparison passed in 1,004 s. Mutants
100% over all modules and 85.0% in control, with survivors 91, 97 and 110;
15 and 101 were proved equivalent.

Own checks on ``7_final.odb``:

- clock skew: core clock 53.0 ps at SS and 40.1 ps at FF, ring clock 53.2
  and 37.6 ps, both modes
- clock-path slew: worst 45.2 ps at SS, 34.4 at TT, 31.5 at FF, 0 of
  23,260 pins over
- SLVT 5.43% of 891,145 instances (9.63% of logic cells)
- floorplan and scan, scan shift through 16 chains, reset-X on the RTL and
  the netlist, and the views: pin order, abstract tracks (all 1,258 M6 and
  629 M7 reserved tracks open), six SDC read-backs and the Liberty
  read-back (setup 74.0 ps at ``txs_carrier[3]`` and hold 82.3 ps at
  ``txs_carrier[0]`` at SS)

``runs/signoff.csv`` was written again: setup, hold, power and wire length
changed with the mend.

Stage times
-----------

From ``reports/stage_times.txt`` (seconds), with the stages up to the route
taken from ``full12_c16``:

.. list-table::
   :header-rows: 1

   * - stage
     - ``full12_c16``
     - ``full13_c16``
   * - synthesis to the route
     - 11,494
     - reused
   * - ECO
     - 2,161
     - 5,229
   * - final and GDS
     - 417
     - 367
   * - views at SS, FF, TT
     - 83, 85, 93
     - 81, 97, 98

The three sessions add 2,669 s of routing, and the ECO stage grows by
51 min. From an empty build folder the flow at c8ed670 would take about
4 h 29 min to the GDS, by ``full12_c16``'s stage times with this ECO.

Release run
-----------

With the clone moved to c56edf5, which adds these records and the
documents and changes no flow file, ``signoff run signoff/balta_frm.toml
--release --out build/signoff/release -j 8`` ran on the same build from
02:34:41 to 03:15:33 (2,452 s)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS balta_frm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its ``report.json`` carries ``"release": true`` and the figures of the
run's own sign-off (setup 3.374 ps, hold 6.371 ps, 64.53 mW). The mutants
gave 100% over all modules and 85.0% in control, with the same survivors
91, 97 and 110. The release bars do not judge the project's conformance
figures, so release 1.0 is not signed off while ``clock_trunk_layers``
stays open.

Not run
-------

- ``make signoff`` of c8ed670 from an empty build folder. The stages up to
  the route were reused by content, as make does in every run.
- More than three mend sessions. The third gained 5.2 um, and the nets
  that it left keep the hops of the second.
