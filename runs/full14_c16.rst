Run full14_c16: release 1.0 from an empty build folder
======================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of c56edf5 (flow
c8ed670, RTL ade1057, ``NUM_CARRIERS`` = 16), with an empty build folder,
``HOME`` an empty folder and the locked limits beside the clone, from
02:34:53 to 08:03:26 (5 h 28 min). It repeats ``full13_c16`` with every stage run
from the start. Nothing in the clone was changed while it ran.

It gave::

   SIGNOFF PASS balta_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``make signoff`` ended without an error, and ``runs/signoff.csv`` was
written again and came out unchanged. The figures in ``report.json`` equal
``full13_c16``'s, except the bench's simulation time: setup +3.4 ps at SS, +152.5 at TT, +226.9 at FF; hold
+6.4 ps at FF; shift setup +741.3 ps; power 64.5 mW; IR drop 0.96% on VDD.
The RTL comparison passed in 1,189 s. Mutants 100% over all modules and
85.0% in control, with survivors 91, 97 and 110.

Same design as full13_c16
-------------------------

``final.def`` has the same sha256 as in ``full13_c16``, and so does every
database up to ``5_cts.odb``. From ``6_grt.odb`` on the databases differ
in a few hundred bytes (404 in ``6_grt.odb``, 252 in ``6_route.odb``), but
the DEF and the route guides written from ``6_grt.odb`` are the same as
those from ``full12_c16``'s. Every ``figure`` line of every log in
``build/balta_frm/logs`` equals ``full13_c16``'s, times in seconds aside
(a line-by-line comparison, not kept). The trunk passes and the ECO gave the figures of ``full12_c16`` and
``full13_c16``: 374, 685 and 4 violations at the end of the even, odd and
repair passes, 0 after the main route, and trunk wiring off M6/M7 of
103.81, 85.47, 80.94 and 75.75 um before and after the three mend
sessions. The conformance check::

   clock_trunk_on_m6_m7: 99.54% of 16643.1 um on 1999 nets above the final stage (2054.7 um of pin access apart)
   OPEN clock_trunk_layers: 75.8 um of clock wiring above the final stage off M6/M7
   CONFORMANCE PASS

Every own check passed: floorplan, SLVT, clock slew, clock skew, scan
shift (16 chains, 17,778 flops), both reset-X runs, pin order, abstract
tracks, six SDC read-backs and the Liberty read-back.

Stage times
-----------

From ``reports/stage_times.txt`` (seconds):

.. list-table::
   :header-rows: 1

   * - stage
     - ``full12_c16``
     - ``full14_c16``
   * - synthesis to placement
     - 426
     - 462
   * - tree
     - 609
     - 604
   * - global route
     - 459
     - 541
   * - route
     - 9,000
     - 10,419
   * - ECO
     - 2,161
     - 4,946
   * - final and GDS
     - 417
     - 384
   * - to the GDS
     - 13,072 (3 h 38 min)
     - 17,356 (4 h 49 min)

The trunk passes took 17, 51 and 52 min, against 17, 34 and 39 min in
``full12_c16``. From 03:21 to 03:33 a CI run of f1134c3 (``.ci/run`` in a
fresh clone, passed in 10 min 38 s) ran on cores 8 to 14 while this run was
held to cores 0 to 7, which it kept until 04:36. The ECO's leaf mend took
723 s and the trunk mend sessions 1,033, 816 and 835 s.

Not run
-------

- The release run (``--release``) on this build. It passed on
  ``full13_c16``'s build at the same commit, whose final DEF is the same.
