Own proofs of mutants 91 and 15
===============================

Two mutants of the sign-off mutants check survive because they change no
value that the design can reach, so no bench can kill them:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 91 (control)
     - ``frm_arbiter``, ``grant_entry``
     - the write-cycle condition at line 210 stuck, so the grant entry loads
       in every cycle
   * - 15 (all)
     - ``frm_rx``, ``drop_sum``
     - bit 3 of the A input of the adder that adds lane 5's FIFO drop flag
       stuck at 0

We wrote a SymbiYosys job for each (``formal/mutant_91.sby``,
``formal/mutant_15.sby``) that builds the unit twice, once from ``rtl/``
and once from a copy with the mutant's patch applied and the module
renamed, feeds both the same inputs and proves with k-induction that their
ports are equal. ``make own-mutant-proofs`` runs them. Each job also has a
``fault`` task, the same proof on a bad input, which ``make own-cases`` runs
and must see fail. The RTL was not changed.

Mutant 91
---------

``formal/mutant_91.sv`` holds ``frm_arbiter`` (``u_design``) and the copy
patched with ``tests/cases/mutant_91_grant_entry_load.patch``
(``u_mutant``), both at C = 16. One instance of the design's own
``frm_timebase`` drives ``write_cycle`` into both, so the write and read
cycles alternate as the RTL makes them. The time base's other outputs are
not used. ``group``, ``upcoming_opportunity``, the frame flags,
``cfg_table``, ``cfg_weight`` and ``nonempty`` are free in every cycle,
which is more than the rest of the design can drive.

The proof rests on three assumptions:

.. list-table::
   :header-rows: 1

   * - assumption
     - reason
   * - ``rst`` is high in the first cycle
     - The interface defines the block from the first cycle out of reset
       (Resets section of the Balta-FRM interface). ``write_cycle`` has no
       defined value before the first reset edge.
   * - both copies start from one arbitrary state, with each of the
       arbiter's 22 registers equal in both
     - The mutant is the same netlist with one gate changed, powered up
       once. The list matches the 22 registers that Yosys finds in
       ``frm_arbiter``. A register left out would start free in each copy,
       which only widens the proof.
   * - an index of 168 or more reads the same word of ``cfg_table`` in both
       copies
     - The read is undefined past the table's end. Yosys fills it with x,
       and SymbiYosys makes each x a free value of its own, so the copies
       would read different words. The index can hold such a value only
       from power-up to the first read cycle, since ``grant_slot`` gives 0
       to 167.

No assumption is made on ``write_cycle``. The job asserts that no write
cycle follows a write cycle from the second cycle on
(``write_cycle_parity``, as in the white-box bench), and the proof holds it.

The job asserts that the seven ports (``early``, ``grant_valid``,
``grant_carrier``, ``header_load``, ``header_lane``, ``header_entry``,
``header_idle``) are equal in every cycle, and so are the 17 registers that
are not ports, except ``grant_entry``. The induction needs the register
checks, because every cycle in reset is a read cycle and the lookup
registers then keep whatever the start state of the induction gives them.
``grant_entry`` is left out so that a fault shows first on a port.

The grant schedule is a ROM, which we map to logic (``memory_map``). Kept as
a memory, its contents were free state in the induction step, and ``slot``
differed between the copies.

The ``reach`` task (cover mode) checks that the proof is not empty. The
mutant's ``grant_entry`` differs from the design's in step 1, after a
power-up write cycle in reset, and a header load with entry 1 is reached in
step 5.

Mutant 15
---------

``formal/mutant_15.sv`` holds ``frm_rx`` and a copy patched with
``tests/cases/mutant_15_drop_sum_bit3.patch``, both at C = 16. The patch
writes the mutant as::

   drop_sum = (l == 5 ? drop_sum & 4'b0111 : drop_sum) + 4'(lane_fifo_drop[l]);

The lane receivers, the receive time base, the lookup and the store are read
as black boxes and deleted, so ``lane_fifo_drop`` is free in every cycle.
One assumption gives both copies the same flags. ``drop_sum_equal`` asserts
that the two drop sums are equal in every cycle, with no other assumption,
so it holds for all 256 values of the eight flags. ``fifo_drop_equal``
compares the port ``ev_rx_fifo_drop`` from the second cycle on, with
``rst`` high in the first cycle, because that register powers up free in
each copy.

Results
-------

All runs are on ecafcc1 with these changes in the working tree, in a copy
of the tree, beside a ``make signoff`` on eight cores (load average 10 to
12). Each run is named after its SymbiYosys work folder. The tools were Yosys
0.69+post with ``read_slang``, SymbiYosys 0.68, Yices 2.7.0 and GNU patch
2.8. An smtbmc proof runs its base case and its induction as two solver
processes.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - result
     - depth
     - wall time
   * - ``mutant_91_proof``
     - mutant 91
     - pass, k-induction
     - 4
     - 1 s
   * - ``mutant_91_reach``
     - mutant 91
     - pass, both covers reached (steps 1 and 5)
     - 8
     - 1 s
   * - ``mutant_15_proof``
     - mutant 15
     - pass, k-induction
     - 2
     - under 1 s
   * - ``grant_entry_write_cycle_proof``
     - ``grant_entry_write_cycle.patch``
     - fail, base case, ``header_entry_equal`` in step 3
     - 4
     - 1 s
   * - ``drop_sum_bit2_stuck``
     - ``drop_sum_bit2_stuck.patch``
     - fail, base case, ``drop_sum_equal`` in step 0
     - 2
     - under 1 s

``make own-mutant-proofs`` took 3.4 s. Its logs end::

   SBY 16:43:06 [build/own_checks/mutant_proofs/mutant_91_proof] summary: successful proof by k-induction.
   SBY 16:43:06 [build/own_checks/mutant_proofs/mutant_91_proof] DONE (PASS, rc=0)
   SBY 16:43:08 [build/own_checks/mutant_proofs/mutant_91_reach] DONE (PASS, rc=0)
   SBY 16:43:08 [build/own_checks/mutant_proofs/mutant_15_proof] summary: successful proof by k-induction.
   SBY 16:43:08 [build/own_checks/mutant_proofs/mutant_15_proof] DONE (PASS, rc=0)

The two bad inputs, with the lines that ``own-cases`` looks for::

   SBY 16:43:10 [build/balta_frm/cases/grant_entry_write_cycle_proof] engine_0.basecase: ##   0:00:00  Assert failed in mutant_91: header_entry_equal
   SBY 16:43:10 [build/balta_frm/cases/grant_entry_write_cycle_proof] summary:   failed assertion mutant_91.header_entry_equal at mutant_91.sv:153.5-153.69 step 3
   SBY 16:43:10 [build/balta_frm/cases/grant_entry_write_cycle_proof] DONE (FAIL, rc=2)
   SBY 16:43:10 [build/balta_frm/cases/drop_sum_bit2_stuck] engine_0.basecase: ##   0:00:00  Assert failed in mutant_15: drop_sum_equal
   SBY 16:43:10 [build/balta_frm/cases/drop_sum_bit2_stuck] DONE (FAIL, rc=2)

In the first counterexample the faulty copy keeps its power-up grant entry
through the two read cycles in and after reset, and the write cycle that
follows loads it into ``header_entry``. In the second, lanes 1, 2, 3, 4 and 6 drop. The
design's sum is 5 and the faulty copy's is 1.

What the assumptions carry
--------------------------

We ran variants of the jobs once, from copies outside the tree. None is
kept.

.. list-table::
   :header-rows: 1

   * - variant
     - result
   * - induction depth 1, 2 and 3
     - depth 1 undecided (induction fails on ``header_entry_equal``), 2 and
       3 pass
   * - no reset in the first cycle
     - fail, ``write_cycle_parity`` in step 1. With that check taken out,
       ``header_entry_equal`` fails in step 2 with ``header_load`` high. The
       time base powers up in a write cycle, in which the mutant loads a
       ``lookup_entry`` that differs from its power-up ``grant_entry``, and
       the next cycle writes again and passes it to ``header_entry``
   * - each copy's registers start free
     - fail in step 0 of the base case, ``grant_valid_equal``,
       ``grant_carrier_equal`` and three register checks, as for any two
       copies
   * - no shared word past the table's end
     - fail, ``lookup_carrier_same`` in step 1
   * - ``write_cycle`` a free input, no write cycle after a write cycle
       assumed from the second cycle on
     - pass (depth 12, 5 s)
   * - ``write_cycle`` a free input with no assumption
     - fail, ``header_entry_equal`` in step 2
   * - C = 24
     - proof passes, fault case fails
   * - mutant 15 at the adder of each lane 0 to 7
     - all eight pass, since no partial sum of up to seven flags reaches 8
   * - mutant 15 without the shared flags
     - fail, ``drop_sum_equal``

The fifth row is the proof with the alternation of ``write_cycle`` taken as
an assumption instead of from the time base. It passes too.

Open points
-----------

- The proof of 91 starts in reset. With ``rst`` free before a first reset
  and the ports compared only after a reset edge, BMC found
  ``header_entry`` different in the read cycle after the edge, with
  ``header_load`` low in both copies. Comparing ``header_entry`` only while
  ``header_load`` is high, BMC found no difference in 8 steps (61 s), but
  the induction did not close, and that variant is not kept. We read
  ``frm_xbar`` and ``frm_lane_tx``, which use ``header_entry`` only
  together with ``header_load``. That was not proven.
- The proofs compare the units' ports. That equal ports of
  ``frm_arbiter`` and ``frm_rx`` give equal ports of ``balta_frm`` follows
  because nothing else changes, and was not proven on the block.
- The mutants are written as RTL patches after the check's descriptions.
  The check's mutated netlist was not read. The lane of mutant 15 is the
  one traced in the bench closure record, and every lane passes anyway.
- ``make own-cases`` as a whole was not run, because it needs the placed
  and tree databases and ``make signoff`` was running in the checkout. Its
  two new lines ran from a makefile that holds exactly those lines, in the
  copy of the tree, in 1.9 s, and both ``grep`` lines found their line.
- A time-out was not provoked. Each job sets ``timeout 240``, and
  SymbiYosys then ends with TIMEOUT and a nonzero status, as it does for an
  undecided proof (seen at depth 1, status 4) and for a patch that does not
  apply (status 16). With ``sby`` missing from the path,
  ``own-mutant-proofs`` failed (``make: sby: No such file or directory``)
  and the case lines failed at their ``grep``.
- ``own-mutant-proofs`` is not run by ``make test``, ``make signoff`` or
  CI. The proofs do not change the figures of the sign-off mutants check,
  in which 91 and 15 stay survivors unless its own equivalence proof ends
  in time.
