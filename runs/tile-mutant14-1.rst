Tile mutant 14 caught at the tile's ports
==========================================

Mutant 14 of the tile's draw (``rtl/clock_gate.v:16``, bank 0's read gate clock inverted at the clock pin of
bank 0's write gate) survived every sign-off run since the macros' clocks were gated, and the tile's draw stood
at 29 of 30 (``runs/tile-gates-1.rst``, ``runs/release-1-2.rst``). The bank then writes at the falling edge
half a cycle early, with the same address, data and enable, and only a read of the same word at the rising edge
shows it.

Cause and fix
-------------

No legal input reads a bank word at the edge that writes it. The deposit's reads and writes of one particle
lie four cycles apart and those of successive particles ten, BIST makes one access a cycle, and a legal sender
has the banks cleared only after the previous current tile has left. The banks' clear and the egress read-out
share the same collar ports, though, and the clear writes one group a cycle while the read-out takes two. A
block header sent without a credit, with ``last`` set, for the buffer whose block is being pushed closes the
unit at that block, so its current tile leaves twice. A field tile sent during the second read-out starts the
clear behind the read, and the clear overtakes it.

The tile bench now has a test, ``read_at_clear``, that does this on unit 0x54 of ``tile_short`` (blocks of 255
and 33 records) and sends the field tile of unit 0x51 during the second read-out. It picks a group whose
neighbours hold current in every node in the first read-out, and times the field tile so that the clear meets
the read there. The second read-out must equal the first up to that group and be zero after it, with banks 0
and 1 one group ahead of banks 2 and 3. It runs after ``gated_reset`` in the same run
(``+test=gated_reset,read_at_clear +case=tile_short``), so the bench keeps its twelve runs. No RTL changed.

Results
-------

``signoff run signoff/push_tile.toml --only lock,design,bench,coverage,mutants -j 4`` on the tree of commit
``80f6bbb`` passed. Mutant 14 is caught by the run that holds the new test, and the twelve runs took 1.09 s
together against 1.06 s before.

==========================  ===============================  =============================
figure                      before (``c296e04``, sign-off    after (``80f6bbb``,
                            of release 1.2)                  ``--only`` run)
==========================  ===============================  =============================
mutants, all modules        29 of 30 (14 survives)           30 of 30
mutants, control logic      19 of 20 (98 survives)           19 of 20 (98 survives)
lines                       100% (721 of 721)                100% (721 of 721)
branches                    100% (401 of 401)                100% (401 of 401)
==========================  ===============================  =============================

With the mutant on, from sign-off's mutant build (``+signoff_mutant=14``), the run printed:

.. code-block:: text

   ERROR at 23984.600 ns: no group at which the clear meets the read explains the second current tile, 1 nodes differ at the nearest, group 11
   ERROR at 23984.600 ns: group 11 bank 0: got 0000000000000000, first read-out 00003ffff85fffaf, expected the old word
   BENCH FAIL with 2 errors

The test alone gave the same two errors in the simulator on a copy of the RTL, outside the repository, whose
bank 0 write gate takes ``~clk``, and passed on the unchanged RTL with the clear meeting the read at group 11.

Not run
-------

Sign-off's gate-level check was not run on this change. The new run was built instead with sign-off's
gate-level command lines against release 1.2's synthesized and final netlists (same RTL), and passed from
all-ones and three random starts. Whether mutant 14 counts at a release was not run, since ``--release``
cannot be combined with ``--only``. The test is in the design's own bench, not an ``[[extra_bench]]``, which
sign-off's function help names as the only bench that does not count at a release.
