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
