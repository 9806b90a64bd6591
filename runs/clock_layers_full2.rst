Clock wiring off its layers in full2_c16
========================================

The conformance check of run ``full2_c16`` found 865.4 um of the
15,914.5 um of trunk clock wiring off M6/M7 (94.56% on them) and 513.9 um
of leaf wiring above M5. Both figures are the same in ``6_route.odb`` and
``7_final.odb``, so the ECO changed neither. We decoded the wires of every
clock net with the check's own rules (vias skipped, a segment counted as
pin access only when it lies within 1 um of a pin of its net), which gives
the check's figures exactly.

Trunk
-----

The 865.4 um lie on 383 of the 921 trunk nets (M2 68.5, M3 268.3, M4
279.1, M5 249.6 um), and 488 um of it west of x = 50 um, in the lanes'
logic. Global routing is not the cause: below M6 the trunk guides hold
only one-gcell via stacks at the pins, and 679.7 um of the off-layer wire
lies under the net's own M6/M7 guides. The detailed router leaves its
guides, because leaving one costs little and it has no layer range for a
single net.

.. list-table::
   :header-rows: 1

   * - cause
     - um
   * - pins of a buffer and its children, 2 to 5 um apart, joined on M2/M3
     - 249.3
   * - a pin's way up to M6 running more than 1 um along M4 or M5
     - 398.4
   * - dips from M6/M7 and back (supply via stacks beside the path, steps
       beside a reserved M7 track)
     - 217.6

Trials in a window of ``6_grt.odb`` (x 0 to 54.7 um, y 39.9 to 96.9 um,
217 trunk nets, 171.4 um off their layers in the run, 4 threads):

.. list-table::
   :header-rows: 1

   * - detailed route of the window
     - trunk off M6/M7
   * - as the route stage does it
     - 134.9 um (90.2%)
   * - trunk nets alone first, then frozen
     - 120.8 um
   * - trunk alone without the double-spacing rule
     - 92.3 um
   * - trunk alone, signal layers limited to M6/M7
     - fails: 32 nets find no path (DRT-0255), since the M3 and M5
       tracks never line up and a pin's way up needs side steps
   * - trunk alone, M2 to M5 blocked except 0.3 um round its pins, then
       the signals
     - 27.9 um (98.1%), 93 violations after three passes of the signal
       route

A fenced trunk pass before the main detailed route is therefore the fix
in view. It was not run on the whole die: alone it reached 7.8 GB at 12%
of its first pass, in the window it took about 40 minutes, and whether
the main pass then converges, and what the longer trunk (1,236.6 um to
1,449.9 um on M6/M7 in the window) does to latency and skew, are not known.

Leaves
------

513.7 of the 513.9 um lie on M6, on 34 of the 1,907 leaves, and 504.8 um
of it on 29 leaves whose registers sit across an SRAM bank from their
buffer. Their guides had been lowered, but 58 lowered guides landed on M4
over a bank, which the SRAM blocks, so the router kept M6. These are the
leaves that the split of ``flow/scripts/split_clock_leaves.tcl`` now
removes (run ``full3_c16``). The other 9.1 um, on five transmit queue row
leaves, is the router leaving its M2 to M5 guides.
