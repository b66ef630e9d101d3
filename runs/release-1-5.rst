Sign-off of release 1.5
=======================

``make signoff`` ran on a fresh clone of ``15c5afe`` with an empty ``build/``, at ``NUM_CORES=4``, beside CI
runs on the same machine, and took 3 hours 31 minutes. It rebuilt the tile and release 1.4's engine from the
released sources, laid release 1.5's change into that engine, and ended in SIGNOFF PASS for all three
configurations, with every project script on both engines passing and both proofs passing.

.. code-block:: text

   SIGNOFF PASS push_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS pic_engine_eco2: 31 passed; not applicable: antenna, faults, record

The record that this run wrote left every figure of ``push_tile`` and ``pic_engine`` in ``runs/signoff.csv`` as
release 1.4's run had written it, so make rebuilt release 1.4's databases exactly, and added the rows of
``pic_engine_eco2``.

==================================================  ==============================  ==============================
target                                              release 1.4 (``pic_engine``)    release 1.5 (``pic_engine_eco2``)
==================================================  ==============================  ==============================
setup at SS, every mode                             +28.7 ps                        +31.9 ps
hold at FF, every mode                              +9.8 ps                         +9.8 ps
flat across both levels, setup at SS and hold at    +13.4 ps, +7.6 ps               +13.4 ps, +7.6 ps
FF, all three modes
power at the workload (goal at most 638 mW)         486.4 mW                        486.5 mW
static drop (at most 2%)                            0.83%                           0.83%
full BIST (at most 12,000 cycles)                   10,362                          10,362
scan chains, all 34 shifted through                 7,838 and 7,839 at the top      the same chains
top hold cells (goal at most 1,500)                 1,398                           1,398
cells added, removed, resized, moved                                                0, 0, 0, 0
nets rerouted (goal at most 200)                                                    27
ID                                                  0x50494303                      0x50494304
mutants, all and control                            29 of 30, 19 of 20              29 of 30, 19 of 20
==================================================  ==============================  ==============================

The tile's figures are release 1.4's: setup +24.8 ps at SS, hold +9.0 ps at FF, 58.4 mW, drop 0.35%, 52.0%
utilization. The change's checks (``make eco2-checks``) passed the spare check with the change's record
(11 used spares), the four-state reset runs, BIST on the final netlists from random, all-ones and all-zeros
starts, the revision read (0x50494304, and 0x504943fb on the flipped copy), the targets, the read-back of the
hand-off SDCs, the macro clock gates, the masks (M1 to M7 and V1 to V6) and the new paths, whose clock report
gives the new sink 638.3 ps at SS and 377.2 ps at FF, 3.8 ps and 4.0 ps after ``clear_bits[3:1]``. The report
of every register's latency was added after ``15c5afe`` and ran in the main checkout (``runs/eco-2.rst``).

make release
------------

``make release NUM_CORES=10`` on a fresh clone of ``0b48ac9``, which adds this record and documents, with an
empty ``build/``, took 1 hour 40 minutes (5,991 s) and ended with no error from make. Every check ran, the locked limits
were compared, nothing was pending, and the figures were compared with the committed record:

.. code-block:: text

   SIGNOFF PASS push_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pic_engine: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pic_engine_eco2: 32 passed; not applicable: antenna, faults

Every project script passed again on both engines (``make checks`` and ``make eco2-checks``), and so did the
units proof and the proof of the clear. Release 1.5 was first marked at ``0b48ac9``.

Sign-off with the scan enable timed
-----------------------------------

Mode ``shift`` of both levels then held ``test_mode`` alone by case analysis and timed ``test_scan_en`` at
the test budget, on the same layouts (``runs/scan-enable-1.rst``). ``make signoff NUM_CORES=14`` on a fresh
clone of ``0ee98ef`` passed all three configurations with every project script and both proofs passing, and
wrote ``runs/signoff.csv`` with new ``timed_endpoints`` alone. ``make release NUM_CORES=7`` on a fresh clone of
``bb2ac17``, which adds that record, with an empty ``build/``, took 2 hours 11 minutes (7,844 s) and ended with no
error from make. It ran beside a CI run (``.ci/run`` on a clean clone of the same commit, empty ``HOME``, 18
minutes, passed). Every check ran, the locked limits were compared, nothing was pending, and the figures were
compared with the committed record:

.. code-block:: text

   SIGNOFF PASS push_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pic_engine: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pic_engine_eco2: 32 passed; not applicable: antenna, faults

Every project script passed again on both engines (``make checks`` and ``make eco2-checks``), and so did the
units proof and the proof of the clear. Release 1.5 is commit ``bb2ac17``.
