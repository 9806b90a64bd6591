Leaf mend: leaves routed again on M2 to M5 only
===============================================

The specification keeps the leaf clock nets on M2 to M5. On ``full5_c16``'s
final database the conformance check read 10.0 um of leaf wiring above M5,
all of it M6 on five leaf nets, where the detailed router had left the
leaves' lowered guides (the guides are moved to M2 to M5 after global
routing, and the router keeps to a guide only by cost). With the lowered
guides, runs before the mend left 41.4 um (``full3b_c16``), and with the
leaf split at banks and the tree plan 10.0 um (``full5_c16``).

Trial
-----

``runs/trials/leaf_m5_trial.tcl`` took ``full5_c16``'s ``6_eco.odb``, found
every leaf with wiring outside M2 to M5 by the conformance check's own wire
reading, removed those leaves' wires and routed them again with the router
held to M2 to M5, in the ECO's incremental steps
(``flow/scripts/eco_route.tcl``), on four threads. Two things had to be
found first:

- The installed router refuses ``detailed_route -top_routing_layer``
  (DRT-0510, "deprecated, use set_routing_layers"). With
  ``set_routing_layers -signal M2-M5 -clock M2-M5`` it stopped at the first
  routed net whose guide lies on M6 (DRT-0155, ``u_ring/_1027_``), since
  every net keeps its guides from the global route stage.
- So the trial takes the guides of every other net away for the mend
  (935,944 guides) and gives them back afterwards, as the route stage's
  trunk pass does.

Its figures::

   figure trial_leaf nets_to_mend 5
   figure trial_leaf upper_um_before 9.95
   figure trial_leaf route_seconds 1798
   figure trial_leaf drc_violations 0
   figure trial_leaf upper_um_after 0.00
   figure trial_leaf other_nets_changed 0

The five leaves were ``clknet_1_1__leaf_u_tx/u_txq/g_row[6].row_clk``
(4.35 um), ``clknet_1_0__leaf_u_tx/u_txq/g_row[4].row_clk_clone_2``
(2.58), ``clknet_1_0__leaf_u_tx/u_txq/g_row[9].row_clk`` (1.52),
``clknet_1_0__leaf_u_rx/u_store/g_row[13].row_clk_clone_1`` (0.99) and
``clknet_leaf_92_clk_regs`` (0.51). After the mend each is joined (the
ECO's open-net test) and has nothing outside M2 to M5. Every other net's
wire, compared shape for shape before and after, is unchanged. The
router's first iteration, which opens every window of the die, took most
of the 30 minutes and left 26 violations; the first repair step cleared
them in 45 s. The session's peak memory was 18.5 GB.

In the flow
-----------

Since a6f73d3 the ECO stage ends with the same mend in a session of its
own (``flow/scripts/leaf_mend_session.tcl``), on the route stage's twelve
threads. The session measures the leaves independently of the check, by
the flow's own leaf test (``clock_net_is_leaf``), and stops without
writing a database if a leaf stays outside M2 to M5, open or in a
violation. The ECO then keeps its unmended database with warning FLW 262,
and the conformance check reports the leaves. When the mend succeeds, the
ECO extracts the mended design in a session of its own and reports its
figures from that extraction. signoff/pending no longer lists
``clock_leaf_layers``.

Before the run reached its ECO, the ECO's new block (from ``# LEAF MEND``
to ``# REPORTS`` of ``flow/stages/eco.tcl``) was run alone in a six-thread
session on ``full5_c16``'s ECO database and SPEF: the mend took 653 s and
gave the trial's figures, and the stage's figures on the mended extraction
were those of the round (setup +9.6 ps at SS, hold +7.0 ps at FF). In run
``full8_c16`` the mend took 680 s on twelve threads (first pass 9 min 35 s,
peak 22.2 GB) and left 0.00 um outside M2 to M5, and the conformance check
on the final database read 0.0 um on 2,217 leaves (``runs/full8_c16.rst``).
The fallback, in which the ECO keeps the unmended database with FLW 262,
has not been seen to run.
