Trunk mend on the routed design, trials on full12_c16
=====================================================

Run ``full12_c16`` keeps 103.8 um of trunk clock wiring off M6/M7 farther
than 1 um from a pin. By the session's own reading of the ECO stage's
database (``6_eco.odb``, the wires of the final database before fill), that
is 103.81 um on 98 nets, mostly single hops on M4 or M5 of 1.2 to 2.6 um
between two pins of one net. This sixth attempt routes those nets again
after the ECO, on the fully routed design, with M2 to M5 fenced off round
them. ``flow/scripts/trunk_mend_session.tcl`` is the session. Each trial
below is a version of it, run by hand on a copy of ``full12_c16``'s
``6_eco.odb`` on twelve threads, with no other run beside it. Between the
trials only the settings named in the table changed.

What every trial shared
-----------------------

- The nets were taken longest first. A net was picked only when its pins,
  each grown by 0.55 um (the widest opening and 0.1 um), touched no picked
  net's. That picked 60 nets with 72.98 um off M6/M7 and left 38 for a
  later session.
- Openings round the picked nets' pins were 0.1 um on M2 and M3 and
  0.45 um on M4 and M5, as in the route stage's repair pass.
- Every other net keeps its wire. Its shapes on M2 to M5 that reach a
  fence region get a window: on M2 and M3 0.05 um across the track and
  0.1 um along it, on M4 and M5 0.1 um and 0.17 um. So the fence keeps its
  spacing from them.
- The router ran the ECO's incremental schedule
  (``flow/scripts/eco_route.tcl``): a first step over the whole die for
  the nets without wires, then repair steps only in windows with a
  marker.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - guides
     - fence regions
     - result
   * - 1
     - new global routes, clock layers M6/M7
     - each picked net's pins' box grown by 2 um, all four layers;
       279,981 obstructions
     - 474 violations after the first step (206 M2 end-of-line keep-outs
       against the fence). In the third step the router stopped on a pin
       with no access point (DRT-1231,
       ``u_rx/g_lane[1].u_lane/g_byte[13].value[7]$_DFF_P_/SI``): the box
       of the ring clock's root covers most of the die, so cells under the
       fence had lost their M2 access
   * - 2
     - new global routes
     - each segment off M6/M7 grown by 1.5 um; fence rectangles under
       0.03 um left out (11,991 of them); 19,675 obstructions
     - 0 violations after 821 s of routing. Off M6/M7: 164.40 um in all,
       the picked nets 133.57 um against 72.98 um before. The new routes
       went other ways, outside the fence
   * - 3
     - lifted from each net's own wire: every segment and via as it was,
       each segment off M6/M7 turned into M6 and M7 guides over its gcells,
       with a via stack to M7 at each end
     - each pin and each segment off M6/M7 grown by 1.5 um, all four
       layers; 69,727 obstructions
     - 0 violations after 808 s. 91.03 um in all, picked nets 60.21 um
   * - 4 (the flow's)
     - as trial 3
     - M4 and M5: pins and segments grown by 1.5 um, and the net's M6/M7
       guides grown by 1 um; M2 and M3: pins grown by 0.6 um only, which
       keeps the M2 access of the cells along the trunk; 52,502
       obstructions
     - 0 violations after 836 s, 18.5 minutes for the whole session. 85.47
       um in all, picked nets 54.65 um, no open net
   * - 5
     - as trial 3
     - as trial 4, with each fence rectangle given the layer's minimum
       width as its effective width, windows at the minimum spacing across
       the track (0.018 um on M2 and M3, 0.025 um on M4 and M5), and only
       rectangles under 0.015 and 0.02 um left out
     - 107,108 violations at 80% of the first step; stopped

The probe of trial 2's settings, the first step alone, left 271
violations: 74 shorts between nets on M6 and M7, where the lifted routes
run beside other wires, and 45 M2 end-of-line keep-outs against fence
rectangles under 0.025 um wide. With those slivers left out, the first
steps of trials 3 and 4 left 269 and 259 violations, none of them an M2
end-of-line keep-out, and the repair steps cleared them all. Trial 2's log
was overwritten by trial 3's, so its first step is not given here.

Timing of trial 4
-----------------

Both databases were extracted (``flow/scripts/extract_session.tcl``) and
timed in the flow's way, with SS and FF loaded and ``constraints/func.sdc``:

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - ``full12_c16`` ``6_eco.odb``
     - 3.92
     - 20.46
     - 226.71
     - 6.74
   * - after trial 4
     - 3.78
     - 20.70
     - 226.47
     - 6.53

What the fence cannot close
---------------------------

A fence rectangle must keep its spacing from every wire that stays. The
router takes an obstruction as a wide shape, so on M4 and M5 that is
0.072 um, and the windows are 0.1 um across. Where two wires run two
tracks apart, their windows meet over the free track between them. That
track is then open, and a window that meets a pin opening lengthens it.
Trial 5 gave the fence a thin shape's spacing, and the kit's end-of-line
and corner rules then broke all over the die. Two nets that trial 4 left
as they were show the case (wires read from its database):

- ``clock_delay_254_net`` keeps its 1.224 um hop on M5 (x = 24.636 um)
  between a BUFx2 output and an ICG clock pin, which stand 0.95 um apart.
  Their 0.45 um openings leave a fence band of 0.053 um between them. The
  window round the wire of ``u_rx/g_lane[0].u_lane/_0387_`` on the next M5
  track, from y = 135.84 to 136.06 um, covers that band.
- ``u_rx/u_store/g_row[2].row_clk_clone_2`` keeps its 1.395 um hop on M4
  between a BUFx16f output and an ICG clock pin 1.3 um apart. Wires of
  ``delaynet_13_core_clk`` and
  ``clknet_0_u_rx/u_store/g_row[2].row_clk_clone_2`` on the next M4 tracks
  have windows that cover the 0.4 um between the two openings.

The flow
--------

The ECO stage runs the session of trial 4 after its leaf mend, up to three
times, each time with a fresh router, on the nets still off M6/M7
(c8ed670). A session writes its database only when the router ends with no
violation, every picked net is joined, and the trunk wiring off M6/M7 over
all trunk nets is less than before. The second and third sessions had not
been tried when the flow took them. Run ``full13_c16`` ran all three on
``full12_c16``'s routed database, and each was kept:

.. list-table::
   :header-rows: 1

   * - session
     - nets picked of those off
     - trunk off M6/M7
     - picked nets
     - time
   * - 1
     - 60 of 98
     - 103.81 to 85.47 um
     - 72.98 to 54.65 um
     - 925 s
   * - 2
     - 43 of 73
     - 85.47 to 80.94 um
     - 62.31 to 57.77 um
     - 848 s
   * - 3
     - 36 of 64
     - 80.94 to 75.75 um
     - 60.31 to 55.13 um
     - 896 s

The first session gave the figures of trial 4. The later ones gain about
5 um each, and most of the nets that they pick keep their hops, such as
``clknet_leaf_41_clk`` (1.119 um) and
``u_rx/g_lane[3].u_lane/g_entry[0].entry_clk_clone_4`` (1.083 um) in both
the second and the third. That is the case above, so more sessions would
not close the figure. Sign-off read setup +3.4 ps at SS and hold +6.4 ps at
FF on the mended design (``runs/full13_c16.rst``).

Not measured
------------

- More than three sessions.
- Trials 1, 2 and 5 wrote no database. Their figures are from their logs.
