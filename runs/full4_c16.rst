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
