Clock trunk layers: a fenced trunk pass
=======================================

The specification asks for all clock wiring from the root to the last buffer
level on M6 and M7, and for the leaf nets to stay on M2 to M5. Wiring
within 1 um of a pin of its own net counts as that pin's access. Run
``full3_c16`` missed both, and we measured its routed database
(``6_route.odb``) with ``scripts/check_conformance.tcl``::

   clock_trunk_on_m6_m7: 94.90% of 17274.1 um on 921 nets above the final stage (1752.7 um of pin access apart)
   clock_leaf_above_m5: 41.4 um on 1918 leaf nets

The detailed router keeps to a net's guides only by cost. A step off its
guide costs one unit per dbu on top of the wire, and the router has no
layer range for a single net, so with every net routed together it took
trunk nets down to M2 to M5 wherever that came cheaper (880.4 um, 256.5 um
of it on M3 and 294.2 um on M4).

Trunk pass
----------

The route stage now routes the trunk nets first, alone, with M2 to M5
covered by obstructions except close round the trunk pins
(``flow/scripts/clock_trunk_route.tcl``). The trunk nets then lose their
guides, and the main route routes round them. Other nets keep their guides
and get no wire in this pass.

The pass has a session of its own (``flow/scripts/clock_trunk_session.tcl``,
started by ``flow/stages/route.tcl``), because the router keeps the design
that it read at its first call in a session. In a 17 x 17 um window with
every pin window closed, a fenced pass gave 61 violations, and the same
pass after ``pin_access`` in the same session gave none and routed both
trunk nets entirely below M6, so the fence had not been seen. The global
route stage calls ``pin_access``, which is why the pass cannot end that
stage.

The pass stops after iteration 4. With 0.3 um openings the router went
from 252 violations to 11 in those five iterations of the window below,
then took 24 minutes and 4.5 GB in the next (a stubborn-tiles iteration) to
reach one, and was still at one in iteration 11, when we stopped it after
47 minutes. A trunk net still named in a violation keeps its guides, so
that the main route repairs it.

Window trials
-------------

The trials cut a window (x 0 to 54.72 um, y 39.9 to 96.9 um, the receive
lanes' logic beside the west edge) out of ``full3_c16``'s ``6_grt.odb``,
with every net that lies wholly inside it: 13,509 cells and 206 trunk nets.
Each ran with 3 threads. The figures use the conformance check's own wire
measure on the window's trunk nets.

.. list-table::
   :header-rows: 1

   * - window, 206 trunk nets
     - on M6/M7
     - off M6/M7 (um)
     - violations after the pass
     - nets left to the main route
     - time, peak memory
   * - ``full3_c16``, detailed route with every net
     - 87.86%
     - 153.7
     - 
     - 
     - 
   * - trunk pass, openings 0.3 um on M2 to M5
     - 97.78%
     - 30.5
     - 11
     - 6
     - 17:53, 2.4 GB
   * - openings 0.1 um on M2 and M3, 0.15 um on M4, 0.3 um on M5 (in the flow)
     - 99.41%
     - 8.6
     - 44
     - 21
     - 20:37, 2.4 GB
   * - 0.1, 0.1, 0.2 and 0.2 um, the fence at minimum width for its rules
     - 99.06%
     - 14.0
     - 46
     - 21
     - 20:53, 2.3 GB

The main route then ran on the flow's result in a fresh session, as the
route stage runs it. Its first iteration (10 minutes, 2.1 GB) left 2,405
violations, which the later iterations repair, and no net unrouted. The
wires of the 185 trunk nets without guides were the same, shape for shape,
before and after, and the trunk figure stayed at 99.41%. After that
iteration the 327 leaves routed in the window had no wire above M5.

What the pass leaves
--------------------

With 0.3 um openings, 25.3 of the 30.5 um left off M6/M7 joined two pins
of one net 1 to 2 um apart on M2 or M3, and another 5.2 um dipped to M4 or
M5 for a few tenths of a micron, both through the openings of other trunk
nets' pins. In the lane logic the clock gates of the byte and entry clocks
and their buffers stand side by side, so their openings touch and form a
way below M6. Narrower openings on M2 to M4 closed most of them; what is
left is 7.5 um on M5 and 1.2 um on M4. They cost fence violations instead:
of the 44, 28 are spacing against the fence on M4 and M5, where a pin's way
up needs more room, and 16 are M6 spacing against VDD or VSS, where a
trunk wire at double spacing passes the M6 pads of a grid stack.

Both causes lie in where the tree stage puts its cells, so
``flow/scripts/clock_trunk_cells.tcl`` gives the tree stage
``spread_clock_trunk_cells``. It moves a cell on a trunk net whose pin lies
within 0.8 um of another trunk net's pin on another cell, or within 0.4 um
of a grid stack's M6 or M7 pads, to the nearest free place in its row or
two rows away, at most 60 sites, with a free site on each side. Its place
would be ``flow/stages/cts.tcl``, after the SRAM clock chains and before
the constraints are read again for timing repair, with
``$platform_dir/restrict/clock_rules.tcl`` sourced first. On
``full3_c16``'s tree database it took 21 s:

.. list-table::
   :header-rows: 1

   * - 2,842 cells on trunk nets
     - before
     - after, and after legalization
   * - with another trunk net's pin within 0.8 um
     - 1,879
     - 1,418
   * - with a pin within 0.4 um of a grid stack
     - 403
     - 243

It moved 418 cells. The other 991 in conflict found no free place within
reach, most of them in the lane logic, where every row nearby is full.
Legalization afterwards moved cells by at most 0.6 um and changed neither
count.

To see what that gains in routing, we cut the same window out of the tree
database as it is and after the spread, routed each globally with the
stage's clock rules and capacities, and ran the trunk pass on both with
the flow's openings, stopping after iteration 2 to save time. The window's
own global route gives 217 trunk nets, so these figures do not compare
with the table above.

.. list-table::
   :header-rows: 1

   * - window from the tree database
     - on M6/M7
     - off M6/M7 (um)
     - violations after iteration 2
     - nets left to the main route
   * - as built
     - 99.34%
     - 10.2
     - 76
     - 25
   * - after ``spread_clock_trunk_cells``
     - 99.23%
     - 12.3
     - 86
     - 31

The spread gained nothing here. It resolved about a quarter of the
conflicts, the moved cells lengthened the trunk (1,592.5 um on M6/M7
against 1,529.5 um), and more openings now stand beside each other's moved
neighbours, so the wiring left off M6/M7 is 12.3 um against 10.2 um. The
proc is therefore not called by the tree stage. A remedy that works has to
reach the dense lane logic, where the byte and entry clock gates stand in
full rows, for example by keeping sites free round the tree's cells when
they are placed, which the tree stage's own plan has to decide.

Leaves
------

The 41.4 um of leaf wiring above M5 in ``full3_c16`` lie on four nets.
36.4 um are on ``clknet_4_15__leaf_clk_regs``, a net of the register tree's
fourth level. Its driver stands between TX banks 2 and 3 at x = 136 um, and
it feeds five leaf buffers and one buffer of the leaf split between x = 78
and 103 um, across banks 1 and 2. Beside its driver it also clocks one
register (``u_tx/u_xbar/merge_select[3]``) and a dummy load. The register
makes it a leaf, held to M2 to M5, but the banks block M1 to M4, so the
router runs it on M6 over them. The fix is a leaf buffer of its own for
that register, in the tree stage or in the leaf split. The other 5.0 um lie
on two transmit-queue row leaves and one receive entry leaf, where the
router left its lowered guides for M6 and M7 hops of 0.7 to 2 um.

``lower_clock_leaf_guides`` and the trunk pass use the same
``clock_net_is_leaf``, so the pass routes no leaf and holds the lowered
leaf guides unchanged for the main route. The leaf split at the start of
the global route stage is untouched. ``lower_clock_leaf_guides`` now also
reports each leaf whose guides it lowers onto M4 over a bank
(``figure global_route clock_leaves_over_banks``) and is not its own SRAM.
On ``full3_c16``'s global route the same test finds exactly
``clknet_4_15__leaf_clk_regs``.

A leaf pass like the trunk pass, with the top routing layer at M5, would
remove the other hops. It was not tried, because the router ends the
session (DRT-0255) on a net that finds no path, as the first net would.

Not run
-------

- The full-die trunk pass. On ``full3_c16``'s ``6_grt.odb`` (921 trunk
  nets, 28,487 fence obstructions) pin access took 7 minutes, and the first
  iteration reached 7.0 GB at 10% of its workers and 8.9 GB about a minute
  later, when the trial was stopped at its 9 GB limit, 14 minutes in. The
  memory grew with the share of the die's workers done rather than with
  the nets (the window's 206 nets took 2.4 GB), much as in the route
  stage's own detailed route of ``full3_c16``, which peaked at 20.6 GB. No
  full-die figure exists, so both pending rows stay.
- The main route after the pass, beyond its first iteration in the window,
  and on the full die. Whether it converges round the fixed trunk is not
  known.
- The timing of the longer trunk (1,448.5 um on M6/M7 in the window, from
  1,112.5 um) and its effect on latency and skew.
- ``spread_clock_trunk_cells`` in the tree stage, and its effect on the
  tree's timing. The leaf split at global route adds buffers on trunk nets
  after the tree stage, which it would not see.
- The route stage's input stamp in the Makefile lists neither
  ``flow/scripts/clock_trunk_route.tcl`` nor
  ``flow/scripts/clock_trunk_session.tcl``, so a change to them does not
  rerun the stage. The ECO stage reroutes a trunk net that it touches
  without the fence.
