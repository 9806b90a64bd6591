Run eco3_c16: leaf split on the routed database of full2_c16
=============================================================

Run ``full2_c16`` ended SIGNOFF OPEN on one group, clocks: 31 of 17,778
register clock pins over 60 ps at TT. Every one of them sat on a leaf net
whose registers lie across an SRAM bank from its buffer, or, for the ring's
reset synchronizer, 118 um from it. ASAP7 routes M2, M4 and M6 east to west,
and the SRAM blocks M1 to M4, so a leaf kept to M2 to M5 has no way across a
bank and is routed round its end.

``flow/scripts/split_clock_leaves.tcl`` gives such registers a leaf buffer of
their own, a copy of the old one on the same trunk net, placed at their
centroid; where all of a leaf's registers are across, the buffer itself is
moved. The trunk net then crosses the bank on M6. The ECO stage calls it
first, removes the wires of the nets it touched, and legalizes the new and
moved buffers among locked cells.

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a copy of the build
folder of ``full2_c16``, so that every stage up to detailed routing is that
run's, and only the ECO, the final stage and sign-off ran again. Its commit
is 4ab1f2a on the branch ``eco3``: f17534d with the ECO repair fallback and
the clock-slew check's reader, without the clock-tree stage's own split
(c8f33ac), which would have rebuilt the tree.

What happened
-------------

The split found the same leaves in the routed database as in the final
one (9 split and 23 moved at banks, 2 split by reach), and legalization
moved 46 cells by at most 15 um. Before any repair the ECO's own timing on
extracted wires read::

   figure eco_start setup_ss_wns_ps -2.9
   figure eco_start hold_ss_wns_ps 11.4
   figure eco_start hold_ff_wns_ps -6.0

The first attempt (f17534d) stopped in ``repair_design``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_rx/u_store/_18970_/Y' and net 'u_rx/u_store/_04575_' at grid
   (86355, 103455): found route to 1 pins, expected 2

The net has three pins within 1.1 um, none of them on a moved cell, and
the same command passed on it in ``full2_c16``; the global route of the
net simply missed one pin this time. A repair pass that stops so now runs
again on placement estimates with the extracted wires read over them
(206e6b1, 4ab1f2a on ``eco3``). The second attempt got past it::

   [WARNING FLW-0243] repair_design stopped on a global route (RSZ-0074),
   repairing on placement estimates.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0046] Found 39 endpoints with hold violations.
   figure eco changed_cells 87
   figure eco rerouted_nets 145

Detailed routing then ran 764 violations in its first pass and 57 in its
second, and stopped in the third, 40 minutes in::

   [ERROR DRT-1231] Pin u_rx/u_store/write_payload\[37\]$_DFF_P_/SI does
   not have access point

That flop was neither changed nor on a rerouted net. The ECO stage now
also reroutes the nets of every cell that abuts a changed one, and on
DRT-1231 rips up the nets of the named cell and runs the router again, at
most three times (c2088f1).

The run was not repeated. The stages after it, and the leaf split in the
global route stage, are judged by run ``full3_c16`` instead, since only one
detailed route of this size (22 GB) fits in memory at a time, and
``full3_c16`` was already routing. ``eco3_c16`` therefore has no sign-off
verdict and no final database.
