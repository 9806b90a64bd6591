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

D. The models were written with the data inputs' ``BUFx2_ASAP7_75t_L``
driving cell, so their input arcs already hold its delay. The read-back
sets the same driving cell on the wrapper's ports, which adds it again
(1.9 ps at ``txs_carrier[3]``, 2.2 ps at ``txs_carrier[0]``). This makes
the read-back's input setup slack smaller and its input hold slack larger.

The split was made at SS only. We gave the TT and FF rows and the
``shift`` rows the same letters as the SS rows of the same check, without
splitting them.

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
  was not placed in a chip.
- The read-back script still sets the driving cell that the input arcs
  already hold (D). It was not changed here.
