Release 1.2
===========

Release 1.2 is commit ``c296e04``. Against release 1.1 (``eba3888``) it brings:

- a clock gate in front of every macro clock pin, opened by its port's access (``9013a9f``), for the reason
  that the power record of release 1.1 gives (``runs/power-1.rst``), reviewed as DR-24 to DR-28
  (``runs/tile-gates-1.rst``); the tile's outline held at release 1.1's, and a soft blockage at the
  central channel's mouth;
- the engine's core reset and its inverse split by corridor ahead of repair, and the resets' bound to their
  synchronizers kept 30 ps short in the layout (``runs/top-reset-1.rst``);
- the engine's clock branches evened out at both corners, wire estimates that follow the extraction rules,
  port budgets counted from each corner's reference and hold repaired to 15 ps (``runs/top-hold-3.rst``);
- the top's scan chains stitched again on the built tree, leaf by leaf, and shift paths within one leaf
  repaired to 12 ps (``runs/top-scan-hold-1.rst``);
- the project's goals in the sign-off configurations (power at most 77.4 mW a tile and 638 mW for the
  engine) and in ``make checks-targets`` (at most 1,500 hold cells in the top), and ``make checks-gates``.

Two runs, each on its own fresh clone with an empty ``build/``, rebuilt both levels from their sources to GDS
and judged them. ``make signoff NUM_CORES=8`` on ``b752a5d`` ran the sign-off command with ``--record`` on the
push tile and then on the engine, and then the project's scripts, in 64 minutes. The figures that it wrote to
``runs/signoff.csv`` were committed as ``c296e04``, which changes nothing else that a build reads, since the
commits between hold documents only. ``make release NUM_CORES=8`` on ``c296e04`` then did the same under the
command's release bars (``--release``), under which every check runs, nothing may stand in
``signoff/pending`` and the figures are compared with the committed ``runs/signoff.csv``. CI (``.ci/run``)
passed on a clean clone of ``b752a5d`` with an empty home folder in 554 s.

Verdicts
--------

.. code-block:: text

   make signoff (b752a5d):
   SIGNOFF PASS push_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine: 30 passed; not applicable: frozen, antenna, faults, record

   make release (c296e04):
   SIGNOFF PASS push_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pic_engine: 31 passed; not applicable: frozen, antenna, faults

``record`` is not applicable in the recorded run, which writes the figures, and passes in the release run,
which compares them (``PASS  record  19 of 19 items passed`` for the tile and ``21 of 21`` for the engine).
The release run's other check lines passed as below, its figures equal the recorded ones, and its scripts'
lines, the read-back table and the gate check included, are the same as those of ``make signoff`` given
here. It took 62 minutes, and it drew both routed pictures byte for byte as committed.

The push tile's check lines in ``make signoff``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  lvs          7 of 7 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  crossings    4 of 4 items passed, 184 s
   PASS  parasitics   3 of 3 items passed, 232 s
   PASS  electrical   19 of 19 items passed, 233 s
   PASS  slack        54 of 54 items passed, 234 s
   PASS  corners      14 of 14 items passed, 234 s
   PASS  macros       11 of 11 items passed, 271 s
   PASS  power        3 of 3 items passed, 324 s
   PASS  bench        15 of 15 items passed, 364 s
   PASS  exceptions   3 of 3 items passed, 375 s
   PASS  constrained  26 of 26 items passed, 375 s
   PASS  clocks       15 of 15 items passed, 376 s
   PASS  sdc          32 of 32 items passed, 376 s
   PASS  routing      6 of 6 items passed, 401 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  gatesim      24 of 24 items passed, 474 s
   PASS  rtl          7 of 7 items passed, 478 s
   PASS  drc          3 of 3 items passed, 486 s
   PASS  mutants      2 of 2 items passed, 514 s
   PASS  ir           2 of 2 items passed, 554 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The engine's check lines in ``make signoff``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  grid         7 of 7 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 342 s
   PASS  crossings    7 of 7 items passed, 372 s
   PASS  macros       7 of 7 items passed, 427 s
   PASS  bench        16 of 16 items passed, 451 s
   PASS  parasitics   3 of 3 items passed, 460 s
   PASS  electrical   19 of 19 items passed, 462 s
   PASS  slack        54 of 54 items passed, 470 s
   PASS  corners      14 of 14 items passed, 471 s
   PASS  rtl          6 of 6 items passed, 486 s
   PASS  power        4 of 4 items passed, 526 s
   PASS  coverage     3 of 3 items passed, 534 s
   PASS  lvs          7 of 7 items passed, 704 s
   PASS  exceptions   3 of 3 items passed, 834 s
   PASS  clocks       24 of 24 items passed, 835 s
   PASS  constrained  26 of 26 items passed, 835 s
   PASS  sdc          33 of 33 items passed, 836 s
   PASS  ir           2 of 2 items passed, 869 s
   PASS  gatesim      24 of 24 items passed, 976 s
   PASS  routing      6 of 6 items passed, 1002 s
   PASS  mutants      2 of 2 items passed, 1665 s
   PASS  drc          3 of 3 items passed, 2829 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared

The tile's equivalence check notes that 406 of its 17,039 compare points, the multipliers' upper product
registers, rest on 20,000 random cycles rather than a full proof, as in the earlier releases. The tile's
mutant run leaves two survivors, 14 of the draw over all modules (bank 0's gated write clock inverted) and
control mutant 98, and the engine's one, control mutant 94, each with its written reason in Penafiel-PIC
plan (section Test plan). The tile catches 29 of 30 of its draw (30 of 30 in release 1.1) and 19 of 20 in
control logic, the engine 30 of 30 and 19 of 20. Coverage is unchanged: tile 100% of lines and branches,
engine 99.4% and 98.9%. drc ran on 40 of the tile's 196 windows and 391 of the engine's 1,952.

The project's scripts
---------------------

.. code-block:: text

   scan_shift: 4 chains of 1324 to 1324 cells traced in layout.def, 905 registers of the chain map to read
   4 passed, 0 failed
   scan_shift: 34 chains of 1324 to 7805 cells traced in layout.def, 7803 registers of the chain map to read
   34 passed, 0 failed
   control outputs: 6 passed, 0 failed        (push tile, four-state reset)
   control outputs: 4 passed, 0 failed        (engine, four-state reset)
   PASS tile utilization: 52.0% of a 135.22 x 135.81 um core (cells, taps and macros), target 52% within 2 points
   PASS channels between tiles: widest 8.10 um (u_tile_3 north), narrowest 6.05 um, limit 12 um
   PASS SLVT share, push_tile: 2694 of 27528 cells, 9.8%, limit 35%
   PASS SLVT share, pic_engine top logic: 2653 of 46485 cells, 5.7%, limit 35%
   PASS SLVT share, engine as placed: 24205 of 266709 cells, 9.1%, limit 35%
   PASS chain balance, push_tile: chains 0: 1324, 1: 1324, 2: 1324, 3: 1324 cells, largest deviation 0.00% of the mean, limit 5%
   PASS chain balance, pic_engine top: chains 32: 7804, 33: 7805 cells, largest deviation 0.01% of the mean, limit 5%
   PASS hold cells, pic_engine top: 1164 cells named hold, goal at most 1500
   INFO cells as placed, pic_engine top: 46485 against the estimate of 12000 of logic
   INFO cells as placed, engine: 266709 in the top and 8 tiles against the estimate of about 236000
   N/A clock-pin slew: no SDC sets set_max_transition -clock_path, so the specification's clock slew measurement does not apply
   8 passed, 0 failed
   PASS flat func slow: setup 17.9 ps, hold 24.9 ps, 0 drivers without parasitics
   PASS flat bist slow: setup 17.9 ps, hold 24.9 ps, 0 drivers without parasitics
   PASS flat shift slow: setup 4531.1 ps, hold 24.9 ps, 0 drivers without parasitics
   PASS flat func fast: setup 300.9 ps, hold 8.2 ps, 0 drivers without parasitics
   PASS flat bist fast: setup 300.9 ps, hold 8.2 ps, 0 drivers without parasitics
   PASS flat shift fast: setup 4795.7 ps, hold 8.2 ps, 0 drivers without parasitics
   15 passed, 0 failed                         (BIST on the final netlists, 10,362 cycles)
   bad reference, failed as it must: read_back: push_tile.func.sdc does not read: Error: push_tile.func.sdc, 34 STA-0130
   PASS hand-off read-back: 12 sessions, every endpoint constrained, no negative slack
   FAIL macro clock gate u_field.u_ram.clk: edges in 100.0% of the cycles, u_field.u_ram.ce_in high in 39.6%, limit 2 points apart
                                               (the copy clocked in every cycle, failed as it must)
   PASS macro clock gate u_bank_0.u_ram.rclk: edges in 19.8% of the cycles, u_bank_0.u_ram.ren_in high in 19.8%, limit 2 points apart
   PASS macro clock gate u_bank_0.u_ram.wclk: edges in 19.4% of the cycles, u_bank_0.u_ram.wen_in high in 19.4%, limit 2 points apart
   PASS macro clock gate u_field.u_ram.clk: edges in 39.6% of the cycles, u_field.u_ram.ce_in high in 39.6%, limit 2 points apart
   PASS macro clock gate u_pbuf_0.u_ram.clk: edges in 23.8% of the cycles, u_pbuf_0.u_ram.ce_in high in 23.8%, limit 2 points apart
   0 failed                                    (eleven pins, banks 1 to 3 and buffer 1 as their pairs above)

The hand-off read-back table is in Penafiel-PIC integration notes (section Constraints).

Before and after
----------------

==============================================  ======================  ======================
figure                                          release 1.1 (eba3888)   release 1.2 (b752a5d)
==============================================  ======================  ======================
tile setup at SS / hold at FF                   +23.3 / +4.8 ps         +41.3 / +10.0 ps
engine setup at SS / hold at FF                 +20.7 / +12.6 ps        +36.3 / +9.3 ps
flat setup at SS / hold at FF                   +6.0 / +9.3 ps          +17.9 / +8.2 ps
tile power at the workload (goal 77.4 mW)       81.5 mW                 58.9 mW
engine power at the workload (goal 638 mW)      671.7 mW                491.3 mW
static IR drop, tile / engine                   0.71% / 1.05%           0.35% / 0.97%
tile mean insertion SS / FF                     272.7 / 152.9 ps        308.8 / 170.2 ps
engine mean insertion SS / FF                   613.2 / 343.8 ps        612.9 / 364.3 ps
SLVT share, tile / top / engine as placed       7.3% / 5.1% / 6.9%      9.8% / 5.7% / 9.1%
tile synthesized / placed cells                 23,247 / 27,083         23,081 / 27,528
tile utilization routed                         51.7%                   52.0%
top synthesized / placed cells                  30,878 / 48,546         31,664 / 46,485
top hold cells (goal 1,500)                     2,920                   1,164
engine cells as placed                          265,210                 266,709
BIST cycles, engine / tile                      10,362 / 10,247         10,362 / 10,247
tile mutants caught, all / control              30 of 30 / 19 of 20     29 of 30 / 19 of 20
==============================================  ======================  ======================

The tile's synthesis is 166 cells smaller with the gates, and it places 445 cells more: its tree holds 376
buffers against 219 and its hold repair 2,072 cells against 1,597, while its repair buffers stay near 1,830.
The tree grew with the eleven gated branches that bring the macros' 60 ps advance. Where the 475 added hold
cells stand was not traced. The top's synthesis grew by 786 cells with the same
registers, which follows the tile's timing views that it reads. The hold-cell classes and the power tables
are in ``runs/power-2.rst``.

Not run or not met
------------------

No commercial timer was run, the hand-off SDCs were read back at SS and FF by the layout program only, drc
ran on the windows that the command draws, and the BIST run on the netlists has no delays. Tile mutant 14
survives, and the tile's draw is one below release 1.1's. ``make signoff`` ran on ``b752a5d`` and not on the
release commit itself, which adds the record that it wrote and documents.
