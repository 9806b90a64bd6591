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

<img src="runs/full13_c16_route.png" width="150" alt="routed layout">

The picture is the routed design of run `full13_c16` (supply nets hidden): the
transmit banks along the north edge, the receive banks along the south edge,
both rows against the east edge, and the lanes' logic along the west edge.

**Status: release 1.0 (commit c56edf5, run `full13_c16`) is not signed
off. The sign-off command passes, in `make signoff` and in its release
run, but two requirements stay open: trunk clock wiring on M6/M7 is
99.54% against all of it (`clock_trunk_layers`, 75.8 um off), and
`scan_en` is timed in no signed-off layout (`scan_en_timing`).** Release
1.0 is built from the best routed database, that of run `full13_c16`
(`runs/full13_c16.rst`), one `make signoff` of c8ed670 (RTL ade1057) in a fresh clone with an empty
HOME. Its stages up to the route were taken by content from run
`full12_c16`, which built them from an empty build folder, and the ECO,
final stage, views and sign-off ran again. It gave `SIGNOFF PASS
balta_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
record`, with setup +3.4 ps at SS and hold +6.4 ps at FF, and every own
check passed. With the clone at c56edf5, which adds the run's records
and changes no flow file, `signoff run signoff/balta_frm.toml --release`
passed on the same build (`SIGNOFF PASS balta_frm: 30 passed; not
applicable: frozen, antenna, rebuilt, levels`). Run `full14_c16`
(`runs/full14_c16.rst`) then ran `make signoff` of c56edf5 in a fresh clone
with an empty build folder and an empty HOME, in 5 h 28 min. It gave SIGNOFF
PASS with the same figures, every own check passed, and its final DEF has
the same sha256 as `full13_c16`'s.

**Release 1.0 did not time `scan_en`.** Its constraints held the enable at
0 in `func` and at 1 in `shift`, and the flow cut its setup paths, so no
check covered its paths to the scan flops' SE pins and the clock gates'
test enables, although the specification gives it a 452 ps budget in
`func`. The constraints on main from commit 08db264 time it: against the
core clock with the 452 ps inside budget at the core domain's scan flops and
clock gates, and against the ring clock at the ring domain's, as
`scan_in[15:13]` are: 18,403 enable pins in all, 17,778 flops and 625 gates
with their copies. The flow of a687841 builds the enable a tree of its
own for that budget (`runs/scan_enable_timing.rst`). No layout of these
constraints has reached sign-off, so release 1.0 (c56edf5, run
`full13_c16`) stays the last signed-off layout, the miss stands in
`signoff/pending` as `scan_en_timing` with the routed figures of run
`full18_c16`, and the other figures below are release 1.0's and say
nothing of `scan_en`.

The route stage splits the trunk pass by tree-level parity and repairs
what the two passes leave, and the ECO then mends the trunk nets still off
M6/M7 in three fenced sessions. Together they took the trunk figure from
98.03% (318.3 um off M6/M7 in `full8_c16`) to 99.38% (103.8 um,
`full12_c16`) and 99.54% (75.8 um). The open item `clock_trunk_layers` in
`signoff/pending` names six attempts (`runs/trunk_loss.rst`,
`runs/trunk_parity.rst`, `runs/trunk_openings.rst`,
`runs/trunk_mend.rst`). The command's release bars do not judge it, the
project's conformance check does. The targets below give `full13_c16`'s
figures.

Every ECO script in the tree is a step of `make eco` and runs with the flow
at every commit: the hold mend (`flow/scripts/mend_hold.tcl`), the windowed
ECO route (`flow/scripts/eco_route.tcl`), the leaf mend
(`flow/scripts/leaf_mend_session.tcl`) and the trunk mend
(`flow/scripts/trunk_mend_session.tcl`). No ECO or metal patch is kept
outside the flow. Whether the layout of these constraints needs the leaf
and trunk mends is known only once an ECO stage has run on it.

## Targets and measured results

| target | required | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, with OCV | 904 ps, setup slack >= 0 | met: sign-off setup slack +3.4 ps at SS, +152.5 at TT, +226.9 at FF in func | `full13_c16`, c8ed670 (RTL ade1057), make signoff |
| hold | slack >= 0 | met: +6.4 ps at FF, +15.6 at TT, +20.7 at SS, in both modes | `full13_c16`, make signoff |
| register clock-pin slew at TT | <= 60 ps | met: worst 33.0 ps, 0 of 17,778 pins over | `full13_c16`, make signoff |
| port skew at port registers | as locked | core clock 29.0 ps at SS (at most 45.2 ps), passes at every corner in both modes | `full13_c16`, make signoff |
| clock skew per clock, mode and corner | 90 ps (specification) | met: core clock 53.0 ps at SS and 40.1 ps at FF, ring clock 53.2 and 37.6 ps, both modes | `full13_c16`, own check |
| clock-path transition limit | 60 ps at every clock-network pin | met: worst 45.2 ps at SS, 34.4 at TT, 31.5 at FF, 0 of 23,260 pins over, both modes | `full13_c16`, own check |
| ring clock | 20 ns | met in func | `full13_c16` |
| scan shift | 5 ns | met: setup +741.3 ps at SS, hold +6.4 ps at FF in shift | `full13_c16`, make signoff |
| port budgets (sample 362 ps, lane 407 ps, ring 10 ns) | as locked | in the SDC of both modes; judged within the slack check, which passes | `full13_c16` |
| `scan_en` to every scan flop and clock gate in `func` | 452 ps inside budget, setup and hold | open (`scan_en_timing`), not signed off: release 1.0, the last signed-off layout, held `scan_en` constant and times none of these paths, and no layout of the constraints from 08db264 has reached sign-off. Best figures, the routed database of `full18_c16` (4751992, flow a687841) with the route stage's extraction, one corner a session: setup +9.9 ps at SS (a clock gate's test enable) and +146.9 ps at FF, hold +58.3 ps at SS and +36.7 ps at FF | `full18_c16` route stage, `runs/scan_enable_timing.rst` |
| transmit throughput | <= 2.0 cycles per message | 2.000 (bench run `tx_capacity`); 2.000 at 24 and 32 carriers | sign-off bench, `full13_c16`; `tb/carrier_capacity.py` |
| receive throughput | <= 2.0 cycles per message | 2.000 (bench run `rx_capacity`); 2.000 at 24 and 32 carriers | sign-off bench, `full13_c16`; `tb/carrier_capacity.py` |
| slot fill at line rate | >= 100% | 100.000 (bench run `workload`) | sign-off bench, `full13_c16` |
| bench, gate simulation, mutants, coverage | pass | pass: 16 of 16 bench items, 24 of 24 gate-level runs (synthesized and final netlists), mutants (100%, 85.0% in control) and coverage | `full13_c16` |
| equivalence, crossings, LVS, DRC | pass | pass (DRC on 113 of the die's 561 windows, as the command draws them) | `full13_c16` |
| RTL comparison | pass | pass: 288 of 288 outputs, 17,784 of 17,787 registers proved, 3 compare points on 64 random runs of 20,000 cycles | `full13_c16` |
| bench coverage | 90% of lines and branches | 98.7% of lines, 97.8% of branches | `full13_c16`; in CI through `make test` |
| SLVT share | <= 28% of instances | 5.43% of 891,145 instances (9.63% of logic cells) | `full13_c16`, own check |
| static IR drop | <= 2% per rail | 0.96% on VDD (6.71 mV), 0.80% on VSS, workload at the 20 ns ring clock | `full13_c16`, make signoff |
| clock wiring above the last stage on M6/M7 | all | 99.54% of 16,643.1 um, 75.8 um off (open, `clock_trunk_layers`); 99.38% in `full12_c16`, 98.03% in `full8_c16` | `full13_c16`, own check |
| leaf clock wiring outside M2 to M5 | 0 um | met: 0.0 um on 2,217 leaf nets, after the ECO's leaf mend took eight leaves from 15.28 um to 0 | `full13_c16`, own check |
| block shapes on reserved M6/M7 tracks | 0 | 0 on 1,887 tracks | `full13_c16`, own check |
| padding on cells with five or more signal pins | every instance | 25,347 of 25,347 | `full13_c16`, own check |
| starting utilization | 48% | 47.69% (die 160.92 x 321.84 um, 51,790 um2; core 156.60 x 317.52 um) | `full13_c16`, own check |
| planned size | 85,000 cells at synthesis (the requirements' first estimate was about 50,000) | 84,113 at synthesis, 86,159 after placement (ceiling 170,000) | `synth_first`, `place_c16` |
| scan chains | 16: 13 core chains balanced to within one flop, 3 ring chains | 13 core chains of 1,193 or 1,194 flops, 3 ring chains of 752 or 753, taken leaf by leaf; all 17,778 flops shift in simulation | `full13_c16`, own checks |
| router DRC | 0 | 0 violations after detailed routing and after the ECO | `full13_c16` |

The SRAM figures rest on the abstract, typical-only fakeram model and are
estimates. The planned size was corrected from the requirements' estimate of
50,000 cells to 85,000 at first synthesis: the estimate did not count the
lane FIFOs, the framers, the store and the two configuration copies, which do
not scale with the carrier count (84,113, 87,457 and 89,418 cells at 16, 24
and 32 carriers, run `synth_first`).

## Open items

- `scan_en` timing (`scan_en_timing`; specification, Clocks and modes):
  no layout of the constraints that time it has reached sign-off, because
  a whole `make signoff` takes longer than a session on this machine (run `full17_c16`: 42 min to
  the route stage, 5 h 43 min in it, and its ECO stage unfinished after
  53 min), and no build folder has lasted into the next session, so each
  run has started from an empty build. The best figures, in the targets
  table, are the routed ones of `full18_c16`, which sign-off has not judged:
  the ECO and final stages still change cells and wires, and sign-off
  extracts on its own. Run `full18_c16` of 4751992 was in its ECO stage
  at the session's end (`runs/scan_enable_timing.rst`); the same `make` in
  its clone resumes at the first stage whose database is missing. The
  worst routed endpoints are clock gates' test enables: the gates take the enable ahead of their
  registers' clock (230.1 ps against the reference register's 373.2 ps at
  the worst gate of `full16_c16`'s global route stage), so their paths have
  that much less of the 452 ps.
- Trunk wiring above the last buffer level (`clock_trunk_layers`): 99.54%
  of 16,643.1 um on M6/M7 in `full13_c16` (75.8 um off), after six
  attempts: the stock route with the trunk rule (94.90%), the single
  fenced trunk pass (98.03%), trunk cells spread apart (no gain in a window
  trial), the pass split by tree-level parity with a repair pass (99.38%,
  kept), overlapping openings split by thin obstructions (did not converge
  in a trial), and the ECO's trunk mend (99.54%, kept). After the parity
  passes every trunk segment over 0.4 um off M6/M7 crosses another net's
  opening of the same pass, mostly in columns of clock gates and their
  root buffers whose M5 openings join across rows
  (`runs/trunk_openings.rst`). The mend routes those nets again alone, with
  M2 to M5 fenced round their pins, and its three sessions took 28.1 um off
  M6/M7 back onto them. What it leaves needs a free track between two
  routed wires, which the fence cannot close because it must keep its
  spacing from both, so the same hops stay from one session to the next
  (`runs/trunk_mend.rst`). The parity split lengthened the route stage
  from 75 min in `full8_c16` to 2 h 30 min in `full12_c16`, and the mend
  the ECO stage by 51 min in `full13_c16`.
- The flow reads the constraints with SS and FF loaded together, and the
  port budgets then refer to another register than in sign-off's
  one-corner sessions: on the worst setup path of `full8_c16` sign-off read
  5.9 ps less than the ECO, all of it where the input budget starts
  (`runs/full8_c16.rst`). The cause stays. The ECO now repairs setup to a
  6 ps floor on its own extraction, which covers that step; in `full10_c16`
  it read +8.1 ps and needed no setup repair.
- The ECO's detailed route walks the whole die in its first pass, whatever
  it routes: 13 min 1 s of the 901 s that it took for 25 nets in
  `full13_c16` (9 min 17 s for 8 nets in `full8_c16`). The leaf mend took
  801 s for eight leaves and the three trunk mend sessions 925, 848 and
  896 s.
- Design review of the tree plan: rows T1 (port registers against their
  mean; sign-off's port check reads 29.0 ps against 45.2 ps in
  `full13_c16`), T2 (the worst hold endpoint, +6.4 ps at FF in
  `full13_c16`, is a TX bank input whose clock arrives 44.5 ps after its
  launching register's), T3, T5, T6, T7, T10 and T11 have no fix of their
  own yet; T4 is fixed in part by the scan restitch and T8 by the gate-leaf
  buffers.
- The RTL comparison failed in `full_c16` and in `full3b_c16`, both on a
  loaded machine, each time on the same 36 registers of the receive time
  base and the store, which sit behind registers that carry two names
  (`runs/full3b_c16.rst`). It passed in `full2_c16`, alone on
  `full3b_c16`'s database, in `full5_c16` (1,398 s), `full8_c16`
  (1,214 s), `full10_c16` (1,635 s), `full11_c16` (1,698 s),
  `full12_c16` (1,102 s) and `full13_c16` (1,004 s), each with
  `patience = 3` and the side parts of `make signoff` on three threads.
- Mutants that survive the sign-off bench change nothing that a port can
  show, and the set depends on which equivalence proofs end in time. In
  `full11_c16` three of the control draw survive: 91 (the `frm_arbiter`
  grant entry, which loads in a cycle in which nothing reads it), 97 (the
  reset value of a lane's marker count, which is loaded before it is read)
  and 101 (the `frm_store` pair select, which loads at the end of a release
  cycle and is loaded again before it is read); its release run also left
  15 (bit 3 of the receive FIFO drop sum, which never exceeds 5). In
  `full8_c16`, `full12_c16` and `full13_c16` 110 survived in place of
  101, and the release run on `full12_c16`'s build also left 15. The sign-off bench
  may not reach inside the design, so the own white-box bench (`make own-inside`,
  `runs/inside_bench.rst`) asserts on those registers: it fails on the
  patches of mutants 97, 101 and 110 and passes on the RTL. Mutants 91 and
  15 change no register value that the design can reach, so no assertion
  can catch them; for 91 the bench asserts the two invariants that make it
  harmless. Own SymbiYosys proofs (`make own-mutant-proofs`,
  `runs/mutant_proofs.rst`) show both equivalent to the RTL at their unit's
  ports, 91 from a reset in the first cycle with both copies in one
  power-up state, 15 for every value of the drop flags. Both stay
  survivors. The sign-off mutants figures count neither the own bench nor
  the own proofs.
- From a random start the RTL's own assertion in the receive time base
  (`receive time base lost the parity of n`) fails before the reset has
  acted, because the reset synchronizer can start out of reset. The
  white-box bench turns assertions off until the core reset is first seen
  (`runs/inside_bench.rst`). The sign-off bench passes, so its start does
  not reach that state; how it initializes was not checked.
- The own wire reading (the conformance check's `wire_shapes` and the
  flow's `net_shapes`) walks a wire's paths, which do not return the
  router's min-area patches (`RECT` in the DEF). In `full8_c16`'s final DEF
  the trunk nets carry 1,256 patches on M6/M7 (51.5 um), 10,678 on M2 to M5
  within 1 um of a pin and 24 farther out (1.3 um), which moves the trunk
  figure by under 0.01 points (`runs/trunk_parity.rst`).
- The Liberty views are now written without driving cells, so the
  read-back's drivers count once, but each input check is a single value
  taken with no slew at the port. On scratch SS views from `full11_c16`'s
  database the missing slew gives the read-back 2.0 to 3.9 ps more input
  setup slack and 1.4 to 3.5 ps less input hold slack than the netlist at
  the sample, lane and test inputs, and up to 7.2 ps more setup slack at
  the ring inputs (`runs/liberty_readback_full11.rst`). Giving each input
  its driver's slew in the views was tried and not taken, because the hold
  check of `ring_si` would then read 4.6 to 8.6 ps more optimistically than
  those of the other ring inputs (`runs/liberty_input_slew.rst`). The views of release
  1.0 were written by `make signoff` in `full13_c16`, and their read-back
  passed.
- The kit has no antenna rules, so the antenna checks judge nothing.

## Running

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/balta_frm.toml --only lock,design,bench,mutants,coverage,faults`,
then the own white-box bench (`make own-inside`) and the mutant proofs
(`make own-mutant-proofs`, below). The faults check plants each `[[fault]]`
of the sign-off configuration, two bench faults from `tests/cases/`
(`tests/cases/README.rst`), in a copy of the project and fails unless the
named bench run then fails.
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
also renews `runs/signoff.csv`. In run `full12_c16`, from an empty build
folder, the stages took 3 h 38 min to the GDS: 7 min to placement, 10 for
the tree, 8 for global routing, 2 h 30 min for the three trunk passes and
detailed routing, 36 for the ECO with its leaf mend and 7 for the final
stage and GDS; the whole `make signoff` took 4 h 13 min. With the single
trunk pass of `full8_c16` the route stage had taken 75 min. The trunk mend
of c8ed670 took the ECO stage to 87 min in `full13_c16`. In run
`full14_c16`, from an empty build folder at c56edf5, the stages took
4 h 49 min to the GDS (route 2 h 54 min, ECO 82 min) and the whole `make
signoff` 5 h 28 min. The sign-off
command runs on eight cores, with the own checks, the picture and the
views beside it on three threads each. The block is one flat level, so the command's timing is
already flat and no separate flat-timing script is needed. The own checks, each also a
target of its own:

| target | check |
| --- | --- |
| `own-floorplan` | utilization at the start of placement, macro rows and keep-outs, pin sides and the west pin order against `flow/pins/west_order.txt`, routing layers, scan chains |
| `own-conformance` | clock wiring above the last stage on M6/M7, no block shape on a reserved M6/M7 track, padding on every cell with five or more signal pins |
| `own-slvt` | SLVT share, at most 28% of standard-cell instances |
| `own-clock-slew` | slew at every clock-network pin, at every corner and mode, against the SDC's clock-path transition limit |
| `own-clock-skew` | spread of the register clock arrivals per clock, mode and corner (SS and FF) on extracted wires, one corner a session, against the specification's 90 ps budget; the SRAM clock pins' arrivals are reported beside it |
| `own-scan-shift` | a pattern shifted through all 16 chains of the final netlist (Icarus, the kit's cell models) |
| `own-reset-x` | a four-state Icarus simulation of the RTL and of the synthesized netlist in which no control output is unknown after reset |
| `own-inside` | a Verilator bench of the RTL that asserts on registers that no port shows: every lane's marker count in reset and hunt, the receive lookup's flags in reset, and the arbiter's grant entry in write cycles and the store's prepare registers across release cycles (`runs/inside_bench.rst`); run by `make test`, not by `make signoff` |
| `own-mutant-proofs` | SymbiYosys proofs that mutants 91 (the arbiter's grant entry) and 15 (bit 3 of the receive drop sum) change no port of their unit: 91 from a reset in the first cycle with both copies in one power-up state, 15 for every value of the eight drop flags; each fails on its bad input in `make own-cases` (`runs/mutant_proofs.rst`); run by `make test`, not by `make signoff` |

`make own-cases` runs each own check on its bad input from `tests/cases/`
and fails if one of them passes.

`build/` is the output folder. It may be a plain folder or a link.

## Tools

- `signoff`, the machine's sign-off command, which judges the design
- OpenROAD and OpenROAD-flow-scripts (synthesis), Yosys with read_slang
- Verilator (the bench), Icarus Verilog, SymbiYosys with Yices (mutant proofs), GNU patch
- KLayout (pictures, GDS), xvfb for pictures
- rumur (Debian package) for `make model`
- Python 3 with NumPy for the reference model

## Contents

- `rtl/`: the RTL, one module per file; `rtl/frm_schedule_pkg.sv` is generated by `scripts/grant_schedule.py`
- `formal/`: the mutant proofs
- `tb/`: the self-checking testbench, twelve runs, and the own benches (reset-X, scan shift, white-box, carrier counts)
- `model/`: the Python reference model, its vector generator, and the Murphi models
- `constraints/`: `func.sdc` and `shift.sdc`
- `flow/`: synthesis settings, the restricted-kit builder, stages and scripts
- `scripts/`: the grant schedule generator, pin order writer and the project's own checks
- `signoff/`: the sign-off configuration, the locked limits and the open items
- `doc/`: the specification (`spec.rst`), interface, design review, floorplan and integration notes
- `runs/`: the run table and the records of decisive runs
