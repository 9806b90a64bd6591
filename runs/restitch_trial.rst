Trial: scan chains restitched by clock leaf
===========================================

Chains are stitched by location during placement, before the tree exists,
so in the tree plan almost every hop of a chain crosses from one clock leaf
to another, and a hop from an early subtree into a later one needs hold
buffers (row T4 of the design review of the tree plan). The trial measures
``flow/scripts/restitch_by_leaf.tcl``, which keeps each chain's flops and
takes them leaf by leaf, against the tree stage's repair as it was.

Database: ``5_cts_built.odb`` of run ``full5_c16``'s first tree stage
(7ee18ba, RTL ade1057, ``NUM_CARRIERS`` = 16), the built tree before timing
repair. Script: ``runs/trials/restitch_trial.tcl``, the tree stage's repair
(``repair_setup_and_hold 5 15 100 200``) with ``RESTITCH=0`` and
``RESTITCH=1``, both at once on six threads each, beside ``full5_c16``'s
tree stage (load about 3 on 15 cores).

.. list-table::
   :header-rows: 1

   * - on placement estimates
     - stitched by location
     - restitched by leaf
   * - chain hops between clock nets
     - 14,015
     - 2,804
   * - hold TNS at FF before repair (ps)
     - -42,536.3
     - -25,733.2
   * - hold WNS at FF before repair (ps)
     - -56.2
     - -56.2
   * - endpoints under the 15 ps hold margin
     - 14,025
     - 4,691
   * - hold buffers inserted
     - 7,661
     - 1,985
   * - repair time, setup and hold (s)
     - 1,575
     - 401
   * - setup WNS at SS after repair (ps)
     - +2.7
     - +2.7
   * - hold WNS / TNS at FF after repair (ps)
     - -11.0 / -27.2
     - +15.0 / 0.0

The restitch moved 17,548 of 17,778 flops to a new place in their chain
and removed 2 buffers that had served only a scan input. Chain lengths are
unchanged, since every chain keeps its flops; the stage checks each chain
again after the restitch and stops if one does not follow its new order.

The worst hold endpoint before repair is the same in both (-56.2 ps at
FF), so it is not a scan hop. Without the restitch the repair ended with
-11.0 ps left on ``u_tx/u_timebase/tick_position[5]`` SI; with it, every
endpoint met the margin.

The restitch then went into the tree stage (b301cfc), and ``full5_c16``
was started again from the tree stage at that commit. Its tree stage took
953 s (4,013 s in ``full4_c16``, under load) and inserted 1,989 hold
buffers.
