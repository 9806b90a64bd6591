Run full11_c16: Liberty read-back against sign-off
==================================================

The hand-off views of run ``full11_c16`` were built by its ``make signoff``
of 83bbe58 from the final database, and the views scripts are those of run
``full2``. We set the Liberty read-back of those views beside the run's
sign-off timing, port group by port group, in the way of the run record
"Run full2: Liberty read-back against sign-off". We read the build's
reports and logs, and we ran OpenSTA again at SS, in a scratch folder with
the build's netlist, SPEF, Liberty files and constraints as inputs, to
split the differences by cause. Nothing in the build was written.

The views' checks passed in the run::

   pin_order: west 574 pins on M4 north to south, north 42 pins on M5 west to east, as in the order files
   abstract_tracks: M6 1257 strips, all 1258 reserved tracks open
   sdc_readback: func_ss: SS worst port paths, ps: inputs setup 2.4, inputs hold 30.6, outputs setup 90.9, outputs hold 97.2
   sdc_readback: func_ss: 1870 constraint statements read back unchanged, 618 clock and port lines as sourced
   liberty_readback: func SS txs_* rxs_* inputs (core_clk): 134 ports, setup 69.4 ps at txs_carrier[3], hold 86.9 ps at txs_carrier[0]
   liberty_readback: func SS * outputs (core_clk): 13 ports, setup 95.9 ps at scan_out[0], hold 107.1 ps at scan_out[12]
   liberty_readback: func FF txs_* rxs_* inputs (core_clk): 134 ports, setup 268.4 ps at txs_carrier[3], hold 40.6 ps at txs_carrier[0]
   liberty_readback: PASS

The read-back reads more slack than sign-off at the worst port of every
check, mode and corner in the table below. It does not do so at every
port. At 269 of the 296 timed outputs at SS it reads less setup slack than
sign-off, by up to 5.6 ps (see Every port). Every output hold figure and
every input figure of the ``func`` mode reads more slack than sign-off.

Comparison
----------

Sign-off's report names the worst output setup and hold path of each mode
and corner, and the worst setup and hold path. The worst ``func`` setup
path starts at ``txs_carrier[3]`` at every corner, and no worst hold path
starts at a port. Where the report names no port figure, the table takes
the stand-alone ``func`` SDC on the netlist (the ``sdc_readback`` session),
as in ``full2``. On the netlist that SDC gives sign-off's slack at each of
the 296 timed outputs of ``sta.tsv`` to the tenth of a ps at every
``func`` corner,
and sign-off's per-endpoint slacks in ``sta.tsv`` give the same input hold
figures as the netlist rows (30.6, 17.6 and 7.9 ps from ``txs_carrier[0]``).
The read-back figure is that of the same port, from the read-back logs.
Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - port group (worst port), check
     - corner
     - sign-off
     - read-back
     - difference
     - explained by
   * - test outputs (``scan_out[0]``), setup
     - SS
     - 90.9
     - 95.9
     - +5.0
     - A less B
   * - test outputs (``scan_out[0]``), setup
     - TT
     - 175.8
     - 182.4
     - +6.6
     - A less B
   * - test outputs (``scan_out[0]``), setup
     - FF
     - 227.3
     - 231.4
     - +4.2
     - A less B
   * - test outputs (``scan_out[12]``), hold
     - SS
     - 97.2
     - 107.1
     - +9.9
     - A and C less B
   * - test outputs (``scan_out[12]``), hold
     - TT
     - 65.2
     - 74.6
     - +9.4
     - A and C less B
   * - test outputs (``scan_out[12]``), hold
     - FF
     - 49.4
     - 54.9
     - +5.6
     - A and C less B
   * - sample inputs (``txs_carrier[3]``), setup
     - SS
     - 2.4
     - 69.4
     - +67.0
     - A and B less D
   * - sample inputs (``txs_carrier[3]``), setup
     - TT
     - 154.1
     - 200.6
     - +46.5
     - A and B less D
   * - sample inputs (``txs_carrier[3]``), setup
     - FF
     - 229.8
     - 268.4
     - +38.6
     - A and B less D
   * - sample inputs (``txs_carrier[0]``), hold
     - SS
     - 30.6 (netlist)
     - 86.9
     - +56.3
     - A, B and D
   * - sample inputs (``txs_carrier[0]``), hold
     - TT
     - 17.6 (netlist)
     - 56.7
     - +39.0
     - A, B and D
   * - sample inputs (``txs_carrier[0]``), hold
     - FF
     - 7.9 (netlist)
     - 40.6
     - +32.7
     - A, B and D
   * - shift, ``scan_out[0]``, setup
     - SS, TT, FF
     - 2138.9, 2223.8, 2275.3
     - 2143.9, 2230.4, 2279.4
     - +5.0, +6.6, +4.2
     - A less B
   * - shift, ``txl4_data[11]``, hold
     - SS, TT
     - 95.7, 64.8
     - 109.1, 76.5
     - +13.4, +11.7
     - A and C less B
   * - shift, ``scan_out[12]``, hold
     - FF
     - 49.4
     - 54.9
     - +5.6
     - A and C less B

The pattern differs from ``full2`` in a few places. Sign-off now names a
port setup path at SS as well, so no setup row comes from the netlist. The
worst output hold port is ``scan_out[12]`` (driven by
``u_core_reset/stage2``) at every ``func`` corner, where in ``full2`` it
was a lane or sample output. The worst input hold port is
``txs_carrier[0]`` at every corner. In ``shift`` the worst output hold is
``txl4_data[11]`` at SS and TT and ``scan_out[12]`` at FF. The read-back
reads 6.6 ps more output setup slack at TT against 5.0 ps at SS, so those
differences no longer shrink steadily towards FF.

Causes
------

We timed the netlist and SPEF of the views at SS in OpenSTA, once with the
stand-alone ``func`` SDC as written (this gave sign-off's four slacks of the
SS rows to the ps), once without the clock ports' driving cell, as the
models are written, and once without that cell and without the derates. We
also timed the read-back wrapper with the read-back's own constraints and
reported the same four paths. The difference of each SS row then splits
exactly into these parts (read-back less sign-off, ps):

.. list-table::
   :header-rows: 1

   * - row (SS)
     - clock driver
     - A, derate
     - B, reference register
     - C, one late table
     - D, driver twice
     - model arc
     - total
   * - ``scan_out[0]``, setup
     - 0.0
     - +15.9
     - -11.2
     -
     -
     - +0.2
     - +5.0
   * - ``scan_out[12]``, hold
     - 0.0
     - +5.5
     - -12.3
     - +16.7
     -
     - 0.0
     - +9.9
   * - ``txs_carrier[3]``, setup
     - +0.9
     - +56.8
     - +11.2
     -
     - -1.9
     - 0.0
     - +67.0
   * - ``txs_carrier[0]``, hold
     - +0.9
     - +40.8
     - +12.3
     -
     - +2.2
     - 0.0
     - +56.3

A. The models hold nominal delays, because ``write_timing_model`` leaves out
the 5% derate. Without the clock driver and the derate the arrival at
``scan_out[0]`` is 658.98 ps against 658.76 ps in the model, and the setup
requirement of ``txs_carrier[3]`` is 114.14 ps in both. With the derate the
arrival is 691.93 ps. Sign-off derates the launch clock and data late and
the capture clock early, and that includes the reference register's clock
path, which moves the output budgets by 17.0 ps at SS. The derate costs
sign-off 15.9 ps of setup slack on the long path to ``scan_out[0]`` and
only 5.3 ps on the short one to ``scan_out[12]``.

B. Sign-off counts each budget from its reference register's own arrival,
late for a maximum delay and early for a minimum one. At SS that register
(``u_config/active[1741]``) sees the clock at 364.78 ps late and 307.45 ps
early, 28.7 ps either side of sign-off's mean of 336.1 ps (28.5 ps in
``full2``). In the table the derate's share of this is counted under A.
Without the derate and the clock driver it sees the clock at 340.79 ps late
and 317.28 ps early, against the mean of 329.62 ps that the read-back uses,
so sign-off gains 11.2 ps of output setup slack and 12.3 ps of output hold
slack and loses the same at the inputs.

C. Each clock-to-output arc has one table, from the late analysis, which
also serves hold. The kit's cells give their input pins a capacitance
range, and OpenSTA loads the early analysis with the low end and the late
analysis with the high end, so even without a derate the early and late
delays differ. At SS the nominal arrival at ``scan_out[12]`` is 428.01 ps on the
earliest path and 446.90 ps on the latest, and the model's arc gives
444.70 ps. With the ranges taken out of copies of the kit's SS Liberty
files, the earliest arrival became 444.93 ps and the reference register saw
340.79 ps on both analyses. C does not show at the two input rows. The
model's hold arc of ``txs_carrier[0]`` (236.95 ps) equals the netlist's nominal earliest
data path against the latest clock.

D. The models were written with the data inputs' driving cells
(``BUFx4_ASAP7_75t_L`` on the lane inputs, ``BUFx2_ASAP7_75t_L`` on the
others), so each input arc holds the driver's delay and the effect of its
slew on the first cell inside the block. On the netlist at SS the driver
gives 1.9 ps and the first cell 2.4 ps of the arc at ``txs_carrier[3]``
(setup) and at ``txs_carrier[0]`` (hold). At ``ring_si``, whose port net
carries 14.5 fF, the two give 43.3 ps of the setup arc. The read-back sets
the same driving cells on the wrapper's ports, which adds the driver's
delay again (1.9 ps at ``txs_carrier[3]``, 2.2 ps at ``txs_carrier[0]``,
38.5 ps at ``ring_si``). This makes the read-back's input setup slack
smaller and its input hold slack larger. A chip that times the models with
the neighbouring block's own driver counts a driver twice in the same way.

The split was made at SS only. We gave the TT and FF rows and the
``shift`` rows the same letters as the SS rows of the same check, without
splitting them.

Views without driving cells
---------------------------

``flow/stages/views.tcl`` now writes the timing view without any driving
cell, where it dropped only the clock ports' cell before. The change was
measured at SS on scratch views from the final database and SPEF of
``full11_c16``, not in a ``make signoff`` run. A scratch copy of the view
session with the script as it was wrote the build's ``balta_frm_ss.lib``
and clock arrival file again, byte for byte. Without any driving cell the
setup arcs of the 308 timed inputs became 3.8 to 43.3 ps smaller and their
hold arcs 3.4 to 42.7 ps larger, the most at ``ring_si``. The output arcs,
the pin capacitances and the clock arrivals stayed the same.

The read-back then counts each driver's delay once, but the driver's slew
no longer reaches the arcs. ``write_timing_model`` gives every input check
a single value, taken at the slew that the port had in the view session,
which is now zero. The slew that the read-back's driver sets at the
wrapper's port is read by no arc. E is what the driver adds on the netlist
beyond its delay into the model's pin capacitance. At the sample, lane and
test inputs that is mostly the first cell's slower input (2.4 ps at
``txs_carrier[3]``). At ``ring_si`` the driver's delay into the port's
wired net is 47.8 ps on the netlist against 38.5 ps into the model's pin
capacitance, while the first cell is 5.2 ps faster. At SS, read-back less
sign-off in ps (the clock driver and A columns are the split above, and
our sessions gave their sum again):

.. list-table::
   :header-rows: 1

   * - row (SS)
     - views
     - clock driver
     - A, derate
     - B, reference register
     - D, driver twice
     - E, no input slew
     - total
   * - ``txs_carrier[3]``, setup
     - as built
     - +0.9
     - +56.8
     - +11.2
     - -1.9
     -
     - +67.0
   * - ``txs_carrier[3]``, setup
     - no driving cell
     - +0.9
     - +56.8
     - +11.2
     -
     - +2.5
     - +71.3
   * - ``txs_carrier[0]``, hold
     - as built
     - +0.9
     - +40.8
     - +12.3
     - +2.2
     -
     - +56.3
   * - ``txs_carrier[0]``, hold
     - no driving cell
     - +0.9
     - +40.8
     - +12.3
     -
     - -2.1
     - +52.0

We also set both read-backs beside the netlist at every ``func`` input,
timed at SS with the same drivers, without the derates and the clock
ports' driving cell, and took B out. The rest is D or E:

.. list-table::
   :header-rows: 1

   * - inputs
     - check
     - as built (D)
     - no driving cell (E)
   * - sample, lane and test (303)
     - setup
     - -1.0 to -3.3 ps
     - +2.0 to +3.9 ps
   * - sample, lane and test (303)
     - hold
     - +1.0 to +3.8 ps
     - -1.4 to -3.5 ps
   * - ring (5)
     - setup
     - -1.9 to -38.5 ps
     - +2.5 to +7.2 ps
   * - ring (5)
     - hold
     - +2.1 to +31.1 ps
     - -2.3 to -4.8 ps

Neither view matches the netlist at the inputs. Without driving cells the
read-back reads a few ps more input setup slack and a few ps less input
hold slack than the netlist, the other way round from before, and at
``ring_si`` it no longer reads 31.1 ps too much hold slack. We keep the
change, because the chip's driver then counts once whatever cell it is,
and the setup slack that E adds stays within 3.9 ps at the sample, lane
and test inputs and 7.2 ps at the ring inputs on this database. Chip
timing with the models must keep E in its input setup margin. The worst
input lines of the read-back at SS move as follows (the outputs' lines did
not change):

.. list-table::
   :header-rows: 1

   * - ``func`` inputs, check (port)
     - sign-off
     - as built
     - no driving cell
   * - ``txs_*``, setup (``txs_carrier[3]``)
     - 2.4
     - 69.4
     - 73.7
   * - ``txs_*``, hold (``txs_carrier[0]``)
     - 30.6
     - 86.9
     - 82.6
   * - ``rxl*``, setup (``rxl4_data[14]``)
     - 127.8
     - 184.6
     - 189.4
   * - ``rxl*``, hold (``rxl2_data[2]``)
     - 67.8
     - 120.5
     - 116.2
   * - ``ring_*``, setup (``ring_shift``)
     - 9433.7
     - 9478.0
     - 9495.7
   * - ``ring_*``, hold (``ring_capture``)
     - 51.9
     - 109.8
     - 97.6

Every sign-off figure of this table is in ``sta.tsv``, and the
stand-alone SDC on the netlist gives the same. The other tables of this
record are those of the views as built.

Every port
----------

We also set the read-back beside sign-off at every port. Outputs were
compared with sign-off's per-port slacks in ``sta.tsv``, in both modes.
``func`` inputs were compared with the stand-alone SDC on the netlist,
because ``sta.tsv`` gives input figures only per endpoint. The clock ports,
``scan_en``, ``scan_mode`` and the eight constant ``txl*_k[1]`` outputs are
left out.

.. list-table::
   :header-rows: 1

   * - check
     - ports
     - read-back below sign-off (SS, TT, FF)
     - most below, at ``scan_out[12]`` (SS, TT, FF)
   * - ``func`` output setup
     - 296
     - 269, 36, 245
     - 5.6, 1.4, 2.3 ps
   * - ``shift`` output setup
     - 296
     - 269, 71, 245
     - 5.6, 1.4, 2.3 ps
   * - output hold, both modes
     - 296
     - none
     -
   * - ``func`` input setup and hold
     - 308
     - none
     -

At ``scan_out[12]`` at SS sign-off reads 313.6 ps and the read-back
307.9 ps. There the derate costs sign-off 5.3 ps, while the reference
register's late arrival gives it 11.2 ps. Wherever an output path is short
enough that A stays below B, the read-back reads less setup slack than
sign-off. That makes the model pessimistic at those outputs, not
optimistic. The least margin of output hold is 9.9, 8.9 and 5.6 ps at SS,
TT and FF, of ``func`` input setup 9.4 ps (``ring_si``, at SS and TT), and
of ``func`` input hold 51.9 ps (``scan_in[13]``) at SS and 30.4 ps
(``txs_payload[95]``) at FF.

What we ran
-----------

- A pairing script read sign-off's ``report.json``, ``sta.tsv`` of each mode
  and corner, the ``sdc_readback`` port slacks (``standalone.txt``) and the
  read-back logs, and wrote the table rows and the port counts above.
- ``sta -threads 1`` with the kit's SS Liberty files, ``balta_frm.v`` and
  ``balta_frm.spef`` of the views, sourcing in turn
  ``balta_frm_func_ss.sdc``, a copy without the two clock-port driving
  cells (derates as written, then set to 1.0), a copy without those cells
  and the derates, and that last copy with Liberty copies that have no
  capacitance ranges. Each session reported the paths of the four SS rows
  and the reference register with ``report_checks -format
  full_clock_expanded``.
- ``sta -threads 1`` on the read-back's SS wrapper, model and
  ``func_ss.sdc``, reporting the same four paths.
- ``openroad -threads 3`` on a scratch copy of the timing view part of
  ``flow/stages/views.tcl`` at SS, with the final database and SPEF and the
  build's platform, once as the script was and once without any
  ``set_driving_cell``, then the changed script itself with the flow's
  thread count set to 3. Its model, clock arrival file and view SDC equal
  those of the second session.
- ``scripts/liberty_readback.py --corners ss`` on both SS models, with the
  build's ``balta_frm_func_ss.sdc``, ``balta_frm_shift_ss.sdc`` and abstract
  and ``--signoff`` set to sign-off's ``report.json``.
- ``sta -threads 1`` on ``balta_frm.v`` and ``balta_frm.spef`` of the views
  with ``balta_frm_func_ss.sdc`` as written (this gave ``standalone.txt``
  again at every port), without the two clock-port driving cells and the
  derates, and without every driving cell and the derates. Each session
  wrote every port's slacks and reported the paths from ``txs_carrier[3]``,
  ``txs_carrier[0]``, ``rxl4_data[14]``, ``rxl2_data[2]``, ``rxl0_data[0]``
  and ``ring_si``. The same paths were reported on both read-back wrappers.
- ``tests/cases/liberty_arc_slowed.py`` on the SS views without driving
  cells, then the read-back on it. It failed as it must, with
  ``func SS txl4_data[12]: setup slack -262.1 ps, below its budget``.

Not checked
-----------

- The split by cause was made at SS only.
- ``shift`` inputs were not compared. The stand-alone ``shift`` SDC gives
  other slacks than sign-off at every output, as in ``full2``, and
  ``sta.tsv`` gives an input port only through the endpoints where it is
  the worst start.
- The models cover the ``func`` mode only. The ``shift`` read-back applies
  the shift budgets to functional arcs.
- ``make own-view-cases`` was not run on this run's views, and the abstract
  was not placed in a chip. Only the Liberty case was run, on the scratch
  SS views without driving cells.
- The views without driving cells were measured at SS only, on scratch
  views from ``full11_c16``'s database. The TT and FF models were not
  written again, and no ``make signoff`` has run with the change.
- E is not removed. A view written with each driver's slew at the port but
  without its delay (``set_input_transition`` in place of the driving
  cell) was not tried.
