Run full4_c16: the tree plan and the trunk pass
================================================

The first run of the tree plan (gate copies, 40 um repeats, latency
balance, 60 ps clock-path limit) and of the fenced trunk pass through the
flow's own stages, at c569363 with the ECO fix of 7cfbdc2 (252044a on the
merge branch). RTL ade1057, ``NUM_CARRIERS`` = 16. Placement is run
``full3_c16``'s: its databases up to ``4_place.odb`` were copied in and
their stamps renewed, since the commits since change only the thread
counts that the stages read and the platform's leaf-guide report, which
no stage before global routing uses. This is a trial of the stages from
the tree on, not a clean run.

Tree stage
----------

The stage built the same tree as the trial ``tree6_c16`` (setup -174.2 ps
at SS on 229 endpoints before repair, the same balance passes) and ended
in 4,013 s. Its hold repair went through all 14,222 endpoints under the
15 ps margin and stopped by itself::

   [INFO RSZ-0046] Found 14222 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8064 hold buffers.

Runs ``tree3_c16`` to ``tree5_c16`` were stopped because the total
negative slack stood still for thousands of iterations. A probe of the
same repair on ``tree6_c16``'s built tree, with the resizer's debug output
for every endpoint, showed why: past iteration 3,330 the repair works
through endpoints whose slack lies between 0 and the 15 ps margin, one
buffer each, which the total of negative slack does not count. The few
endpoints still below zero (worst -7.3 ps, TNS -36.2 ps) had each had one
buffer and were not taken again.

.. list-table::
   :header-rows: 1

   * - tree stage
     - ``full3_c16`` (stock tree)
     - ``full4_c16``
   * - hold buffers
     - 3,604
     - 8,064
   * - design area after the stage
     - 26,353 um2 (53%)
     - 26,807 um2 (54%)
   * - setup WNS / TNS at SS (ps)
     -
     - -3.9 / -4.7
   * - hold WNS at SS / FF (ps)
     -
     - +25.7 / -5.3

Most of the hold work lies on scan hops: 3,160 of the first 3,600
endpoints that the probe repaired were SI pins. Chains are stitched by
location before the tree exists, so a hop often runs from a gated
register, whose subtree ends early, to a free one (row T4 of the design
review of the tree plan).

Sign-off's equivalence on the tree
----------------------------------

Sign-off's ``equiv``, ``structure`` and ``crossings`` groups were run
(``--only``, in a scratch clone) on the tree stage's database, with the
final stage's renaming of nets that share a cell's name applied first. The
first attempt without it stopped in the netlist reader on
``clock_delay_0``, a balance buffer whose output net has its name, which
the final stage renames (2,655 nets here). With it all three passed::

   PASS  structure    7 of 7 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  crossings    11 of 11 items passed, 129 s

so the 373 copied gates pair with the synthesized netlist.

Global route
------------

The global route stage took 1,291 s. The leaf split found one leaf across
a bank and moved one. Repair then put in 50 hold buffers and 283 port
buffers, with no overflow before or after it.

.. list-table::
   :header-rows: 1

   * - global route
     - ``full3_c16`` (stock tree)
     - ``full4_c16``
   * - setup WNS at SS before / after repair (ps)
     - -30.3 / -20.1
     - -25.8 / +0.3
   * - hold WNS at FF before / after repair (ps)
     - -47.1 / +6.3
     - -3.7 / +1.6
   * - overflow
     - 0
     - 0
   * - design area (um2)
     - 26,451
     - 26,835

The own clock checks, timed on the stored global routes of a copy of
``6_grt.odb`` (one corner a session)::

   func   ss     core_clk   15528    367.3    416.1     48.8    90.0
   func   ff     core_clk   15528    220.6    255.4     34.8    90.0
   func   ss     ring_clk    2258    371.2    415.7     44.5    90.0
   func   ff     ring_clk    2258    221.3    256.9     35.6    90.0
   CLOCK SKEW CHECK PASS

   func   ss          62.5     60 ps       8   23087  u_rx/u_lookup/u_message_gate/u_icg_clone_5/CLK
   func   tt          46.3     60 ps       0   23087  u_rx/u_lookup/u_message_gate/u_icg_clone_5/CLK
   func   ff          38.7     60 ps       0   23087  u_rx/u_lookup/u_message_gate/u_icg_clone_5/CLK

Shift mode reads the same. The skew columns are sinks, earliest and latest
arrival, skew and budget. The eight pins over the clock-path limit at SS
are the gate-tree leaf ``clknet_leaf_55_clk`` that ``tree6_c16`` showed,
a BUFx8 driving seven gates and a dummy load. One receive entry leaf
(``clknet_2_1__leaf_u_rx/g_lane[2].u_lane/g_entry[1].entry_clk_clone_1``)
still has guides lowered onto a bank (FLW-0262), so it may leave M2 to M5
there.

Detailed route
--------------

The route stage starts with the fenced trunk pass, its first run on the
full die: 1,826 trunk nets (921 with the stock tree, more now for the gate
copies, repeaters and balance stages) and 38,150 fence obstructions on M2
to M5. On the shared machine (sign-off of ``full3b_c16`` beside it, load
about 22 on 15 cores) its iteration 0 took 41 minutes and left 2,997
violations, at a peak of 13.8 GB, and iteration 1 had brought them to
1,956 at 60% after 22 minutes.

That first attempt was stopped at 08:14, 70 minutes in, because the
pass's own log file, which the router writes buffered, still showed
iteration 0 at 20%, while the stage's output had moved on. The stage was
started again at 08:15 with nothing changed.

The second attempt ran the pass to its end in 86 minutes (iteration 0 in
about 30, the load falling once the sign-off run beside it ended):

.. list-table::
   :header-rows: 1

   * - trunk pass iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - violations after it
     - 2,997
     - 880
     - 768
     - 478
     - 430

::

   figure route_trunk drc_violations 430
   figure route_trunk unrouted_nets 0
   figure route_trunk nets_left_to_main_route 175

The conformance check on a copy of ``6_trunk.odb`` (trunk nets routed,
nothing else) reads::

   clock_trunk_on_m6_m7: 99.02% of 16184.4 um on 1826 nets above the final stage (2127.7 um of pin access apart)
   clock_trunk_off_m6_m7: 158.7 um

against 94.90% and 880.4 um after the stock route of ``full3_c16``. The
175 nets left in a violation keep their wires and guides, and the main
route repairs them, so the figure after it can differ.

The main route started at 09:42 from ``6_trunk.odb``. Its iteration 0 was
at 80% with 14,449 violations after 38 minutes, beside a CI run, when this
record was last written. The ECO, final stage, own checks and sign-off of
this run have not run yet.
