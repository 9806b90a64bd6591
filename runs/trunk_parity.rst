Trunk pass by tree-level parity, trial on full8_c16
===================================================

Of the 318.3 um of trunk wiring that runs off M6/M7 in run ``full8_c16``,
175.4 um are wires of the trunk pass that use other trunk nets' fence
openings, mostly where a cell's input and output openings touch
(``runs/trunk_loss.rst``). A cell's input and output stand on nets of
neighbouring tree levels, so we tried routing the trunk in two fenced
passes, even levels first and odd levels second, each with only its own
nets' openings open. A third pass was to route again, alone, the nets that
the first two left in a violation. The flow of that trial is kept in
``runs/trials/trunk_parity_route.tcl`` and
``runs/trials/trunk_parity_session.tcl``. It was in the flow from 846eb52 to
6a4c289 and was taken out again (968aaeb) before run ``full10_c16``.

The passes ran on ``full8_c16``'s ``6_grt.odb``, the input of that run's
trunk pass, on twelve threads, with another run of the flow beside them for
most of the time. The tree levels split the 1,999 trunk nets into 949 even
and 1,050 odd.

Even levels
-----------

The even pass took 1,189 s and ended after iteration 4 with 374 violations,
282 of them against its own fence and 92 against the grid. 160 nets were
left in a violation. ``runs/trials/trunk_loss.tcl`` measured the pass's
database, and the same nets in ``full8_c16``'s trunk pass:

.. list-table::
   :header-rows: 1

   * - the 843 even nets with wiring
     - on M6/M7 (um)
     - off M6/M7, beyond 1 um of a pin (um)
   * - ``full8_c16``, one pass
     - 8,145.4
     - 106.3
   * - even pass alone
     - 8,563.4
     - 27.6

The rest lies mostly on M5 between two pins of one net 1.2 to 1.9 um apart
(``clock_delay_270`` 1.5 um, ``clknet_leaf_2_clk`` 1.9 um), on nets named in
a fence violation.

Odd levels
----------

In the odd pass the even nets are routed and fixed, and their wiring on M2
to M5 lies under the new fence, which the router cannot mend. It did not
converge:

.. list-table::
   :header-rows: 1

   * - clearance round the even wires on M2, M3 / M4, M5 (um)
     - violations after iteration 0
     - after iteration 1
   * - none
     - 18,917
     - 17,664
   * - 0.05 / 0.07
     - 19,097 (M4 spacing 9,252, M5 6,785)
     - not run
   * - 0.05 / 0.08
     - 5,448 (M4 spacing 2,229, M5 745)
     - 4,229 (M4 spacing 2,226, M5 718, M4 end-of-line keep-out 543)

Two causes were found:

- The router treats an obstruction as a wide shape, and on M4 and M5 the
  kit's spacing table asks 0.072 um next to a shape over 0.025 um wide.
  At 0.07 um every M4 and M5 shape of an even wire broke it.
- The router's min-area patches are written into the wire as rectangles
  (``RECT`` in the DEF), and the wire path walk that builds the windows
  (``net_shapes`` of ``flow/scripts/eco_route.tcl``) does not return them.
  The even pass's DEF holds 9,321 of them. On M4 one reaches 0.055 um past
  the via's centre, so a 0.08 um clearance leaves it inside the spacing.

With a clearance of 0.12 um on M4 and M5, which covers the patches, the
odd pass behaved like the even one (``runs/trials/trunk_parity_session.tcl``
as committed). It ran on three cores beside run ``full10_c16`` and took
10,333 s:

.. list-table::
   :header-rows: 1

   * - clearance on M2, M3 / M4, M5 (um)
     - iteration 0
     - iteration 1
     - end
   * - 0.05 / 0.12
     - 2,380 (M4 spacing 224, M5 170)
     - 1,101
     - 603 (321 against the fence, 205 against the grid, 77 against other nets), 220 nets left

After both passes (``6_trunk_odd.odb``, measured as above):

.. list-table::
   :header-rows: 1

   * - trunk pass
     - on M6/M7 (um)
     - off M6/M7 (um)
     - share on M6/M7
     - nets left in a violation
   * - ``full8_c16``, one pass
     - 16,018.1
     - 188.3
     - 98.84%
     - 176
   * - even and odd passes
     - 16,912.1
     - 86.1
     - 99.49%
     - 380

The odd nets carry 58.4 um of the 86.1 um, against 80.7 um on the same nets
in the single pass. The split halves what the passes leave off M6/M7, but
it leaves more than twice as many nets in a violation, and in the single
pass those nets' repair in the main route cost 130.3 um.

``runs/trials/trunk_neighbours.tcl`` read ``6_trunk_odd.odb`` with the
table of ``trunk_loss.tcl``, and for every segment over 0.4 um off M6/M7
looked for a wire of a net of the other level parity on the next track::

   parity 0: 22.6 um in segments over 0.4 um, 8.2 um beside a wire of the other parity
   parity 1: 52.4 um in segments over 0.4 um, 21.2 um beside a wire of the other parity

So 21.2 um of the odd nets' long segments run 0.024 um from an even net's
wire, for example ``clknet_leaf_69_clk`` (1.4 um on M5) and
``clknet_0_u_tx/u_txq/g_row[12].row_clk_clone_3`` (2.6 um on M5). Such a
track lies inside the 0.12 um window round the even wire, which leaves
just enough room for one wire and its spacings.

Repair pass
-----------

The repair pass (``TRUNK_PASS=repair`` on ``6_trunk_odd.odb``) took the 380
nets still in a violation, removed their wires and routed them again
alone, with openings of 0.45 um on M4 and M5 round their own pins and the
same 0.12 um windows round every other trunk wire. It ran alone on twelve
threads from 04:23 to 05:11 (about 48 minutes, database reading included):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 848
     - 119
     - 67
     - 60
     - 60
     - 4
     - 4

The four left are M4 and M5 spacing between earlier passes' wires and the
fence, at M4 ends 0.052 um long, so no trunk net went on to the main route
(``figure route_trunk_repair nets_left 0``). Measured as above:

.. list-table::
   :header-rows: 1

   * - after
     - on M6/M7 (um)
     - off M6/M7 (um)
     - share on M6/M7
     - nets left in a violation
   * - ``full8_c16``'s trunk pass
     - 16,018.1
     - 188.3
     - 98.84%
     - 176
   * - ``full8_c16``, final
     - 15,832.9
     - 318.3
     - 98.03%
     - 
   * - even, odd and repair passes
     - 16,571.0
     - 110.4
     - 99.34%
     - 0

The repair added 24.3 um off M6/M7 to the 86.1 um of the two passes, on 103
nets in all. With no trunk net left, the main route should keep the trunk
wires as they are, as it kept those of the 1,823 clean nets in
``full8_c16`` (``runs/trunk_loss.rst``), but the main route and the final
figure were not run in this trial.

The flow takes the split back (83bbe58) with the repair pass, and with the
windows on M4 and M5 made 0.1 um across the track and 0.17 um along it.
Across, no wire then fits on the next track. Along, the patches in
``full8_c16``'s final DEF reach up to 0.092 um from their via on M4 and
0.080 um on M5. That setting was not tried in this trial.

The same walk is the conformance check's wire reading, so the check leaves
the patches out too. In ``full8_c16``'s final DEF the trunk nets have 1,256
patches on M6/M7 (51.5 um), 10,678 on M2 to M5 within 1 um of a pin
(383.7 um) and 24 farther (1.3 um), which moves the trunk figure by less
than 0.01 points. That count was made with a short DEF reading, not by the
check.

Not measured
------------

- The main route after the repair pass, and the final trunk figure of the
  trial.
- The windows of 0.1 um across and 0.17 um along on M4 and M5, which run
  ``full11_c16`` is the first to use.
- The passes on twelve threads alone, except the repair pass; the times of
  the even and odd passes were taken beside other runs.
