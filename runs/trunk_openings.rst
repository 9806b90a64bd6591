Trunk wiring through other nets' openings, run full11_c16
=========================================================

After the even and odd trunk passes of run ``full11_c16`` (83bbe58), 79.0 um
of trunk wiring lies off M6/M7 beyond 1 um of a pin, against 86.1 um in the
parity trial with the older 0.12 um windows (``runs/trunk_parity.rst``).
This record looks at what is left, and at one trial to remove it. Nothing in
the flow was changed for it.

Where the rest runs
-------------------

``runs/trials/trunk_openings.tcl`` read ``6_trunk_odd.odb`` of the run with
the table of ``runs/trials/trunk_loss.tcl``, and for each of the 62
segments over 0.4 um off M6/M7 it looked for the fence openings of other
nets of the same level parity, which were open in the same pass, with the
route stage's margins::

   parity 0 same-parity openings: 22.6 um
   parity 1 same-parity openings: 45.1 um

Every one of them overlaps the opening of at least one other net of its
pass, so the 67.7 um in these segments all lie where the openings of
neighbouring trunk pins touch. Overlap alone does not show that a segment
needed that opening. The clearest cases are clock gates and the root
buffers of their gated clocks placed in rows next to each other, such as
the ``g_entry`` gates of RX lane 5 and their BUFx16f buffers. A BUFx16f
output pin is 0.86 x 0.22 um, so its M5 opening (0.3 um round it) reaches
across the 0.27 um rows above and below, and the openings of the column
join into one vertical corridor on M5. ``clknet_leaf_69_clk``, which clocks
three of those gates, runs 1.4 um on M5 from one gate's clock pin to
another's, through the openings of three ``entry_clk`` root nets of its own
parity. ``runs/trials/trunk_neighbours.tcl`` still finds 11.9 um of the odd
nets' long segments beside an even net's wire on the next track. Those
tracks lie inside the openings, since the new 0.1 um windows leave no room
for a wire.

How many passes per-net openings would take
-------------------------------------------

``runs/trials/trunk_colours.py`` counts the passes that would keep the
openings of any two nets of one pass apart, by a greedy colouring of the
nets whose openings overlap::

   margin 0.3 um: 1999 nets, 5749 overlapping pairs, 9 passes (359, 493, 462, 338, 189, 92, 45, 16, 5 nets)
   margin 0.15 um: 1999 nets, 3551 overlapping pairs, 5 passes (528, 695, 563, 181, 32 nets)
   margin 0.1 um: 1999 nets, 2777 overlapping pairs, 5 passes (636, 789, 477, 87, 10 nets)

Each pass walks the whole die. In this run the even pass took about 19
minutes, the odd pass 47 and the repair pass 60, so five to nine passes
would take well over the time of the whole route stage today.

Trial: openings split between nets
----------------------------------

``runs/trials/trunk_split_openings.tcl`` made one fenced pass of all 1,999
trunk nets, as the route stage did before the split, and cut every pair of
overlapping openings of two nets with a 0.01 um obstruction midway between
the two pins, as long as the two openings together. It made 3,437 such
strips on M2 and on M3, 4,798 on M4 and 9,472 on M5. It ran on
``full11_c16``'s ``6_grt.odb``, pinned to three cores beside the run, and was
stopped after iteration 2:

.. list-table::
   :header-rows: 1

   * - violations after iteration
     - 0
     - 1
     - 2
   * - single pass, ``full10_c16``
     - 3,039
     - not kept
     - not kept
   * - openings split by strips
     - 12,124
     - 9,810
     - 9,053

After iteration 2 most are on M4 and M5 (1,226 shorts and 1,282 spacing
violations on M5), where the strips stand between pins 0.3 to 0.6 um apart
and leave too little room for a via stack and its spacing to the strip. The
trial was not run to its end, and its wiring was not measured.

Narrower openings along M5
--------------------------

The same count with the M5 openings kept at 0.3 um across the track (x)
but narrower along it (y), read on the ``.pins`` table of the run's final
trunk (``runs/trials/trunk_colours.py`` with ``XxY`` margins)::

   margin 0.3 um: 1999 nets, 5749 overlapping pairs, 9 passes (359, 493, 462, 338, 189, 92, 45, 16, 5 nets)
   margin 0.3x0.1 um: 1999 nets, 4202 overlapping pairs, 7 passes (450, 617, 535, 278, 92, 24, 3 nets)
   margin 0.3x0.05 um: 1999 nets, 3729 overlapping pairs, 7 passes (566, 684, 469, 212, 55, 11, 2 nets)
   margin 0.3x0 um: 1999 nets, 2567 overlapping pairs, 5 passes (721, 886, 307, 82, 3 nets)

Even with no margin along the track, 2,567 pairs of nets keep touching
openings, because their pins share a stretch in y and stand within 0.6 um
in x. Narrower openings along M5 therefore take away fewer than half of
the overlaps and do not keep the nets of one pass apart. No route was run
with them.

Not measured
------------

- Whether narrower openings on M5 along the track still let the pass reach
  every pin.
- Trunk cells placed apart by net, so that openings of different nets do
  not touch. The window trial of ``runs/trunk_layers.rst`` spread trunk
  cells without regard to their nets.
