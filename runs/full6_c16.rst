Run full6_c16: a clean run of one commit, started late
======================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of f72a57c with
an empty build folder, started at 15:33, after ``full5_c16`` had given
SIGNOFF PASS, to show the whole flow from one commit. It cannot end within
the session that started it: the stages of ``full5_c16`` add up to 3 h 50
min with the sign-off line.

Stage times so far (seconds; ``full5_c16`` in brackets, whose tree stage
shared the machine with the restitch trials)::

   synth 133 (169)
   floorplan 8 (14)
   pdn 120 (153)
   scan 4 (4)
   place 248 (292)
   cts 596 (953)
   global_route 491 (843)

Every database up to the tree stage is byte for byte the one of
``full5_c16``: ``synth.v``, ``1_floorplan.odb`` to ``4_place.odb``,
``5_cts_built.odb`` and ``5_cts.odb`` have the same sha256. ``6_grt.odb``
differs in its bytes, while the global route stage's log (run times and
memory apart) and every ``figure`` line are the same, and the DEF written
from each database and every net's guides, compared in a separate session,
are identical. So the stages that ``full5_c16`` ran again at later commits
gave what this clean run gives, up to global routing.

The route stage's trunk pass gave the same 3,039 violations after its
iteration 0 as in ``full5_c16`` (1,999 nets, 40,909 fence obstructions).
The run was in the trunk pass's iteration 1 at 16:16, when this record was
last written, and its later stages, sign-off included, had not run.
