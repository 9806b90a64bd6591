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

**Status: SIGNOFF PASS in run `full5_c16`**, not yet released. The RTL is
frozen at ade1057. In `full5_c16` (flow 34521b7, `runs/full5_c16.rst`)
the sign-off command passed all 28 groups that apply: setup +3.7 ps at SS,
hold +5.9 ps at FF, register clock pins at most 33.8 ps at TT, port skew
28.2 ps against 45.2 ps, the RTL comparison proved, DRC and LVS clean. The
own checks met their targets on the same database, among them the clock
skew budget (52.7 ps at SS, 38.9 ps at FF against 90 ps) and the 60 ps
clock-path limit at every pin (worst 43.0 ps at SS). In the run the slew
check still exited with a miss, because `clock_path_limit` stood in
`signoff/pending` with nothing failing under it; with the row removed
(5a796ff) the check passed on the same database.

That run was not one `make signoff` of one commit: it was started again
from the tree stage for the scan restitch, and twice from the ECO stage for
faults that the installed global router showed (see the record). Two of
the specification's conformance figures are still open: trunk wiring
98.03% on M6/M7 against all of it, and 10.0 um of leaf wiring above M5
against none. So release 1.0 is not made.

## Targets and measured results

| target | required | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, with OCV | 904 ps, setup slack >= 0 | met: sign-off setup slack +3.7 ps at SS, +153.5 at TT, +229.0 at FF in func | `full5_c16`, ade1057 (flow 34521b7), make signoff |
| hold | slack >= 0 | met: +5.9 ps at FF, +16.2 at TT, +24.4 at SS, in both modes | `full5_c16`, make signoff |
| register clock-pin slew at TT | <= 60 ps | met: worst 33.8 ps, 0 of 17,778 pins over | `full5_c16`, make signoff |
| port skew at port registers | as locked | core clock 28.2 ps at SS (at most 45.2 ps), passes at every corner in both modes | `full5_c16`, make signoff |
| clock skew per clock, mode and corner | 90 ps (specification) | met: core clock 52.7 ps at SS and 38.9 ps at FF, ring clock 52.4 and 37.1 ps, both modes | `full5_c16`, own check |
| clock-path transition limit | 60 ps at every clock-network pin | met: worst 43.0 ps at SS, 33.8 at TT, 30.2 at FF, 0 of 23,260 pins over, both modes | `full5_c16`, own check |
| ring clock | 20 ns | met in func | `full5_c16` |
| scan shift | 5 ns | met: setup +741.1 ps at SS, hold +5.9 ps at FF in shift | `full5_c16`, make signoff |
| port budgets (sample 362 ps, lane 407 ps, ring 10 ns) | as locked | in the SDC of both modes; judged within the slack check, which passes | `full5_c16` |
| transmit throughput | <= 2.0 cycles per message | 2.000 (bench run `tx_capacity`); 2.000 at 24 and 32 carriers | sign-off bench, `full5_c16`; `tb/carrier_capacity.py` |
| receive throughput | <= 2.0 cycles per message | 2.000 (bench run `rx_capacity`); 2.000 at 24 and 32 carriers | sign-off bench, `full5_c16`; `tb/carrier_capacity.py` |
| slot fill at line rate | >= 100% | 100.000 (bench run `workload`) | sign-off bench, `full5_c16` |
| bench, gate simulation, mutants, coverage | pass | pass: 16 of 16 bench items, 24 of 24 gate-level runs (synthesized and final netlists), mutants (96.7%, 85.0% in control) and coverage | `full5_c16` |
| equivalence, crossings, LVS, DRC | pass | pass (DRC on 113 of the die's 561 windows, as the command draws them) | `full5_c16` |
| RTL comparison | pass | pass: 288 of 288 outputs, 17,784 of 17,787 registers proved, 3 on 20,000 random cycles | `full5_c16` |
| bench coverage | 90% of lines and branches | 98.7% of lines, 97.8% of branches | `full5_c16`; in CI through `make test` |
| SLVT share | <= 28% of instances | 5.43% of 891,153 instances (9.63% of logic cells) | `full5_c16`, own check |
| static IR drop | <= 2% per rail | 0.96% on VDD (6.71 mV), 0.80% on VSS, workload at the 20 ns ring clock | `full5_c16`, make signoff |
| clock wiring above the last stage on M6/M7 | all | 98.03% of 16,151.2 um (open) | `full5_c16`, own check |
| leaf clock wiring outside M2 to M5 | 0 um | 10.0 um, all M6 on five leaf nets (open) | `full5_c16`, own check |
| block shapes on reserved M6/M7 tracks | 0 | 0 on 1,887 tracks | `full5_c16`, own check |
| padding on cells with five or more signal pins | every instance | 25,347 of 25,347 | `full5_c16`, own check |
| starting utilization | 48% | 47.69% (die 160.92 x 321.84 um, 51,790 um2; core 156.60 x 317.52 um) | `full5_c16`, own check |
| planned size | 85,000 cells at synthesis (the requirements' first estimate was about 50,000) | 84,113 at synthesis, 86,159 after placement (ceiling 170,000) | `synth_first`, `place_c16` |
| scan chains | 16: 13 core chains balanced to within one flop, 3 ring chains | 13 core chains of 1,193 or 1,194 flops, 3 ring chains of 752 or 753, taken leaf by leaf; all 17,778 flops shift in simulation | `full5_c16`, own checks |
| router DRC | 0 | 0 violations after detailed routing and after the ECO | `full5_c16` |

The SRAM figures rest on the abstract, typical-only fakeram model and are
estimates. The planned size was corrected from the requirements' estimate of
50,000 cells to 85,000 at first synthesis: the estimate did not count the
lane FIFOs, the framers, the store and the two configuration copies, which do
not scale with the carrier count (84,113, 87,457 and 89,418 cells at 16, 24
and 32 carriers, run `synth_first`).

## Open items

- One `make signoff` of one commit from an empty build folder to the
  verdict, within 5 hours, has not run yet. The stages of `full5_c16` add
  up to 3 h 50 min with the sign-off line, on a machine with nothing else
  running; earlier runs shared the machine and took up to 7.5 hours.
- Clock layers (`clock_trunk_layers`, `clock_leaf_layers`): trunk wiring
  98.03% of 16,151.2 um on M6/M7 in `full5_c16` (318.3 um off; 98.84%
  after the fenced trunk pass, before the main route repaired the 176
  trunk nets that the pass left in a violation), and 10.0 um of leaf
  wiring on M6, in five hops of 0.5 to 4.4 um.
- The installed global router routes only nets without a wire, and a
  buffer inserted after `repair_timing` crashes its net callback unless it
  has been called once in the session. The ECO now estimates its changed
  nets from placement and routes them globally once they have lost their
  wires (`runs/full5_c16.rst`). Its detailed route still walks the whole
  die: 13 minutes for 8 nets in `full5_c16`.
- Design review of the tree plan: rows T1 (port registers against their
  mean; sign-off's port check reads 28.2 ps against 45.2 ps in `full5_c16`),
  T2 (the worst hold endpoint is a TX bank input whose clock arrives 43 ps
  after its launching register's), T3, T5, T6, T7, T10 and T11 have no fix
  of their own yet; T4 is fixed in part by the scan restitch and T8 by the
  gate-leaf buffers.
- The RTL comparison failed in `full_c16` and in `full3b_c16`, both on a
  loaded machine, each time on the same 36 registers of the receive time
  base and the store, which sit behind registers that carry two names
  (`runs/full3b_c16.rst`). It passed in `full2_c16`, alone on
  `full3b_c16`'s database, and in `full5_c16` (1,398 s, with `patience = 3`
  and the side parts of `make signoff` on three threads).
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
