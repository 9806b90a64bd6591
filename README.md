# Balta-FRM

Balta-FRM is the fronthaul IQ message framer of a fiber-link repeater chip. It
takes 128-bit IQ payload beats with a carrier tag, queues them per carrier in
four 256x128 SRAMs, and frames them as 19-byte messages with K28.5 and K28.7
markers on eight 12.288 Gb/s 8b/10b lanes. On receive it locks to each lane,
parses the messages, maps their addresses to carriers, and releases each
payload from four more SRAMs a programmed number of ticks after its
timestamp. A daisy-chained register ring on its own 50 MHz clock loads the
slot table, weights, delays and address map and reads back the status
counters. The block is one flat level, `balta_frm`, on ASAP7 at 1.10592 GHz
(904 ps), with full scan and clock gating, built for `NUM_CARRIERS` = 16.

<img src="runs/full5_c16_route.png" width="150" alt="routed layout">

The picture is the routed design of run `full5_c16` (supply nets hidden): the
transmit banks along the north edge, the receive banks along the south edge,
both rows against the east edge, and the lanes' logic along the west edge.

**Status: not signed off.** The RTL is frozen at ade1057. The last verdict
of the sign-off command is that of run `full3b_c16` (7cfbdc2, the ECO
repeated on `full3_c16`'s routed database): SIGNOFF FAIL, with 27 groups
passing and only the RTL comparison failing, on 36 registers of the
receive time base and the store that sit behind registers with two names
(`runs/full3b_c16.rst`). It is the miss that `full_c16` showed once, and
again the group passed when run alone on the same database. The clocks group passes for the first time
(register clock pins at most 47.4 ps at TT, port skew 40.5 ps at SS
against 45.2 ps), and DRC and LVS are clean now that the ECO extracts in
a session of its own. The own clock-skew check still fails that run's
stock tree (159.5 ps at SS against 90 ps).

The tree plan (clock gates copied beside their registers, latency balance,
60 ps clock-path limit) and the fenced trunk pass are now in the flow. Run
`full4_c16` took them through the tree and global route stages: core clock
skew 48.8 ps at SS and 34.8 ps at FF on global routes, setup +0.3 ps at SS
and hold +1.6 ps at FF, no overflow (`runs/full4_c16.rst`). Its detailed
routing was under way when this was written. Open items stand in
`signoff/pending` and below.

## Targets and measured results

| target | required | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, with OCV | 904 ps, setup slack >= 0 | met: sign-off setup slack +6.3 ps at SS, +154.5 at TT, +228.7 at FF in func | `full3b_c16`, ade1057 (flow 7cfbdc2), make signoff |
| hold | slack >= 0 | met: +3.8 ps at FF, +10.8 at TT, +21.9 at SS, in both modes | `full3b_c16`, make signoff |
| register clock-pin slew at TT | <= 60 ps | met: worst 47.4 ps, 0 of 17,778 pins over | `full3b_c16`, make signoff |
| port skew at port registers | as locked | core clock 40.5 ps at SS (at most 45.2 ps), passes at every corner in both modes | `full3b_c16`, make signoff |
| clock skew per clock, mode and corner | 90 ps (specification) | 159.5 ps at SS, 110.6 ps at FF on the stock tree (open); 48.8 and 34.8 ps with the tree plan on global routes | `full3b_c16` own check; `full4_c16` at global route |
| clock-path transition limit | 60 ps at every clock-network pin | 8 of 23,087 pins over at SS, none at TT or FF, on global routes (open) | `full4_c16` at global route |
| ring clock | 20 ns | met in func | `full3b_c16` |
| scan shift | 5 ns | met: setup +737.6 ps at SS, hold +3.8 ps at FF in shift | `full3b_c16`, make signoff |
| port budgets (sample 362 ps, lane 407 ps, ring 10 ns) | as locked | in the SDC of both modes; judged within the slack check, which passes | `full3b_c16` |
| transmit throughput | <= 2.0 cycles per message | 2.000 (bench run `tx_capacity`); 2.000 at 24 and 32 carriers | sign-off bench, `full3b_c16`; `tb/carrier_capacity.py` |
| receive throughput | <= 2.0 cycles per message | 2.000 (bench run `rx_capacity`); 2.000 at 24 and 32 carriers | sign-off bench, `full3b_c16`; `tb/carrier_capacity.py` |
| slot fill at line rate | >= 100% | 100.000 (bench run `workload`) | sign-off bench, `full3b_c16` |
| bench, gate simulation, mutants, coverage | pass | pass: 16 of 16 bench items, 24 of 24 gate-level runs (synthesized and final netlists), mutants (96.7%, 85.0% in control) and coverage | `full3b_c16` |
| equivalence, crossings, LVS, DRC | pass | pass (DRC on 113 of the die's 561 windows, as the command draws them) | `full3b_c16` |
| RTL comparison | pass | fail: 36 of 17,769 registers (open; passed in `full2_c16`) | `full3b_c16` |
| bench coverage | 90% of lines and branches | 98.7% of lines, 97.8% of branches | `full3b_c16`; in CI through `make test` |
| SLVT share | <= 28% of instances | 4.96% of 882,139 instances (8.81% of logic cells) | `full3b_c16`, own check |
| static IR drop | <= 2% per rail | 0.96% on VDD (6.71 mV), 0.80% on VSS, workload at the 20 ns ring clock | `full3b_c16`, make signoff |
| clock wiring above the last stage on M6/M7 | all | 94.90% of 17,274.1 um (open) | `full3b_c16`, own check |
| leaf clock wiring outside M2 to M5 | 0 um | 41.4 um (open) | `full3b_c16`, own check |
| block shapes on reserved M6/M7 tracks | 0 | 0 on 1,887 tracks | `full3b_c16`, own check |
| padding on cells with five or more signal pins | every instance | 25,347 of 25,347 | `full3b_c16`, own check |
| starting utilization | 48% | 47.69% (die 160.92 x 321.84 um, 51,790 um2; core 156.60 x 317.52 um) | `full3b_c16`, own check |
| planned size | 85,000 cells at synthesis (the requirements' first estimate was about 50,000) | 84,113 at synthesis, 86,159 after placement (ceiling 170,000) | `synth_first`, `place_c16` |
| scan chains | 16: 13 core chains balanced to within one flop, 3 ring chains | 13 core chains of 1,193 or 1,194 flops, 3 ring chains of 752 or 753; all 17,778 flops shift in simulation | `full3b_c16`, own checks |
| router DRC | 0 | 0 violations after detailed routing and after the ECO | `full3b_c16` |

The SRAM figures rest on the abstract, typical-only fakeram model and are
estimates. The planned size was corrected from the requirements' estimate of
50,000 cells to 85,000 at first synthesis: the estimate did not count the
lane FIFOs, the framers, the store and the two configuration copies, which do
not scale with the carrier count (84,113, 87,457 and 89,418 cells at 16, 24
and 32 carriers, run `synth_first`).

## Open items

- Clocks (sign-off, open in `full2_c16`): 31 register clock pins over
  60 ps at TT. ASAP7 routes M2, M4 and M6 east to west, and an SRAM blocks
  M1 to M4, so a leaf net kept to M2 to M5 cannot cross a bank and goes
  round its end (`runs/full_c16.rst`, `runs/full2_c16.rst`). The global
  route stage (af517f2) and the ECO stage now give registers across a bank,
  or beyond 60 um, a leaf buffer of their own; in `full3_c16` no register
  clock pin is over after detailed routing. Its sign-off verdict is not in.
- Reserved tracks: the conformance check once took the layer after every
  via to be the via's top layer. Wires that extraction has ordered into one
  tree (as the ECO stage writes them) run down through vias too, so the
  check read 4,652 M6 shapes of `full3_c16` as M7 ones on reserved tracks.
  With each shape's layer read from the path iterator (342af2d) the count
  is 0, and the ECO changed the wiring of 281 nets only, `clk` and
  `ring_clk` not among them.
- Clock skew (own check): the stock tree of `full3_c16` spread the core
  clock over 159.6 ps at SS and 110.6 ps at FF on its routed extraction,
  against the 90 ps budget. The tree plan gives 48.8 ps and 34.8 ps on the
  global routes of `full4_c16` (ring clock 44.5 and 35.6 ps). It is not yet
  measured after detailed routing. Its tree stage takes 67 minutes and puts
  in 8,064 hold buffers, most of them on scan hops from gated registers to
  free ones, since chains are stitched before the tree exists (row T4 of
  the design review).
- Clock-path transition limit (`clock_path_limit`): both modes' SDC now
  hold every clock-network pin to 60 ps. On the global routes of
  `full4_c16`, 8 of 23,087 pins are over at SS and none at TT or FF, all on
  one gate-tree leaf (`clknet_leaf_55_clk`, worst 62.5 ps at
  `u_rx/u_lookup/u_message_gate/u_icg_clone_5/CLK`). The stock tree of
  `full3_c16` had 130 over at SS and 47 at TT after detailed routing.
- Clock layers (`clock_trunk_layers`, `clock_leaf_layers`): in
  `full3_c16` 880.4 um of 17,274.1 um of trunk wiring is off M6/M7
  (94.90% on them) and 41.4 um of leaf wiring is above M5. The route stage
  now routes the trunk first in a fenced pass of its own, which kept 99.41%
  on M6/M7 in a window trial (`runs/trunk_layers.rst`); `full4_c16` is its
  first run on the full die.
- The ECO's detailed route is incremental (`runs/eco_route.rst`): in
  `full3b_c16` it routed the round's 323 nets in 31 minutes with no
  violation and no open net, and the whole stage took 48 minutes against
  74 in `full3_c16`.
- The RTL comparison failed in `full_c16` (once, then passed alone on the
  same database), passed in `full2_c16`, and failed again in `full3b_c16`,
  each time on the same 36 registers of the receive time base and the
  store. Both failing runs shared the machine with other stages. The
  registers behind them carry two names: equal low bits of the offset
  held twice in the RTL and kept once by synthesis, and the store's port
  enables, which are also the SRAM wrappers' enable inputs once the
  hierarchy is flattened (`runs/full3b_c16.rst`). Run again alone on the
  same database it passed, in 2,147 s against 6,537 s, so the sign-off
  configuration now gives its tools three times the stock time-outs
  (`patience = 3`). No loaded run has passed with it yet.
- Four mutants survive the bench. Each changes nothing that a port can show:
  bit 3 of the receive FIFO drop sum (eight drops in one cycle cannot occur),
  two registers that load in a cycle in which nothing reads them
  (`frm_arbiter` grant entry, `frm_store` pair select), and the reset value
  of a lane's marker count, which is loaded before it is read. The drop sum
  and grant entry mutants change no signal at all, and an assertion on the
  pair select or the marker count would need a bench that reaches inside the
  design, which sign-off refuses (`runs/bench_closure.rst`).
- The kit has no antenna rules, so the antenna checks judge nothing.

## Running

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/balta_frm.toml --only lock,design,bench,mutants,coverage`.
`.ci/run` also takes the flow through placement (`make place`), runs
`signoff run --early` on the placed database (`make early`) and holds it to
the floorplan and scan targets (`make check`).

Other targets: `make synth`, `platform`, `floorplan`, `pdn`, `place`,
`image`, `cts`, `route`, `eco`, `final` (fill, final database, DEF and
GDS), and `make model`, which runs the two Murphi protocol models (outside
CI). Each stage saves its database and reruns only when the content of its
inputs changes.

`make signoff` builds every stage to the GDS, then runs
`signoff run signoff/balta_frm.toml` (every group, both modes, SS, TT and FF),
the project's own checks, the routed picture and the hand-off views side by
side, and fails if any of them fails. `make signoff SIGNOFF_FLAGS=--record`
also renews `runs/signoff.csv`. In run `full5_c16`, with nothing else on
the 15 cores, the stages took 3 h 13 min to the GDS: 11 min to placement,
16 for the tree, 14 for global routing, 119 for the trunk pass and
detailed routing, 26 for the ECO and 8 for the final stage and GDS. The
sign-off command then runs on eight cores, with the own checks, the
picture and the views beside it on three threads each. The block is one flat level, so the command's timing is
already flat and no separate flat-timing script is needed. The own checks, each also a
target of its own:

| target | check |
| --- | --- |
| `own-floorplan` | utilization at the start of placement, macro rows and keep-outs, pin sides and the west pin order against `flow/pins/west_order.txt`, routing layers, scan chains |
| `own-conformance` | clock wiring above the last stage on M6/M7, no block shape on a reserved M6/M7 track, padding on every cell with five or more signal pins |
| `own-slvt` | SLVT share, at most 28% of standard-cell instances |
| `own-clock-slew` | slew at every clock-network pin, at every corner and mode, against the SDC's clock-path transition limit |
| `own-scan-shift` | a pattern shifted through all 16 chains of the final netlist (Icarus, the kit's cell models) |
| `own-reset-x` | a four-state Icarus simulation of the RTL and of the synthesized netlist in which no control output is unknown after reset |

`make own-cases` runs each own check on its bad input from `tests/cases/`
and fails if one of them passes.

`build/` is the output folder. It may be a plain folder or a link.

## Tools

- `signoff`, the machine's sign-off command, which judges the design
- OpenROAD and OpenROAD-flow-scripts (synthesis), Yosys with read_slang
- Verilator (the bench), Icarus Verilog
- KLayout (pictures, GDS), xvfb for pictures
- rumur (Debian package) for `make model`
- Python 3 with NumPy for the reference model

## Contents

- `rtl/`: the RTL, one module per file; `rtl/frm_schedule_pkg.sv` is generated by `scripts/grant_schedule.py`
- `tb/`: the self-checking testbench, twelve runs
- `model/`: the Python reference model, its vector generator, and the Murphi models
- `constraints/`: `func.sdc` and `shift.sdc`
- `flow/`: synthesis settings, the restricted-kit builder, stages and scripts
- `scripts/`: the grant schedule generator, pin order writer and the project's own checks
- `signoff/`: the sign-off configuration, the locked limits and the open items
- `doc/`: the specification (`spec.rst`), interface, design review, floorplan and integration notes
- `runs/`: the run table and the records of decisive runs
