White-box bench: marker count, lookup flags, grant entry and store prepare
=========================================================================

The mutants check of run ``full8_c16`` left three survivors in the control
draw. Each changes a register that no port shows:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 91
     - ``frm_arbiter``, ``grant_entry``
     - the write-cycle condition stuck, so the grant entry loads in every cycle
   * - 97
     - ``frm_lane_rx`` of lane 2, ``run_count``
     - the marker count resets to 1 instead of 0
   * - 110
     - ``frm_rx_lookup``, ``judge_valid``, ``ev_rx_nomatch``, ``ev_rx_range``
     - the three flags lose their reset

The sign-off bench may not reach inside the design, so we wrote an own
bench, ``tb/inside_tb.sv``, with assertions on these registers by
hierarchical reference. ``scripts/inside_sim.py`` builds it with Verilator
on the RTL, or on a patched copy, and runs it from two starts (registers at
zero, and random with seed 7). ``make own-inside`` runs it, and ``make
test`` runs that target after the sign-off command. The RTL was not changed.

Bench
-----

The eight receive lanes run at line rate in the transmit beat pattern, lane
l 45l cycles after lane 0, and keep running through every core reset. Each
group carries 21 messages of four kinds: mapped to a carrier, unmatched,
out of range (a map entry with carrier C + 3, or a ts of D + 2) and idle.
The map is loaded over the ring at 20 ns, with no reference lane, so the
receive time base is aligned. A transmit source sends one beat every two
cycles with the carriers in a fixed rotation.

``rst_n`` is held low for the specification's minimum of four ring periods,
ten times in a run: at power-up, once in mid-traffic, once while every lane
checks candidate markers, six times against the lookup and once at an
arbitrary point. After each reset the bench sends one update (the staged
chain survives a core reset) and waits for all lanes to lock.

The lookup takes a message only in write cycles, so a flag is never high in
two consecutive cycles. A flag that is high in the cycle of the first reset
edge therefore says nothing about its reset, since its next value is 0
anyway. The bench watches the lookup's take and lowers ``rst_n`` so that the
first reset edge finds a message of the chosen kind in SELECT (the flag's
next value is 1), and, in a second set, one cycle earlier (the flag is high
at that edge). The run fails if any of these counts is zero.

.. list-table::
   :header-rows: 1

   * - check
     - assertion
     - rule
   * - ``run_count_reset``
     - every lane's ``run_count`` is 0 after each edge in reset, and stays 0
       while the lane hunts, until the first candidate marker loads 1
     - the RTL's reset value, and the Lane receiver section of the
       specification (HUNT moves to CHECK with ``run_count`` = 1)
   * - ``lookup_flags_reset``
     - ``judge_valid``, ``ev_rx_nomatch`` and ``ev_rx_range`` are low after
       each edge in reset
     - Resets section of the Balta-FRM interface: every message in flight
       is discarded by the reset
   * - ``write_cycle_parity``
     - no write cycle follows a write cycle
     - even cycles write and odd cycles read, and the reset state is the
       odd cycle before n = 5,752
   * - ``grant_entry_write``
     - in every write cycle after the first edge in reset, ``grant_entry``
       equals ``lookup_entry``
     - Grant pipeline section of the specification's transmit path: each
       stage register loads once per pair and holds for two cycles
   * - ``prepare_hold``
     - after the first edge in reset, the store's ``prepare_pair``,
       ``prepare_tick``, ``prepare_delay`` and ``prepare_base`` keep their
       value across every release cycle
     - Store section of the specification's receive path: PREPARE notes
       pair, tick, base and delay in cycle z - 3, a read cycle, and ADDRESS
       reads them in z - 2

Results
-------

All figures are from runs on 846eb52 with this bench in the working tree,
on Verilator 5.046, one build job, at a load average of about 12. The runs
are named after their work folders, ``rtl`` and one per patch.

On the RTL both starts pass::

   zeros    run_count_reset         21360        0
   zeros    lookup_flags_reset        891        0
   zeros    write_cycle_parity      33080        0
   zeros    grant_entry_write       33080        0
   inside: build 37 s, whole run 38 s
   inside: PASS

The stimulus reached what the checks need (zeros start):

.. list-table::
   :header-rows: 1

   * - flag
     - cycles high
     - first reset edges with next value 1
     - first reset edges with the flag high
   * - ``judge_valid``
     - 1,322
     - 1
     - 1
   * - ``ev_rx_nomatch``
     - 20,209
     - 1
     - 1
   * - ``ev_rx_range``
     - 664
     - 2
     - 2

Every lane met one first reset edge with ``run_count`` other than 0 (the
reset while checking), and ``lookup_entry`` changed in 13,788 of the
33,080 write cycles checked. ``ev_rx_nomatch`` is high so often because the
map stays empty for the 45 us of the first ring shift and after every
reset until the update.

.. list-table::
   :header-rows: 1

   * - patch
     - result
     - first failing line
     - run time
   * - none
     - pass
     -
     - 38 s
   * - ``mutant_97_run_count_reset``
     - fail, 2,445 misses in each start
     - ``inside: FAIL cycle 2: lane 2 run_count is 1 after an edge in reset, its reset value is 0``
     - 37 s
   * - ``mutant_110_judge_valid_reset``
     - fail, 4 misses (zeros) and 5 (random)
     - ``inside: FAIL cycle 53508: judge_valid 1 ev_rx_nomatch 0 ev_rx_range 0 after an edge in reset``
     - 35 s
   * - ``grant_entry_write_cycle``
     - fail
     - ``inside: FAIL cycle 96: grant_entry 0, lookup_entry 1 in a write cycle``
     - 31 s
   * - ``write_cycle_reset_high``
     - fail
     - ``inside: FAIL cycle 3: two write cycles in a row``
     - 40 s
   * - ``mutant_91_grant_entry_load``
     - pass
     -
     - 31 s

Mutant 97 fails from the power-up reset on, and every failing line printed
(the first 20) names lane 2. The patch sets the reset value through a
parameter of ``frm_lane_rx`` that only lane 2 sets, as in the mutated
netlist. Mutant 110 fails at exactly the four first
reset edges of the zeros start at which a flag's next value was 1: one for
each flag from the timed resets, and one more for ``ev_rx_range`` from the
reset at an arbitrary point (cycle 65149). The next two lines read::

   inside: FAIL cycle 55398: judge_valid 0 ev_rx_nomatch 1 ev_rx_range 0 after an edge in reset
   inside: FAIL cycle 57296: judge_valid 0 ev_rx_nomatch 0 ev_rx_range 1 after an edge in reset

The random start adds a fifth at cycle 2, from the power-up state.

The last two checks need bad inputs of their own, which are not mutants of
the draw. The grant entry patch loads the register in write cycles instead
of read cycles, and the parity patch resets ``write_cycle`` to 1, so every
cycle in reset is a write cycle. In both runs the design's own lane framer
assertion then stops the simulation as well, for example::

   %Error: frm_lane_tx.sv:218: Assertion failed in inside_tb.dut.u_tx.g_lane[1].u_lane: lane 1: first character more than six cycles after its grant, or no header

Mutant 91 stays unkilled
------------------------

No register value differs under mutant 91 once the design has seen a read
cycle, so no assertion can catch it. ``write_cycle`` resets to 0 and then
loads ``count[0]``, the count resets to 5,751 (odd) and its parity
alternates, so a write cycle is always followed by a read cycle. The bench
asserts this (``write_cycle_parity``). ``lookup_entry`` loads only at the
end of write cycles and ``grant_entry`` at the end of read cycles. In a
write cycle the cycle before was a read cycle, at whose end ``grant_entry``
took ``lookup_entry``, which did not change at that edge. The extra load
that the mutant adds at the end of the write cycle therefore writes the
value that the register already holds. Only the state before the first read
cycle after power-up can differ, where neither register has a reset value.

The bench asserts the invariant that makes the mutant harmless
(``grant_entry_write``) and passes on the 91 patch from both starts.
Mutant 91 stays a survivor. The own bench is not part of the sign-off
configuration, so kills of 97 and 110 here do not change the figures of the
sign-off mutants check, which was not run again.

Mutant 101 and the prepare registers
------------------------------------

The mutants check of runs ``full10_c16`` and ``full11_c16`` left control
mutant 101 alive::

   survivor 101 (control): rtl/frm_store.sv:170: u_rx.u_store.read_cycle stuck at 1 as the condition of 'if (!release_cycle) begin', in the logic of u_rx.u_store.prepare_pair

To see what the stuck input reaches, we elaborated ``frm_store`` alone (at
its default of 24 carriers) with Yosys, using the reader options and
clean-up passes of the mutants check. Line 170 becomes four enable
multiplexers, one per register, each selected by ``read_cycle``. The mutant
sits on the one in front of ``prepare_pair``, so only that register loads in
every cycle, and ``prepare_tick``, ``prepare_delay`` and ``prepare_base``
keep their enable. The patch ``mutant_101_prepare_pair_load`` moves
``prepare_pair`` into a process of its own with no condition. The check's
own mutated netlist was not read.

The release of carrier k in tick T ends its pair in cycle z = 2CT + 2k + 2.
PREPARE notes pair k in z - 3, a read cycle, and ADDRESS reads it in z - 2,
a release cycle, at whose end ``release_pair`` takes it. Under the mutant
the register also loads at the end of ADDRESS and holds k + 1 through READ,
where nothing reads it. The end of READ loads k + 1 anyway, so no port
shows the change, but the register leaves its schedule in every pair.

``prepare_hold`` compares each of the four registers at the falling edge
after a release cycle with its value in that release cycle. Like
``grant_entry_write`` it is armed after the first edge in reset, and the
script fails the run if it made no sample. The bench also counts the read
cycles at whose end ``prepare_pair`` changed and fails if there were none,
so a register that never moves cannot pass.

The figures below are from runs on 996fb3f with the bench changes in the
working tree, in a copy of the tree, on Verilator 5.046 with one build job,
at a load average of 9 to 12. The runs are ``inside``, ``mutant_101`` and
``mutant_91``.

.. list-table::
   :header-rows: 1

   * - patch
     - ``prepare_hold`` samples, failures (each start)
     - result
     - first failing line
     - run time
   * - none (``make own-inside``)
     - 33,080, 0
     - pass
     -
     - 29 s
   * - ``mutant_101_prepare_pair_load``
     - 33,080, 33,080
     - fail
     - ``inside: FAIL cycle 93: prepare_pair went from 12 to 13 at the end of a release cycle``
     - 30 s
   * - ``mutant_91_grant_entry_load``
     - 33,080, 0
     - pass
     -
     - 28 s

On the RTL the other four checks gave the samples of the results above, and
``prepare_pair`` changed at the end of 33,082 read cycles in the zeros start
and 33,083 in the random start. Under the patch every sampled release cycle
fails in both starts, from cycle 93 after the power-up reset, and every
failing line printed names ``prepare_pair``. The other checks pass on it.

The white-box lines of ``own-cases``, with the 101 case after the 110 case,
ran from a makefile that holds exactly those recipe lines, since
``own-cases`` itself needs the placed and CTS databases. All five cases
failed and every ``grep`` found its line, in 160 s. The 97 and 110 cases
gave 33,080 ``prepare_hold`` samples and no failure.

We also ran a patch, not kept in ``tests/cases``, that loads the other three
registers in every cycle, with the print limit raised in a copy of the
bench. ``prepare_base`` failed at all 33,080 samples and ``prepare_delay``
482 times, each from 8 to 0 and none before cycle 49,987. We did not trace
why none came earlier. ``prepare_tick`` never failed. The upcoming tick
changes only in the last cycle of a tick, a read cycle, so a load at the end
of a release cycle writes the value the register already holds. Every
carrier has the same delay in this bench, so a stray delay load shows only
where the upcoming pair is C, which names no carrier and reads a delay of 0.

The own bench is not part of the sign-off configuration, so this kill does
not change the figures of the sign-off mutants check, and 101 stays a
survivor there. That check was not run again.

Findings
--------

- From a random start the design's own assertions fail before the reset
  has acted, because the reset synchronizer can start out of reset::

     %Error: frm_rx_timebase.sv:231: Assertion failed in inside_tb.dut.u_rx.u_timebase: receive time base lost the parity of n

  The bench turns assertions off until the core reset is first seen.
  Verilator applies ``$assertoff`` to the whole bench, not to the scope
  named, and every check of this bench samples after that point.
- Verilator 5.032 (``/usr/bin``) did not build the first version of the
  bench. Its C++ declared no temporary for an increment in an assertion's
  else branch, and it had moved the increment out of that branch. The bench
  now counts misses in a function. It builds and passes on 5.032 and on
  5.046, and 5.032 also fails on the 110 patch.

Not run
-------

- ``make test`` and ``make own-cases`` as a whole were not run. The
  sign-off design check alone (``--only design``) passed with the new bench
  in ``tb/``, 14 of 14 items. ``make own-inside`` and the white-box lines of
  ``own-cases`` ran in a copy of the tree (43 s, and 153 s for the four
  cases with their ``grep`` lines, at a load average of 13 to 15).
- CI was not run. ``make test`` stops at a failing sign-off line, and
  ``own-inside`` then does not run.
- ``own-inside`` is not among the own checks of ``make signoff``.
- For the prepare check, ``make test``, ``make own-cases`` as a whole, CI
  and the sign-off mutants check were not run.
- A time-out of the build or of a run was not provoked. A patch that does
  not apply and a failed build were seen to fail the script.
