Release 1.3: make signoff at 6edd74c and make release at 6069a03
================================================================

Release 1.3 adds UNITS_DONE and the ID 0x50494302 to the engine as an ECO on release 1.2's routed database
(``runs/eco-1.rst``). ``make signoff`` now rebuilds the tile, the frozen engine and the ECO, runs the sign-off
command on ``push_tile``, ``pic_engine`` and ``pic_engine_eco1``, and runs the project's scripts on the tile
and the ECO'd engine (``make eco1-checks``) and the units proof (``make eco1-proof``).

make signoff
------------

``make signoff NUM_CORES=8`` on a fresh clone of ``6edd74c`` with an empty ``build/`` took 6,684 s and
ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS push_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS pic_engine_eco1: 31 passed; not applicable: antenna, faults, record
   SCAN chain 32: PASS, 7807 cells, inverted, 64 register reads
   SCAN chain 33: PASS, 7870 cells, not inverted, 17952 register reads
   control outputs: 4 passed, 0 failed
   PASS flat func slow: setup 17.9 ps, hold 24.9 ps, 0 drivers without parasitics
   PASS flat func fast: setup 301.0 ps, hold 8.2 ps, 0 drivers without parasitics
   15 passed, 0 failed
   PASS hand-off read-back: 12 sessions, every endpoint constrained, no negative slack
   PASS hold cells, pic_engine top: 1168 cells named hold, goal at most 1500
   SBY [units_count_prove] DONE (PASS, rc=0)
   SBY [units_monitor_prove] DONE (PASS, rc=0)

The scan shift passed on all 34 chains, with every collar, BIST and synchronizer register of the chain map
read back, the four-state reset run on both levels, the targets, flat timing in all three modes at both
corners, the 15 BIST runs on the final netlists (10,362 cycles), the read-back of the hand-off SDCs and the
macro clock gates at the workload, whose self-test first failed on a field memory clocked every cycle, as it
must. The run wrote the figures of the three configurations to ``runs/signoff.csv``, committed as
``6069a03``. The frozen engine's figures are release 1.2's, and the ECO'd engine's are in
``runs/eco-1.rst``.

Not run or partly run: drc on 391 of the engines' 1,952 windows and 40 of the tile's 196, as the command
draws them; the frozen engine's own project scripts, since ``make signoff`` runs them on the tile and the
ECO'd engine; a commercial timer; BIST on the netlists without delays.

make release
------------

``make release NUM_CORES=8`` on a fresh clone of ``6069a03``, which adds only the record of the run above,
took 6,799 s and ended with exit status 0. Every check ran, nothing was pending, and the figures were compared
with the committed record:

.. code-block:: text

   SIGNOFF PASS push_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pic_engine: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pic_engine_eco1: 32 passed; not applicable: antenna, faults

Every project script passed again on the tile and the ECO'd engine, and so did the units proof. Both runs
started late in their session, the release run about four hours in.
