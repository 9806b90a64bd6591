Runs tree1_c16 and tree2_c16: clock gates beside their registers
================================================================

Both runs build only the tree, on the placement of run ``full3_c16``
(``4_place.odb``, RTL ade1057, ``NUM_CARRIERS`` = 16), and stop before the
tree stage's timing repair. They were judged on placement estimates, and
``tree2_c16`` also on a first global route with the global route stage's
own settings (leaf split, trunk rule, layer adjustments), without its
repair. Skew is the own clock-skew check's figure (latest minus earliest
rising arrival at the register and SRAM clock pins, late derate on all),
slew the own clock-slew check's (every clock-network pin).

Cause
-----

In ``full3_c16`` the slowest clock edges and the skew had one source, the
clock gates. Synthesis gives each enable one ICGx1, wherever its registers
are, and the placer puts it somewhere among them:

- ``u_config/u_active_gate`` and ``u_ring/u_config_gate`` each served
  2,081 registers over 107 um by 83 um, four buffer levels deep.
- The crossbar channel gates, the receive lanes' entry gates, the lookup's
  message gate and the store's row gates served registers on both sides
  of an SRAM bank. Their subtrees crossed the bank on the trunk, and the
  trunk inputs behind them were the pins over 60 ps (124.0 ps at TT on
  ``clkbuf_3_7_0_u_tx/u_txq/g_row[4].row_clk/A``).
- The tree builder takes the gates as sinks of a tree of their own, with
  its stock clustering of 4 gates within 168 um, so gates from opposite
  ends of the block shared a buffer. Gated registers arrived from 355 ps,
  ungated ones up to 456 ps, 101.5 ps of skew at SS on placement
  estimates.

Run tree1_c16
-------------

The registers of every gate are cut into groups on one side of every
bank, within a 30 um box and at most 64 long, and each group gets a copy
of the gate at its centre (``flow/scripts/clock_gate_clones.tcl``). The
252 gates became 625. The gate tree clusters 8 gates within 40 um, with
``-balance_levels``. The tree took 303 s.

The copies loaded their enables, which the placement's repair had never
seen. The worst setup path on placement estimates was the active
configuration's enable, a NAND2x1 driving 64 gate copies::

     64  117.7 1511.5  579.9 1568.0 ^ u_config/_11492_/Y (NAND2x1_ASAP7_75t_L)
   ...
                             -753.0   slack (VIOLATED)

The skew fell only a little: the gated registers now arrived from 292 ps,
the ungated ones up to 382 ps (mean 349 ps against 315 to 341 ps for the
gate families), so the tree builder's balance between its gate tree and
its register tree still left the ungated registers last.

Run tree2_c16
-------------

Three additions to ``tree1_c16``:

- ``repair_design`` right after the copies, which buffered the 7 enable
  nets that broke their slew or capacitance limits (41 buffers)
- ``repair_clock_nets -max_wire_length 60`` after the tree, for the root
  wires from the clock ports to the middle of the sinks (the ring clock's
  read 114.7 ps at SS on placement estimates)
- a latency balance (``flow/scripts/clock_balance.tcl``): every subtree
  whose latest sink is more than 40 ps ahead of the clock's latest sink
  gets BUFx2 stages at its input, as high in the tree as possible, in
  three passes (5, 260 and 145 buffers, the last pass not yet converged)

The tree took 490 s. The worst setup path is still an enable into a gate
copy, now through a buffer tree, at -199.4 ps before repair, because the
copies' clock pins arrive about 136 ps before their registers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``full3_c16``
     - ``tree1_c16``
     - ``tree2_c16``
   * - clock gates
     - 252
     - 625
     - 625
   * - core clock arrivals at SS, placement (ps)
     - 355.0 to 456.5
     - 292 to 382
     - 339.2 to 409.4 (before the third pass)
   * - core clock skew at SS, placement (ps)
     - 101.5
     - 89.5
     - 70.2 (before the third pass)
   * - core clock skew at SS, global routes (ps)
     -
     -
     - 74.1
   * - ring clock skew at SS, global routes (ps)
     -
     -
     - 37.3
   * - clock-network pins over 60 ps at SS, global routes
     -
     -
     - 6 of 23,121 (3 SRAM, 3 register)
   * - clock-network pins over 60 ps at TT, global routes
     - 58 (1 SRAM, 57 buffer inputs)
     -
     - 1 (TX bank 1, 67.6 ps)
   * - global route overflow / extra iterations
     - 0 / 12
     -
     - 0 / 28
   * - setup WNS at SS before repair, global routes (ps)
     - -30.3
     -
     - -220.9
   * - hold WNS at SS / FF before repair, global routes (ps)
     - -31.5 / -47.1
     -
     - -74.5 / -62.0

The ``full3_c16`` figures at global route are those of its run record
(clock pins timed at TT only there). The global route split only 2
leaves at banks, against 9 split and 23 moved in ``full3_c16``.

What followed
-------------

The three SRAM pins over the limit are fed by the last buffer of their
chain, which stood 40 um short of the pin, so the last buffer now stands
at the pin. The three register pins (61.3 ps) hang on one 16-register
leaf, and the leaf clusters now span at most 30 um instead of 40. The
balance runs five passes. Setup and hold before repair are worse than in
``full3_c16``, on the gates' enables, and are left to the tree stage's
repair, whose run time is judged in run ``tree3_c16``. Not checked here:
FF skew (the global-route session had SS, TT and FF loaded, and the
arrivals are the worst over them, which is SS), detailed routing.
