Where the trunk wiring off M6/M7 comes from, run full5_c16
==========================================================

The conformance check read 318.3 um of the 16,151.2 um of clock wiring
above the last buffer level off M6/M7 on ``full5_c16``'s final database
(98.03%), and 188.0 um after the route stage's trunk pass (98.84%). This
record splits those figures by net and by cause. Nothing in the flow was
changed for it.

Method
------

``runs/trials/trunk_loss.tcl`` reads a database with the conformance
check's own wire reading (its ``wire_shapes``, taken from
``scripts/check_conformance.tcl`` at run time) and its measure: wiring on
M6/M7, and wiring elsewhere farther than 1 um from the net's own pins. It
also lists every clock net's pins. It ran on ``full5_c16``'s
``6_trunk.odb`` (after the trunk pass) and ``6_eco.odb`` (after the main
route and the ECO), one thread each, about a minute each::

   DB=.../6_trunk.odb OUT=trunk_6_trunk.tsv PLATFORM_DIR=... openroad -exit runs/trials/trunk_loss.tcl
   DB=.../6_eco.odb OUT=trunk_6_eco.tsv PLATFORM_DIR=... openroad -exit runs/trials/trunk_loss.tcl
   python3 runs/trials/trunk_loss.py --pass trunk_6_trunk.tsv --later trunk_6_eco.tsv \
     --drc .../reports/route_trunk_drc.rpt

``runs/trials/trunk_loss.py`` sorts the 1,999 trunk nets by what the trunk
pass did with them, using the pass's router report: a net named in one of
its 426 violations went to the main route with its guides; "fence only"
when every violation naming it is against the fence's obstructions and
nothing else. The three parts add up to 188.3 um after the pass and
318.6 um after the ECO, against the 188.0 and 318.3 um that the route
stage's record and the conformance check on the final database give; the
0.3 um between them was not traced.

By net
------

The script's output::

   nets by what the trunk pass did | nets | off M6/M7 after the pass (um) | later (um) | nets that lost more
   kept | 1823 | 175.4 | 175.4 | 0
   fence only | 89 | 7.5 | 7.5 | 0
   real | 87 | 5.4 | 135.7 | 46

- The 1,823 nets that the pass left without a violation kept their wires
  shape for shape through the main route and the ECO. They carry 175.4 um.
- The 89 nets named only in violations against the fence also kept theirs:
  once the fence is gone, the main route found nothing to repair on them.
- The 87 nets named in a violation against another net, almost all against
  the grid's VDD or VSS shapes on M5 and M6 (56 M5 and 32 M6 spacing
  violations, 24 M5 shorts), went from 5.4 um to 135.7 um, because the main
  route repairs them under their guides, which it keeps only by cost.

By cause, for the pass's own wires
----------------------------------

The fence leaves M2 to M5 open only within 0.1 um (M2, M3), 0.15 um (M4)
and 0.3 um (M5) of a trunk pin. The script finds whose openings each
segment off M6/M7 touches::

   segments off M6/M7 after the pass | segments | um
   no opening | 3 | 0.3
   other nets' openings only | 120 | 56.6
   own and other nets' openings | 100 | 131.4
   closest two pins of the net (Manhattan) | um off M6/M7 after the pass
   under 1 um | 24.7
   under 2 um | 83.2
   under 3 um | 15.3
   under 5 um | 48.8
   any | 16.3

Every segment but three runs through the openings of another trunk net's
pins, and 172.0 of the 188.3 um lie on nets with two pins within 5 um of
each other. The worst, ``clknet_0_u_config/active_clk_clone_7`` (3.2 um),
is a BUFx16f driving four BUFx2 stages of the latency balance, all five
cells within 3 um. A cell's input and output pins stand a few tenths of a
micron apart, on two trunk nets, so their openings touch, and where
trunk cells stand side by side the openings form a path below M6. That is
what the window trials of ``runs/trunk_layers.rst`` found on ``full3_c16``;
spreading the trunk cells there resolved a quarter of the conflicts and
gained nothing.

What would remove each part
---------------------------

- The main route's 130.3 um: a pass that leaves no trunk net in a
  violation against the grid, so that the main route repairs none. The
  pass stops after iteration 4 with 426 violations, 295 of them against
  its own fence, which it cannot clear.
- The pass's 175.4 um: openings that only the net being routed can use,
  for example the pass split into two, one for each parity of tree level,
  so that at a buffer the input's and the output's openings are never open
  together. Each part takes about as long as today's pass (about 40
  minutes on twelve threads).

Neither has been tried; the second changes the route stage's run time by
about 40 minutes.
