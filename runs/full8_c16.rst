Run full8_c16: one make signoff of one commit from an empty build folder
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of a6f73d3
(``git clone``, empty build folder, ``HOME`` an empty folder), started at
17:11:38. Beside it ran only a six-thread test of the ECO's mend block
on ``full5_c16``'s ECO database (17:11 to 17:25, during synthesis to
placement) and one-thread reads of ``full5_c16``'s files. RTL ade1057, ``NUM_CARRIERS`` = 16. The
locked limits stood beside the clone, so the sign-off command's lock group
applied. Nothing in the clone was changed while it ran.

A clean run of 4f43675 (``full7_c16``) had been started at 16:27 and was
stopped 43 minutes in, in the trunk pass, once the leaf-mend trial
(``runs/leaf_mend.rst``) had passed, so that the mend could be part of one
run. Its stages to the global route gave the same figure lines as
``full5_c16``.

Stage times
-----------

From ``reports/stage_times.txt`` (seconds)::

   synth 94
   floorplan 6
   pdn 78
   scan 3
   place 228
   cts 532
   global_route 451
   route 4518
   eco 1845
   final 346
   gds 16
   views_ss 83
   views_ff 98
   views_tt 134

That is 8,117 s (2 h 15 min) to the GDS. Each stage up to the route is the
same as in ``full5_c16``: ``synth.v``, ``5_cts.odb`` and ``6_route.odb`` have
the same sha256 as ``full5_c16``'s, and the global route, route and final
stages print the same figure lines. The times are shorter because nothing
else ran: the trunk pass took 24 min 38 s (iteration 0 6 min 56 s, against
11 min 37 s), and the main route 46 min 17 s (71 min), peak 20.0 GB.

Route
-----

The trunk pass again left 426 violations and handed 176 trunk nets to the
main route; the main route went from 25,845 violations after iteration 0
to 0, with no antenna violation::

   figure route setup_ss_wns_ps 9.6
   figure route hold_ss_wns_ps -0.7
   figure route hold_ff_wns_ps 6.4

ECO and leaf mend
-----------------

One round: one hold buffer and 8 nets routed again, 0 violations; the
router's first pass over the die took 9 min 17 s for them::

   figure eco round1_changed_cells 1
   figure eco round1_rerouted_nets 8
   figure eco round1_incremental_seconds 651
   figure eco round1_hold_wns_ps 7.0
   figure eco round1_setup_wns_ps 9.6

The leaf mend (flow/scripts/leaf_mend_session.tcl, 12 threads) then
routed the five leaves with wiring outside M2 to M5 again, held to those
layers; its first pass took 9 min 35 s and the session peaked at 22.2 GB::

   figure leaf_mend leaves 5
   figure leaf_mend outside_um_before 9.95
   figure leaf_mend seconds 680
   figure leaf_mend drc_violations 0
   figure leaf_mend outside_um_after 0.00
   figure leaf_mend open_nets 0
   figure eco leaf_mend_applied 1

The ECO's figures on the extraction of the mended design are those of the
round to 0.1 ps (setup +9.6 ps at SS, hold +7.0 ps at FF). The final
stage's extraction::

   figure final setup_ss_wns_ps 8.1
   figure final hold_ss_wns_ps 24.4
   figure final setup_tt_wns_ps 156.7
   figure final hold_tt_wns_ps 15.4
   figure final setup_ff_wns_ps 226.8
   figure final hold_ff_wns_ps 5.9

The same lines as ``full5_c16``'s final stage.

Own checks
----------

All on ``7_final.odb``, in the sign-off line of ``make signoff``:

- floorplan and scan: PASS; starting utilization 47.69%; 13 core chains of
  1,193 or 1,194 flops and 3 ring chains.
- SLVT: PASS, 5.43% of 891,153 standard-cell instances (9.63% of logic
  cells).
- conformance: PASS with one open row. Reserved-track shapes 0 on 1,887
  tracks; padding 25,347 of 25,347. Leaf wiring above M5: 0.0 um on 2,217
  leaf nets. Trunk wiring 98.03% of 16,151.2 um on M6/M7, 318.3 um off
  (``clock_trunk_layers``, open; runs/trunk_loss.rst).
- clock-path slew: PASS, worst 43.0 ps at SS, 33.8 at TT, 30.2 at FF, 0 of
  23,260 clock-network pins over 60 ps, both modes.
- clock skew: PASS, core clock 52.7 ps at SS and 38.9 ps at FF, ring clock
  52.4 and 37.1 ps, both modes, against 90 ps.
- scan shift: PASS, 16 chains, 17,778 flops.
- reset-X: PASS on the RTL and the synthesized netlist.
- views: pin order, abstract tracks, six SDC read-backs and the Liberty
  read-back PASS.

Sign-off
--------

The sign-off line of ``make signoff`` (the command on eight cores, the
own checks, picture and views beside it on three threads each) ran from
19:26 to 20:03, and ``make signoff`` ended without an error at 20:03:55,
2 h 52 min 17 s after it started. The command ran from 19:26:58 to 20:03:48
(2,210 s)::

   SIGNOFF PASS balta_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

- slack: setup +3.7 ps at SS, +153.5 at TT, +228.5 at FF in ``func``
  (+229.0 at FF in ``full5_c16``; the five mended leaves are the only
  change); hold +5.9 ps at FF, +16.2 at TT, +24.4 at SS in both modes;
  shift setup +741.1 ps at SS.
- clocks: 17,786 clock pins; register clock pins at most 33.8 ps at TT (0 of
  17,778 over 60 ps); port skew 28.2 ps at SS against 45.2 ps (612 port
  registers, worst ``u_tx/u_builder/hold_base[7]``), 24.0 at TT, 22.1 at
  FF; ring port skew 40.0 ps against 1 ns. Clock skew 53.8 ps and latency
  335.0 ps at SS, as the command counts them.
- rtl: 288 of 288 outputs and 17,784 of 17,787 registers proved, 3 on
  random cycles, in 1,214 s.
- drc, lvs: clean (the deck on 113 of the die's 561 windows). IR 0.96% on
  VDD, 0.80% on VSS. Power 64.5 mW at TT on the workload.
- mutants: 30 of 30 (100%) over all modules, 1 proved equivalent; 17 of 20
  (85.0%) in control, 1 proved equivalent, survivors 91, 97 and 110. In
  ``full5_c16`` mutant 15 survived (96.7%), since its equivalence proof
  did not end in time; here it was proved.
- ``runs/signoff.csv`` is from this run (f11b452; only the wire length
  moved, 640,876 to 640,880 um).

The worst paths are those of ``full5_c16``. Setup at SS in ``func``, from
``setup.rpt``::

   Startpoint: txs_carrier[3] (input port clocked by core_clk)
   Endpoint: u_tx/u_builder/hold_base[9]$_DFFE_PP_
   0.3634 ^ u_config/active[205]$_SDFF_PP0_/CLK      (the budget's reference register)
   0.7254 v input external delay                     (362 ps sample budget)
   0.8241 v hold21549/Y (HB4xp67_ASAP7_75t_L)        (+75.2 ps)
   1.1920 v hold21323/Y (HB4xp67_ASAP7_75t_L)        (+78.0 ps)
   1.1921   data arrival time
   0.0037   slack (MET)

What limits it: the input budget counts from the reference register's
clock, the two hold buffers cost 153 ps, and the capture register's clock
arrives 26.7 ps before the reference register's (``runs/full5_c16.rst``).
Hold at FF, the same in ``func`` and ``shift``, from ``hold.rpt``::

   Startpoint: u_tx/u_builder/write_payload[116]$_DFF_P_
   Endpoint: u_tx/u_txq/g_bank[1].u_bank/u_macro
   0.0059   slack (MET)

It is bound by the SRAM's 50 ps input hold, with the bank's clock after the
launching register's (design review row T2). The margin left is 3.7 ps of
setup and 5.9 ps of hold.

Step from the flow's extraction to sign-off
-------------------------------------------

The ECO's last round read setup +9.6 ps at SS and hold +7.0 ps at FF, the
final stage +8.1 and +5.9 ps, and sign-off +3.7 and +5.9 ps. The setup
figure is the same path in all three (``txs_carrier[3]`` to
``u_tx/u_builder/hold_base[9]``). Its data path is 466.7 ps in the ECO's
report and in sign-off's, and the required time is 1,195.8 ps in both;
the whole step is the start of the input budget, which the ECO's session
counts from 357.5 ps and the final stage's from 358.9 ps, and sign-off
from its reference register ``u_config/active[205]`` at 363.4 ps. So on
this path the flow reads setup 5.9 ps (ECO) and 4.4 ps (final stage) better
than sign-off, and hold at FF 1.1 ps better (ECO) or equal (final stage).
The ECO stops at 0 ps of setup and 1 ps of hold on its own extraction,
which this step does not cover: the run passed because the worst path had
9.6 ps there.

The cause, found afterwards on this run's ``7_final.odb`` and
``7_final.spef``: the constraints take each budget's reference register at
the moment they are read, and the flow's sessions read them with SS and FF
loaded together, where sign-off times one corner at a time. Read with SS
and FF, ``constraints/func.sdc`` names
``u_rx/g_lane[0].u_lane/g_byte[15].value[3]$_DFF_P_/CLK`` as the reference
pin of ``txs_carrier[3]``; read with SS alone, as sign-off reads it,
``u_config/active[205]$_SDFF_PP0_/CLK`` (``write_sdc`` of each session, two
threads). The flow's sessions therefore judge the SS port budgets against
another register, whose clock the ECO's session put 5.9 ps before
sign-off's reference register (357.5 against 363.4 ps). A fix
would give the flow's sessions the SS corner's reference registers, or the
ECO a setup floor that covers the step; neither is made.

Release run
-----------

After ``runs/signoff.csv`` from this run was committed (f11b452), the clone
was moved to f11b452, which adds only run records, documents and that file
to a6f73d3, and ``signoff run signoff/balta_frm.toml --release --out
build/signoff/release -j 8`` ran on the same build from 20:05:15 to
20:46:37 (2,482 s), alone on the machine::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS balta_frm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its ``report.json`` carries ``"release": true`` and the same figures as the
run's own sign-off. The release bars do not judge the project's own
conformance figures, so release 1.0 is not signed off while
``clock_trunk_layers`` stays open.

Open after this run
-------------------

- The ECO's setup and hold floors (0 and 1 ps on the flow's extraction) do
  not cover the measured step to sign-off (5.9 ps of setup on the worst
  path, because the flow's two-corner sessions take another reference
  register for the port budgets; 1.1 ps of hold).
- ``clock_trunk_layers``: 98.03% on M6/M7, 318.3 um off, the same as
  ``full5_c16``; what limits it is in ``runs/trunk_loss.rst``.
- The ECO's router passes walk the whole die (9 min 17 s for 8 nets, 9 min
  35 s for the five leaves).
- 2,829 nets carry a cell's name until the final stage renames them, and
  the route and ECO stages' SPEF reads drop their internal nodes
  (STA-1652; counted on ``full5_c16``'s ECO database, whose stages up to the
  route are byte for byte this run's).
