Run full3b_c16: the ECO again on full3_c16's routed database
============================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clone of 7cfbdc2, on run
``full3_c16``'s databases up to ``6_route.odb`` (copied in, stamps
renewed; the commits between change only the route stage's thread-count
variable, not its value). RTL ade1057, ``NUM_CARRIERS`` = 16. The run
repeats the ECO with its extraction in a session of its own, so that the
final database keeps the router's patches.

ECO and final stage
-------------------

One round, as in ``full3_c16``: 29 changed cells, 94 neighbours, 323 nets
routed again. The incremental route took 1,869 s and left no violation
and no open net, so the stock schedule was not called. The stage took
2,854 s (4,445 s in ``full3_c16``, whose detailed route walked the whole
die). The stream of the final DEF gave no "Joining path" warning.

.. list-table::
   :header-rows: 1

   * - flow's extraction after the ECO
     - SS
     - FF
   * - setup WNS (ps)
     - +1.9
     - +226.1
   * - hold WNS (ps)
     - +23.5
     - +3.8

Sign-off
--------

SIGNOFF FAIL, with 27 groups passing and one failing::

   SIGNOFF FAIL balta_frm (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, record

Lock is not applicable in a clone beside which the locked limits do not
lie. The record check is not applicable under ``--record``, which wrote
``runs/signoff.csv`` from this run.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - setup +6.3 ps at SS (``txs_carrier[0]`` to
       ``u_tx/u_builder/hold_base[9]``), hold +3.8 ps at FF (a scan input,
       ``u_tx/u_timebase/tick_end`` SI), both modes
   * - clocks
     - PASS: register clock pins at TT worst 47.4 ps (0 of 17,778 over
       60 ps); port skew 40.5 ps at SS against 45.2 ps
   * - drc, lvs
     - PASS: 0 wires missing from the GDS, 0 shorts, 0 opens
   * - ir
     - 0.96% on VDD (6.71 mV), 0.80% on VSS
   * - routing, electrical, power, macros, grid, placement, crossings,
       equiv, structure, bench, gatesim, mutants, coverage, goals, faults
     - PASS
   * - rtl
     - FAIL: 36 of 17,769 registers' next states differ from the RTL

The clocks group passes for the first time: the leaf split of the global
route stage gives every register clock pin at most 47.4 ps at TT, against
31 pins over 60 ps in ``full2_c16``.

RTL comparison
--------------

The comparison failed on the same registers as in ``full_c16``, where it
passed when run again alone on the same database. Its list of points not
proved names them (build/signoff/balta_frm/rtl/points.txt):

- unmatched: ``u_rx.u_timebase.own[0..24]`` and ``realign``,
  ``u_rx.u_store.port_address[2..7]``, ``release_bank[0..1]`` and
  ``g_bank[3].u_bank.enable``
- differs: ``u_rx.u_timebase.offset_phase``
- undecided: ``u_rx.ev_rx_fifo_drop[0..1]``
- no partner in the RTL: ``u_rx.u_store.port_enable[0..3]``,
  ``u_rx.u_timebase.offset_phase[0..5]``
- no partner in the final netlist: ``u_rx.u_timebase.offset_phase[0..5]``,
  ``offset[0]``, ``offset[1]``, ``offset[5]``, ``offset_plus2[0]`` and
  ``u_rx.u_store.g_bank[2..3].u_bank.enable``

Every register named lies in the receive time base or the store, and both
groups sit behind registers that carry two names. In the time base the
RTL holds equal bits twice: ``offset_plus2[0]`` and ``offset_plus4[0]``
equal ``offset[0]``, and ``offset_plus4[1]`` equals ``offset[1]``, because
adding 2 or 4 leaves the low bits alone and the frame wrap subtracts 5,760,
a multiple of 128. Synthesis keeps one flop for each such set. In the store
each bank's ``port_enable`` flop drives the SRAM wrapper's ``enable``
input, and once the hierarchy is flattened both names belong to one net,
so the flop can be read under either (the final netlist names it
``port_enable``, the comparison's reading of the RTL
``g_bank[b].u_bank.enable``). Where the comparison pairs by name it
finds ``offset_phase``, whose next state is taken from ``offset``,
different, and the registers fed from the unpaired ones (the receive count
``own`` and the store's port addresses) follow. Why ``offset[5]`` is among
the unpaired bits was not found.
In ``full2_c16`` the comparison passed on the
same RTL and synthesis. This run shared the machine with another run's
tree and routing stages (load 14 to 24 on 15 cores), as the failing run
of ``full_c16`` did with its own stages. A second run of the group alone
(``signoff run signoff/balta_frm.toml --only rtl -j 3``, with the route
stage of ``full4_c16`` beside it, load about 12) passed on this database::

   PASS  rtl          7 of 7 items passed, 2147 s
           note: not a full proof: 3 of 54733 compare points rest on 20000 random cycles (u_rx.u_lookup.judge_pair[4], u_rx.u_lookup.matched_pair[4], u_rx.u_lookup.message_pair[4])

The same inputs thus gave two outcomes, and the failing run took three
times as long. We take that as the comparison running out of time on the
registers that it has to pair by function, since its tools have time-outs
that the configuration's ``patience`` multiplies. The sign-off
configuration now sets ``patience = 3``. Whether that is enough is known
only once a loaded run passes with it.
