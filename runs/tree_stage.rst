Runs tree3_c16 to tree7_c16: the tree stage with the new plan
=============================================================

The runs start from the placement of run ``full3_c16`` (RTL ade1057,
``NUM_CARRIERS`` = 16) and run the tree stage of ``flow/stages/cts.tcl``
on four threads, with the additions that run ``tree2_c16`` called for:
the last SRAM chain buffer at the pin, leaf clusters within 30 um and five
balance passes. The machine was shared with a full ECO and sign-off run
(load average about 25 on 15 cores), so run times here are longer than an
unloaded run would give.

Tree
----

The tree itself took about 10 minutes. The balance converged in five
passes (61, 246, 97, 16 and 5 delay buffers, 425 in all)::

   Clock balance pass 1, core_clk: sinks 299.7 to 411.2 ps, 61 delay buffers
   Clock balance pass 5, core_clk: sinks 355.0 to 411.2 ps, 5 delay buffers

so the core clock spread on placement estimates fell from 111.5 ps to
56.2 ps. The ring clock (36.5 ps) needed none.

Hold repair in tree3_c16
------------------------

Setup repair ended at +5.0 ps at SS after 292 iterations. Hold repair
started on 15,045 endpoints at -76.6 ps (SS) and TNS -47,969 ps (FF), and
stopped improving after 3,470 iterations::

         Iteration |   WNS   |    TNS
              3470 | -21.909 |   -581.168
              5220 | -21.909 |   -581.168

From there it went on adding buffers, about two per iteration, with the
worst endpoint unchanged (``u_tx/u_timebase/expire_column[7]$_SDFF_PP0_/SI``).
The run was stopped at iteration 5,370, 35 minutes into the repair.

That endpoint shows the cause of the hold work. Its scan input comes from
a transmit queue row register, gated and early, and it is captured by an
ungated time base register, the latest sink of the tree::

   313.2   clock network delay (propagated)   launch, early derate
   410.8   clock network delay (propagated)   capture, late derate
   -58.8   slack (VIOLATED)

The balance brought the late arrivals within 56 ps, but the branches part
near the root, and the 5% derates on about 350 ps of uncommon path add
about 35 ps to every such pair.

Global route of tree3_c16
-------------------------

The tree of ``tree3_c16`` (``5_cts_built.odb``, before repair, since
repair does not touch the clock nets) went through the global route
stage's leaf split and first global route, without that stage's repair,
and both own clock checks were run on the result (timed on its stored
global routes):

.. list-table::
   :header-rows: 1

   * - figure
     - ``full3_c16``
     - ``tree3_c16``
   * - core clock skew, SS / FF (ps)
     - 159.5 / 110.6 (routed)
     - 74.7 / 61.6
   * - core clock insertion delay, SS (ps)
     - 302.4 to 461.9 (routed)
     - 348.2 to 422.9
   * - ring clock skew, SS / FF (ps)
     - 66.2 / 40.7 (routed)
     - 37.4 / 33.9
   * - capture early / late against launch, core, SS (ps)
     - 111.0 / 100.6 (routed)
     - 64.6 / 72.1
   * - register clock pins over 60 ps at SS / TT
     - 0 / 1 (global routes)
     - 0 / 0, worst 44.9 ps at SS
   * - SRAM clock pins over 60 ps at SS / TT
     - 1 at TT (global routes)
     - 0 / 0, worst 29.7 ps at SS
   * - buffer and gate inputs over 60 ps at SS / TT / FF
     - 57 at TT (global routes)
     - 12 / 6 / 5
   * - leaves split / moved at banks
     - 9 / 23
     - 1 / 1
   * - overflow / extra iterations
     - 0 / 12
     - 0 / 18
   * - setup WNS at SS before repair (ps)
     - -30.3
     - -201.7
   * - hold WNS at SS / FF before repair (ps)
     - -31.5 / -47.1
     - -74.8 / -63.4

The ``full3_c16`` skew figures are the own skew check's on that run's
route extraction, its pin counts those of its run record at global route.
The skew check passes in both modes at SS and FF. The slew check gives::

   OPEN clock_path_limit: 12 of 23155 clock network pins over their clock-path
   transition limit in func at ss (estimated on global routes)

Every pin over the limit sits on two trunk nets of the ungated register
tree. ``clknet_4_15_0_clk_regs`` (9 leaf buffers over 62 by 35 um) gives
76.7 ps at SS, and ``clknet_4_4_0_clk_regs`` (16 loads over 41 by 30 um,
one SRAM chain among them) 63.2 ps. Both are driven by a BUFx12f, and a
BUFx16f in its place gained only 4.4 and 4.9 ps on the same routes
(72.3 and 58.3 ps), so the wire sets these edges. The tighter leaf
clusters (30 um) give the level above more leaves to reach.

The setup misses before repair are on the gates' enables. A copy's clock
pin arrives about 136 ps before its registers, since its subtree of one
or two buffer levels comes after it, and the worst enable (the active
configuration's, from the core reset synchronizer through its fanout
buffers) takes about 890 ps from its launching register. The tree stage's setup repair
cleared them (+5.0 ps at SS after 292 iterations).

Hold repair in tree4_c16 and tree5_c16
--------------------------------------

Both runs repeat ``tree3_c16``'s repair from its built tree, first with
``-max_iterations 3500`` and then with ``-max_buffer_percent 5`` on the
hold repair. Neither bound stopped it. Both runs reached the same
plateau at iteration 3,470 (TNS -581.168 ps, WNS -21.909 ps on
``expire_column[7]``) and were stopped at iterations 3,790 and 7,050,
with the area up 1.5% at the plateau and 2.7% at the stop. Every
endpoint with a hold miss on the built tree has setup slack to spare
(none of the 3,994 misses at SS or FF without the margin has less setup
slack than its hold miss plus 15 ps), so the endpoints that stay are not
held by setup. Why the repair went on adding buffers was found later, in a probe
with the resizer's debug output: it was working through the endpoints
between 0 ps and the 15 ps margin, which the total of negative slack does
not count. Left alone, the repair ends (run ``full4_c16``, 8,064 hold
buffers, 4,013 s for the whole tree stage).

Run tree6_c16
-------------

Root wire repeaters every 40 um instead of 60 um, to shorten the two
trunk nets above. The tree took 600 s, and ``repair_clock_nets`` put 80
buffers on 41 nets (23 on 18 at 60 um). The balance needed 293 delay
buffers and left the core clock at 375.9 to 424.6 ps on placement
estimates (48.7 ps). The ring clock's arrivals moved from between 330.9
and 367.4 ps to between 379.2 and 422.2 ps, since its long nets gained
repeaters too.

The same global route as for ``tree3_c16`` (18 extra iterations there,
13 here, no overflow in either) gave:

.. list-table::
   :header-rows: 1

   * - global routes, before repair
     - ``tree3_c16`` (60 um)
     - ``tree6_c16`` (40 um)
   * - core clock skew at SS (ps)
     - 74.7
     - 49.3
   * - core clock arrivals at SS (ps)
     - 348.2 to 422.9
     - 367.0 to 416.2
   * - ring clock skew at SS (ps)
     - 37.4
     - 43.6
   * - clock-network pins over 60 ps at SS / TT / FF
     - 12 / 6 / 5
     - 8 / 0 / 0
   * - worst register / SRAM clock pin at SS (ps)
     - 44.9 / 29.7
     - 42.7 / 28.1
   * - setup WNS at SS (ps)
     - -201.7
     - -195.4
   * - hold WNS at SS / FF (ps)
     - -74.8 / -63.4
     - -75.9 / -61.6

The skews here are the worst over the loaded corners, which is SS. The
two trunk nets of ``tree3_c16`` are within the limit. What is left over
60 ps sits on one leaf of the gate tree, ``clknet_leaf_55_clk``, a BUFx8
driving seven gates and a dummy load, up to 62.5 ps at SS and within the
limit at TT and FF. The repeater length of 40 um is kept.

Run tree7_c16
-------------

``tree6_c16`` with the gate tree clustered within 30 um instead of 40 um,
aimed at ``clknet_leaf_55_clk``. On the same global route the gate-tree
leaves were within the limit, but a transmit queue row register pin
(``u_tx/u_txq/g_row[3].row[4]``, on a leaf of its gate's subtree driven
by a BUFx16f) read 67.6 ps at SS and 63.5 ps at TT, over sign-off's 60 ps,
and the skew grew to 59.9 ps on the core clock and 52.4 ps on the ring
clock. The 40 um gate clusters of ``tree6_c16`` stay.

Not run or not known
--------------------

- The runs were stopped because the total negative slack of the hold
  repair stood still. That total does not count the endpoints between 0
  and the 15 ps margin, on which the repair was still at work: run
  ``full4_c16`` let the same repair run and it ended by itself, with
  8,064 hold buffers (run record ``full4_c16``).
- FF skew was measured by the own check on ``tree3_c16``'s global routes
  only (61.6 ps). ``tree6_c16``'s global routes were not kept.
- Nothing of the new plan has been routed in detail, so the clock-path
  limit is not yet shown on extracted wires, and the trunk and leaf layer
  figures of the conformance check are not known for it.
