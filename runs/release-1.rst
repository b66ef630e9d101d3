Release 1.0
===========

Release 1.0 is commit ``aa5f214``. Two runs, each on its own fresh clone with an empty ``build/``, rebuilt
both levels from their sources to GDS and judged them. ``make signoff NUM_CORES=8`` ran the sign-off command
with ``--record`` on the push tile and then on the engine, and then the project's scripts. It took 67
minutes. ``make release NUM_CORES=8`` then did the same, also in 67 minutes, with the command's release bars (``--release``), under
which every check runs, nothing may stand in ``signoff/pending`` and the figures are compared with the
committed ``runs/signoff.csv``. The recorded run left ``runs/signoff.csv`` unchanged, and both runs built the
same layouts as ``ba51815`` at both levels.

A first try of ``make release`` gave both flags in one call, which the command refuses (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your own``), so ``make release`` now passes
``--release`` alone (``aa5f214``). The project's scripts passed in that try as well.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS push_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine: 30 passed; not applicable: frozen, antenna, faults, record

   make release:
   SIGNOFF PASS push_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pic_engine: 31 passed; not applicable: frozen, antenna, faults

``record`` is not applicable in a recorded run, since the run writes the figures (``19 figures were written to
runs/signoff.csv, not compared``), and passes in the release run, which compares them (``PASS  record
21 of 21 items passed``). The release run's other check lines and the scripts' lines equal those below.

The push tile's check lines in ``make signoff``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  lvs          7 of 7 items passed, 89 s
   PASS  parasitics   3 of 3 items passed, 162 s
   PASS  electrical   19 of 19 items passed, 162 s
   PASS  slack        54 of 54 items passed, 163 s
   PASS  corners      14 of 14 items passed, 163 s
   PASS  macros       11 of 11 items passed, 256 s
   PASS  crossings    4 of 4 items passed, 256 s
   PASS  routing      6 of 6 items passed, 285 s
   PASS  bench        15 of 15 items passed, 355 s
   PASS  coverage     3 of 3 items passed, 394 s
   PASS  exceptions   3 of 3 items passed, 418 s
   PASS  constrained  26 of 26 items passed, 418 s
   PASS  clocks       15 of 15 items passed, 418 s
   PASS  sdc          32 of 32 items passed, 418 s
   PASS  drc          3 of 3 items passed, 437 s
   PASS  gatesim      24 of 24 items passed, 438 s
   PASS  mutants      2 of 2 items passed, 478 s
   PASS  power        3 of 3 items passed, 487 s
   PASS  rtl          7 of 7 items passed, 552 s
   PASS  ir           2 of 2 items passed, 585 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The engine's check lines in ``make signoff``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 34 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  crossings    7 of 7 items passed, 335 s
   PASS  macros       7 of 7 items passed, 372 s
   PASS  bench        16 of 16 items passed, 406 s
   PASS  rtl          6 of 6 items passed, 445 s
   PASS  coverage     3 of 3 items passed, 520 s
   PASS  parasitics   3 of 3 items passed, 544 s
   PASS  electrical   19 of 19 items passed, 545 s
   PASS  corners      14 of 14 items passed, 551 s
   PASS  slack        54 of 54 items passed, 552 s
   PASS  power        4 of 4 items passed, 654 s
   PASS  lvs          7 of 7 items passed, 703 s
   PASS  gatesim      24 of 24 items passed, 910 s
   PASS  ir           2 of 2 items passed, 933 s
   PASS  exceptions   3 of 3 items passed, 1084 s
   PASS  constrained  26 of 26 items passed, 1085 s
   PASS  clocks       24 of 24 items passed, 1085 s
   PASS  sdc          33 of 33 items passed, 1086 s
   PASS  routing      6 of 6 items passed, 1176 s
   PASS  mutants      2 of 2 items passed, 1672 s
   PASS  drc          3 of 3 items passed, 2981 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s

The bench, coverage, gatesim and mutant runs of this release include the egress rate checks of DR-19, which
the earlier ``make signoff`` at ``1551e8d`` did not. Coverage and mutant figures are unchanged: engine 99.4%
of lines and 98.9% of branches, all mutants and 95% of control mutants killed (mutant 94 survives); tile 100%
and 100%, all mutants and 90% of control mutants (survivors 98 and 100).

The project's scripts
---------------------

.. code-block:: text

   scan_shift: 4 chains of 1324 to 1324 cells traced in layout.def, 905 registers of the chain map to read
   4 passed, 0 failed
   scan_shift: 34 chains of 1324 to 7805 cells traced in layout.def, 7803 registers of the chain map to read
   34 passed, 0 failed
   control outputs: 6 passed, 0 failed        (push tile, four-state reset)
   control outputs: 4 passed, 0 failed        (engine, four-state reset)
   PASS tile utilization: 51.7% of a 135.22 x 135.81 um core (cells, taps and macros), target 52% within 2 points
   PASS channels between tiles: widest 8.10 um (u_tile_3 north), narrowest 6.05 um, limit 12 um
   PASS SLVT share, push_tile: 1964 of 27083 cells, 7.3%, limit 35%
   PASS SLVT share, pic_engine top logic: 2479 of 49955 cells, 5.0%, limit 35%
   PASS SLVT share, engine as placed: 18191 of 266619 cells, 6.8%, limit 35%
   PASS chain balance, push_tile: chains 0: 1324, 1: 1324, 2: 1324, 3: 1324 cells, largest deviation 0.00% of the mean, limit 5%
   PASS chain balance, pic_engine top: chains 32: 7804, 33: 7805 cells, largest deviation 0.01% of the mean, limit 5%
   N/A clock-pin slew: no SDC sets set_max_transition -clock_path, so the specification's clock slew measurement does not apply
   7 passed, 0 failed
   PASS flat func slow: setup 6.0 ps, hold 16.2 ps, 0 drivers without parasitics
   PASS flat bist slow: setup 6.0 ps, hold 16.2 ps, 0 drivers without parasitics
   PASS flat shift slow: setup 4499.6 ps, hold 12.2 ps, 0 drivers without parasitics
   PASS flat func fast: setup 286.5 ps, hold 9.3 ps, 0 drivers without parasitics
   PASS flat bist fast: setup 286.5 ps, hold 9.3 ps, 0 drivers without parasitics
   PASS flat shift fast: setup 4783.3 ps, hold 9.3 ps, 0 drivers without parasitics
   full         random  PASS  cycles 10362; reported none failing
   stuck_north  random  PASS  cycles 10362; planted tile 5 macro 5 word 37 stuck at 1; reported tile 5 macro 5 (u_bank_2.u_ram) address 37
   stuck_south  random  PASS  cycles 10362; planted tile 2 macro 2 word 201 stuck at 0; reported tile 2 macro 2 (u_pbuf_1.u_ram) address 201
   restart      random  PASS  cycles 10362; reported none failing; refused start 3220 cycles after the accepted one
   busy         random  PASS  cycles -; reported none failing; refused start while tile 0 holds a work unit, and ingress resumed
   15 passed, 0 failed                        (BIST on the final netlists, each run at random, ones and zeros)

The flat run is the engine's final netlist with every tile copy as the routed tile's netlist and each with
the tile's extracted parasitics, in ``func``, ``bist`` and ``shift`` at SS and FF.

Figures
-------

============================================  ========================  ========================
figure                                        push tile                 engine
============================================  ========================  ========================
setup slack, SS (every mode)                  +23.3 ps                  +20.4 ps
hold slack, FF (every mode)                   +4.8 ps                   +10.2 ps
clock insertion at SS / TT / FF               272.7 / 196.6 / 152.9 ps  613.5 / 443.1 / 344.0 ps
clock skew                                    15.3 ps                   84.3 ps
synthesized cells (sign-off)                  23,247                    30,878 (top)
placed cells                                  27,083                    49,955 (top), 4,329 hold
                                                                        cells
die                                           136.080 x 136.350 um      606.960 x 316.980 um
power (workload activity)                     81.5 mW                   671.8 mW
static IR drop                                0.71% (4.9 mV)            1.05% (7.4 mV)
particle interval x multipliers               10 x 6 = 60               10 x 6 = 60
full BIST                                     10,247 cycles             10,362 cycles
drc windows checked                           40 of 196                 391 of 1,952
============================================  ========================  ========================

Not run or partly run: the drc windows that the command does not draw; the clock-pin slew measurement,
which does not apply; timing of the BIST run on the netlists, which has no delays.
