Liberty views with the drivers' input slew, trial on full12_c16
================================================================

The timing views are written without driving cells (ecafcc1), and
``write_timing_model`` gives each input check one value, taken at the slew
that the port has in the view session, which is then zero. On
``full11_c16``'s views that left the read-back 2.0 to 3.9 ps more input
setup slack and 1.4 to 3.5 ps less input hold slack than the netlist at the
sample, lane and test inputs, and 2.5 to 7.2 ps more setup and 2.3 to 4.8
ps less hold slack at the five ring inputs (error E of
``runs/liberty_readback_full11.rst``). This trial gives each data input
the slew that its driving cell gives at the port, without the driver's
delay. The flow was not changed.

What was run
------------

``runs/trials/views_input_slew.patch`` changes ``flow/stages/views.tcl``:
the ``func`` constraints session of each corner writes, for each of the 310
data inputs, the slew at the port from its driving cell (max and min, rise
and fall), and the timing view session of that corner reads it and sets it
with ``set_input_transition``. The constraints sessions must then run before
the view sessions. The sessions ran by hand on ``full12_c16``'s final
database, SPEF and GDS, into a scratch folder, for SS, FF and TT and both
modes, and ``scripts/liberty_readback.py`` read the new views back; it
passed. The slews at SS are 8.7 to 14.2 ps at 305 data inputs, 18.6 to
27.0 ps at ``scan_en``, ``ring_capture``, ``ring_update`` and
``ring_shift``, and 73.5 to 98.6 ps at ``ring_si``.

Against the build's own views, the abstract, netlist, SPEF, GDS, clock
arrival files and the six constraint files came out byte for byte the
same. In the three models only input checks changed, at 308 of the 310
data inputs, and the read-back moved only at inputs. Read-back
slack, new views less old, in ps:

.. list-table::
   :header-rows: 1

   * - inputs
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - sample (134)
     - -3.2 to -2.0
     - +1.8 to +3.6
     - -2.3 to -1.4
     - +1.3 to +2.4
     - -1.7 to -1.1
     - +1.0 to +1.5
   * - lane (152)
     - -4.0 to -3.6
     - +3.2 to +3.8
     - -2.7 to -2.4
     - +2.3 to +2.6
     - -1.9 to -1.7
     - +1.4 to +1.8
   * - ring (5)
     - -14.7 to -2.5
     - +2.7 to +15.3
     - -7.1 to -1.8
     - +1.8 to +9.6
     - -5.1 to -1.3
     - +1.2 to +6.2

At the sample and lane inputs the move has E's size and the opposite sign,
so it takes out most of E there. At the ring inputs it is larger than E.
The read-back less the netlist's port slack with the view's own
constraints (``reports/sdc_func_ss_sourced.txt``; the derates and the
reference register add about 45 to 60 ps to every row, as in the earlier
record) shows ``ring_si`` going from the bottom of the ring rows' hold
spread to the top:

.. list-table::
   :header-rows: 1

   * - SS, read-back less netlist (ps)
     - setup, old
     - setup, new
     - hold, old
     - hold, new
   * - sample inputs
     - +53.2 to +71.3
     - +50.6 to +68.8
     - +48.2 to +56.1
     - +51.0 to +58.8
   * - lane inputs
     - +55.4 to +61.8
     - +51.8 to +58.0
     - +48.4 to +53.9
     - +51.7 to +57.2
   * - ``ring_capture``, ``ring_rst_n``, ``ring_shift``, ``ring_update``
     - +57.7 to +62.0
     - +51.7 to +57.6
     - +45.7 to +52.5
     - +51.2 to +55.2
   * - ``ring_si``
     - +52.7
     - +38.0
     - +44.6
     - +59.8

The port slew at ``ring_si`` comes from its driver into the long wire
inside the block. In the read-back the driver sees only the model's pin
capacitance, so its delay there stays short, while the check now counts
the full slew. Against the netlist, the new view reads 4.6 to 8.6 ps more
hold slack at ``ring_si`` than at the other four ring inputs, where the old
one read 1.1 to 7.9 ps less. Those differences are taken from the rows
above, not split into their terms as in the earlier record.

Outcome
-------

The change was not taken into the flow. It would take E out at the sample,
lane and test inputs, but it would make the hold check at ``ring_si``
more optimistic than the rest of the view. E stays listed.

Not measured
------------

- E itself after the change, split from the derate and reference-register
  terms as in ``runs/liberty_readback_full11.rst``.
- A slew taken into the model's pin capacitance instead of the block's
  own net.
