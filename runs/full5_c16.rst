Run full5_c16: the tree plan from an empty build folder
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
build folder, on a machine with nothing else running but the trials named
below. RTL ade1057, ``NUM_CARRIERS`` = 16.

The run started at df4308d (10:52). During synthesis the clone was moved to
7ee18ba (the gate-leaf upsize in the tree stage), which the stages before
the tree do not read. It was stopped 16 minutes into its tree stage, moved
to b301cfc (the scan restitch by clock leaf, ``runs/restitch_trial.rst``)
and started again at 11:19. Make found the stamps of synthesis to
placement unchanged, so every stage from the tree on ran at b301cfc. Those
before it ran at df4308d, and b301cfc changes none of their inputs.

Stage times
-----------

From ``reports/stage_times.txt`` (seconds)::

   synth 169
   floorplan 14
   pdn 153
   scan 4
   place 292
   cts 953

Tree stage
----------

The gate-leaf upsize made 82 tree buffers that drive clock gates BUFx12f.
The restitch cut chain hops between clock nets from 14,015 to 2,804 and
moved 17,548 flops within their chains. Hold repair found 4,691 endpoints
under its 15 ps margin and inserted 1,989 hold buffers (8,064 in
``full4_c16``)::

   figure cts setup_ss_wns_ps -4.3
   figure cts hold_ss_wns_ps 18.9
   figure cts hold_ff_wns_ps 11.8

Global route
------------

One register across a bank was moved to a leaf of its own; no overflow
before or after repair; 4 hold buffers and 284 port buffers; no leaf guide
left over a bank::

   figure global_route setup_ss_wns_ps -12.5
   figure global_route setup_ss_tns_ps -12.5
   figure global_route hold_ff_wns_ps 11.2
   figure global_route clock_leaves_over_banks 0

The one setup miss is the path that limited ``full3b_c16``: from
``txs_carrier[3]`` to ``u_tx/u_builder/hold_base[9]`` D, with two hold
buffers on it (77.1 ps on the input, 79.7 ps at the D pin, which short
paths into the same register also use).

The own clock checks on a copy of ``6_grt.odb`` (global routes)::

   func   ss     core_clk   15528    367.1    415.5     48.4    90.0
   func   ff     core_clk   15528    219.6    255.1     35.5    90.0
   func   ss     ring_clk    2258    366.7    415.8     49.2    90.0
   func   ff     ring_clk    2258    220.0    257.0     37.0    90.0
   CLOCK SKEW CHECK PASS

   func   ss          47.0     60 ps       0   23260  u_rx/u_lookup/u_message_gate/u_icg_clone_5/CLK
   func   tt          37.2     60 ps       0   23260  u_rx/u_lookup/u_message_gate/u_icg_clone_5/CLK
   func   ff          33.2     60 ps       0   23260  u_rx/u_lookup/u_message_gate/u_icg_clone_5/CLK

Shift mode reads the same. The gate-tree leaf that was 62.5 ps at SS in
``full4_c16`` is now 47.0 ps, and no clock-network pin is over 60 ps at any
corner. The slew check still exits with a miss, because
``clock_path_limit`` stands in signoff/pending with nothing failing under
it; the row waits for the routed figures.

Detailed route
--------------

The trunk pass took 1,999 trunk nets and 40,909 fence obstructions. Its
iteration 0 took 11 min 37 s on 12 threads (2 h 5 min of processor time for
17,455 um of wire) and left 3,039 violations, most of them M6 spacing
(942) and M6 and M7 shorts (185 and 149).
The later iterations of the pass::

   iteration        0      1     2     3     4
   violations   3,039    933   764   482   426

   figure route_trunk drc_violations 426
   figure route_trunk unrouted_nets 0
   figure route_trunk nets_left_to_main_route 176

The conformance check on a copy of ``6_trunk.odb`` (trunk nets routed,
nothing else) reads 98.84% of 16,206.1 um on M6/M7 (188.0 um off; 99.02%
and 158.7 um in ``full4_c16``).

The main route (12 threads, peak 20.2 GB) took 71 min and ended with no
violation and no antenna violation::

   [INFO DRT-0199]   Number of violations = 25845.   (iteration 0, 22 min)
   [INFO DRT-0199]   Number of violations = 2187.    (24 min)
   [INFO DRT-0199]   Number of violations = 1167.    (13 min)
   [INFO DRT-0199]   Number of violations = 44.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Iteration 0's violations lie mostly on M2 (eolKeepOut 6,777, recheck
4,203, shorts 2,929) and M3. The stage took 7,140 s: the trunk pass about
43 min, the main route 71, the extraction and reports the rest. On the
flow's extraction::

   figure route setup_ss_wns_ps 9.6
   figure route hold_ss_wns_ps -0.7
   figure route hold_ff_wns_ps 6.4

The own clock-skew check on a copy of ``6_route.odb`` (extracted, one
corner a session), the first routed figure of the tree plan::

   mode   corner clock      sinks   min_ps   max_ps  skew_ps  budget  sram_ps
   func   ss     core_clk   15528    337.3    390.0     52.7    90.0  339.6..368.6
   func   ss     ring_clk    2258    338.4    390.8     52.4    90.0  none
   func   ff     core_clk   15528    201.8    240.7     38.9    90.0  207.1..223.6
   func   ff     ring_clk    2258    204.6    241.7     37.1    90.0  none
   CLOCK SKEW CHECK PASS

Shift mode reads the same.

ECO
---

The first ECO (at b301cfc) stopped 3 minutes in::

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The installed global router routes only nets that have no wire: on a copy
of ``6_route.odb`` it routed no net, and with the wires of 20 nets
destroyed it routed them. The ECO had routed the design globally again to
estimate its changed nets, and its incremental calls rested on those
routes. At c70e2c5 the changed nets are estimated from placement, under
the extracted wires of every other net, and the global router is called
once the changed nets have lost their wires, so that it routes exactly
those. The ECO was started again at 13:55 from ``6_route.odb``, with the
final stage and the sign-off line at c70e2c5 (side parts on three
threads, ab51fc1).

The second attempt (c70e2c5) stopped 10 minutes in, on the first hold
buffer::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# odb::dbITerm::connect(odb::dbNet*)
    ...
    8# rsz::insert_buffer_before_load_cmd(...)

Cut-down sessions on a copy of ``6_route.odb`` showed that a buffer
inserted after ``repair_timing`` crashes so unless the global router has
been called once in the session, even though it routes nothing there, and
that the router then routes a net whose wire was destroyed. The third
attempt (34521b7) calls it once at the start and ran from 14:17.

One round: repair found no setup miss, one endpoint under the 1 ps floor
got a hold buffer of its own, and 8 nets (the changed cell's and its 2
neighbours') were routed again with no violation and no open net. The
incremental route still walks the whole die: its first pass took 13 min
13 s on 12 threads for those 8 nets (55 violations, then 0), 951 s in all::

   figure eco round1_changed_cells 1
   figure eco round1_rerouted_nets 8
   figure eco round1_incremental_seconds 951
   figure eco round1_drc_violations 0
   figure eco round1_hold_wns_ps 7.0
   figure eco round1_setup_wns_ps 9.6

The stage took 1,560 s, the final stage 441 s and the GDS 18 s. The final
stage's extraction at SS, TT and FF::

   figure final setup_ss_wns_ps 8.1
   figure final hold_ss_wns_ps 24.4
   figure final setup_tt_wns_ps 156.7
   figure final hold_tt_wns_ps 15.4
   figure final setup_ff_wns_ps 226.8
   figure final hold_ff_wns_ps 5.9

Time to the GDS, stage by stage, is 11,587 s (3 h 13 min): 632 s to
placement, 953 s for the tree, 843 s for global routing, 7,140 s for the
trunk pass and detailed routing, 1,560 s for the ECO and 459 s for the
final stage and GDS.

The routed picture stopped on ``xvfb-run: No such file or directory``:
this machine had no xvfb until it was installed during the sign-off
command (the README lists it among the tools).

Sign-off
--------

The sign-off line of ``make signoff`` (side parts on three threads) ran
from 14:51 to 15:28. The sign-off command took 2,218 s on eight cores::

   SIGNOFF PASS balta_frm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Lock is not applicable in a clone beside which the locked limits do not
lie; ``signoff lock`` in the project's own checkout compares them. The
record check is not applicable under ``--record``, which wrote
``runs/signoff.csv`` from this run. The RTL comparison passed in 1,398 s
(17,784 of 17,787 registers proved, 3 on 20,000 random cycles, as in the
passing run of ``full3b_c16``'s database), with ``patience = 3`` and the
side parts on three threads.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - setup +3.7 ps at SS, +153.5 at TT, +229.0 at FF in func; shift setup
       +741.1 ps at SS; hold +24.4 ps at SS, +16.2 at TT, +5.9 at FF in
       both modes
   * - clocks
     - register clock pins at TT worst 33.8 ps (0 of 17,778 over 60 ps);
       port skew 28.2 ps at SS against 45.2 ps (612 port registers), ring
       clock 40.0 ps against 1 ns; clock skew 53.8 ps, latency 335.0 ps at
       SS
   * - ir
     - 0.96% on VDD (6.71 mV), 0.80% on VSS
   * - drc, lvs, routing
     - 0 violations, 0 wires missing from the GDS, 0 opens, 0 shorts; the
       deck on 113 of the die's 561 windows, 74,358 markers in 13 rules
       that stock blocks break too not judged
   * - power
     - 64.5 mW at TT on the workload (49.0 mW in the SRAM models)
   * - rtl, equiv, structure, crossings, bench, gatesim, mutants, coverage
     - pass: 288 of 288 outputs and 17,784 of 17,787 registers proved;
       mutants 96.7% (control 85.0%); lines 98.7%, branches 97.8%

Worst paths
~~~~~~~~~~~

Setup at SS in func, +3.7 ps: ``txs_carrier[3]`` to
``u_tx/u_builder/hold_base[9]`` D, the path that limited ``full3b_c16``
too. It starts after the sample port's 362 ps input budget and carries two
hold buffers, one on the input (77.1 ps at SS on global routes) and one at
the D pin, which short paths into the same register also use.

From the sign-off command's setup report (func, SS, ns)::

                    0.0005    0.3634 ^ u_config/active[205]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                              0.3620    0.7254 v input external delay
     1    0.5643    0.0258    0.0752    0.8241 v hold21549/Y (HB4xp67_ASAP7_75t_L)
     ...
     1    0.6234    0.0266    0.0780    1.1920 v hold21323/Y (HB4xp67_ASAP7_75t_L)
                    0.0266    0.0000    1.1921 v u_tx/u_builder/hold_base[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                    0.0251    0.0005    1.2407 ^ u_tx/u_builder/hold_base[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0037   slack (MET)

The input delay counts from a port register's clock at 363.4 ps, and the
capturing register's clock arrives at 336.7 ps, so the path also loses
26.7 ps of clock; the two hold buffers take 153.2 ps.

Hold at FF, +5.9 ps in both modes: ``u_tx/u_builder/write_payload[116]``
to TX bank 1's ``wd_in[116]``. The bank's 50 ps input hold binds, and its
clock pin (0.2225 ns, through a two-buffer chain from the register tree)
arrives 43.3 ps after the launching register's (0.1792 ns, behind a gate
copy): row T2 of the design review, an SRAM pin tapped apart from its
channel registers. The next hold endpoints at FF are the same bank's other
data inputs (+6.7, +7.1 ps). From the hold report (func, FF, ns)::

                    0.0069    0.0004    0.1792 ^ u_tx/u_builder/write_payload[116]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    0.0202    0.0036    0.2848 v u_tx/u_txq/g_bank[1].u_bank/u_macro/wd_in[116] (fakeram_256x128)
                    0.0147    0.0020    0.2225 ^ u_tx/u_txq/g_bank[1].u_bank/u_macro/clk (fakeram_256x128)
                              0.0500    0.2789   library hold time
                                        0.0059   slack (MET)

The shift mode's hold report gives the same path at +5.9 ps.

Own checks
----------

All on ``7_final.odb``, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - PASS: 13 core chains of 1,193 or 1,194 flops, 3 ring chains of 752
       or 753, 17,778 of 17,778 flops in chains
   * - conformance
     - PASS with open rows: 0 shapes on 1,887 reserved tracks, 25,347 of
       25,347 padded; trunk 98.03% of 16,151.2 um on M6/M7 (318.3 um off);
       leaf 10.0 um above M5
   * - SLVT
     - PASS: 5.43% of 891,153 instances (9.63% of logic cells)
   * - clock slew
     - every clock-network pin within 60 ps at every corner and mode: worst
       43.0 ps at SS, 33.8 at TT, 30.2 at FF, 0 of 23,260 over. The check
       exited with a miss, since ``clock_path_limit`` still stood in
       signoff/pending with nothing failing under it. The row was removed
       (5a796ff), and the check run again at that commit on the same
       database passed
   * - clock skew
     - PASS: core clock 52.7 ps at SS and 38.9 ps at FF, ring clock 52.4
       and 37.1 ps, both modes, against 90 ps
   * - scan shift
     - PASS: 16 chains, 17,778 flops, every bit as expected on the
       restitched chains
   * - reset-X
     - PASS on the RTL and on the synthesized netlist

The leaf wiring above M5, read per net with the conformance check's shape
reader in a diagnostic session, is all M6, in hops of 0.5 to 4.4 um on
five leaf nets (4.35 um on ``clknet_1_1__leaf_u_tx/u_txq/g_row[6].row_clk``).

The views passed (pin order, abstract tracks, constraints read back in all
six mode and corner views, Liberty read-back). The routed picture failed
for want of xvfb and was drawn after it was installed (``make route-image``,
same database): ``runs/full5_c16_route.png``.

So ``make signoff`` itself exited non-zero, on the slew check's pending
row and the picture, while every check it runs met its target.

Run time
--------

Stage by stage: 3 h 13 min to the GDS and 37 min for the sign-off line,
3 h 50 min in all. The wall time from the first start at 10:52 to 15:28
was 4 h 36 min, which includes the tree stage stopped after 16 minutes for
the restitch, the two ECO attempts that stopped (3 and 10 minutes) and the
waits between them. No single ``make signoff`` of one commit ran from an
empty folder to the verdict.
