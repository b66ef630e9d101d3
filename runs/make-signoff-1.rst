make signoff from a clean checkout
==================================

``make signoff NUM_CORES=8`` ran on a fresh clone of ``1551e8d`` with an empty ``build/``. It synthesized and
laid out both levels to GDS, ran ``signoff run`` with ``--record`` on the push tile and then on the engine,
and then the project's scripts. The run took 150 minutes, nearly all of it in the engine's sign-off, whose
bench build then still took about 30 minutes each time (fixed since in ``46cf340``). Both levels' layouts came
out identical to those in the main checkout at ``ba51815`` (same final DEF at both levels). A whole engine run
with ``--record`` had been started in the main checkout on the same layout 15 minutes earlier; it was stopped
after ``lvs`` so that only one whole run went at a time, and it decided nothing. The engine's drc ran on 391
of the die's 1,952 windows, as the command samples a large die.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS push_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pic_engine (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

The engine's check lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  grid         7 of 7 items passed, 296 s
   PASS  lvs          7 of 7 items passed, 717 s
   PASS  rtl          6 of 6 items passed, 3764 s
   PASS  crossings    7 of 7 items passed, 3803 s
   PASS  macros       7 of 7 items passed, 3971 s
   PASS  parasitics   3 of 3 items passed, 3974 s
   PASS  electrical   19 of 19 items passed, 3975 s
   PASS  slack        54 of 54 items passed, 3977 s
   PASS  corners      14 of 14 items passed, 3977 s
   PASS  bench        16 of 16 items passed, 5382 s
   PASS  power        4 of 4 items passed, 5578 s
   PASS  coverage     3 of 3 items passed, 5584 s
   PASS  ir           2 of 2 items passed, 5883 s
   PASS  gatesim      24 of 24 items passed, 6155 s
   PASS  exceptions   3 of 3 items passed, 6165 s
   PASS  constrained  26 of 26 items passed, 6165 s
   PASS  clocks       24 of 24 items passed, 6165 s
   PASS  sdc          33 of 33 items passed, 6166 s
   PASS  routing      6 of 6 items passed, 6246 s
   PASS  mutants      2 of 2 items passed, 6817 s
   PASS  drc          3 of 3 items passed, 7927 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   PASS tile utilization: 51.7% of a 135.22 x 135.81 um core (cells, taps and macros), target 52% within 2 points
   PASS channels between tiles: widest 8.10 um (u_tile_3 north), narrowest 6.05 um, limit 12 um
   PASS SLVT share, push_tile: 1964 of 27083 cells, 7.3%, limit 35%
   PASS SLVT share, pic_engine top logic: 2479 of 49955 cells, 5.0%, limit 35%
   PASS SLVT share, engine as placed: 18191 of 266619 cells, 6.8%, limit 35%
   PASS chain balance, push_tile: chains 0: 1324, 1: 1324, 2: 1324, 3: 1324 cells, largest deviation 0.00% of the mean, limit 5%
   PASS chain balance, pic_engine top: chains 32: 7804, 33: 7805 cells, largest deviation 0.01% of the mean, limit 5%
   N/A clock-pin slew: no SDC sets set_max_transition -clock_path, so the specification's clock slew measurement does not apply
   PASS flat func slow: setup 6.0 ps, hold 16.2 ps, 0 drivers without parasitics
   PASS flat bist slow: setup 6.0 ps, hold 16.2 ps, 0 drivers without parasitics
   PASS flat shift slow: setup 4499.6 ps, hold 12.2 ps, 0 drivers without parasitics
   PASS flat func fast: setup 286.5 ps, hold 9.3 ps, 0 drivers without parasitics
   PASS flat bist fast: setup 286.5 ps, hold 9.3 ps, 0 drivers without parasitics
   PASS flat shift fast: setup 4783.3 ps, hold 9.3 ps, 0 drivers without parasitics

The engine passed every check on its design and layout: timing in all three modes at SS, TT and FF, drc,
lvs, crossings, gatesim, bench, coverage, mutants, power and ir, levels and goals. It failed only
``record``:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row pic_engine:record: remove the row

``signoff/pending`` still held the row that stood for the missing recorded run, and the run that recorded the
figures removed what the row was waiting for. The row was taken out in the next commit, and a partial run
on the same layout then passed ``record`` against the recorded figures:

.. code-block:: text

   PASS  record       5 of 5 items passed, 0 s
   SIGNOFF PARTIAL pic_engine (not signed off): 3 passed; not run: ...

The engine is therefore not signed off by this run. A whole run of the engine with the row removed is
what remains.

Figures
-------

==============================  =====================  =====================
figure                          push tile              engine
==============================  =====================  =====================
setup slack, SS                 +23.3 ps               +20.4 ps
hold slack, FF                  +4.8 ps                +10.2 ps
clock arrival, SS / TT / FF     273 / 197 / 153 ps     613 / 443 / 344 ps
clock skew                      15.3 ps                84.3 ps
synthesized cells               23,247                 30,878
placed cells                    27,083                 49,955 (top logic)
power, workload                 81.5 mW                671.8 mW
static drop                     0.71% (4.9 mV)         1.05% (7.4 mV)
drc violations                  0                      0
BIST cycles                     10,247                 10,362
==============================  =====================  =====================

The project's scripts
---------------------

Every script passed:

.. code-block:: text

   SCAN chain 33: PASS, 7805 cells, inverted, 17952 register reads
   34 passed, 0 failed
   control outputs: 6 passed, 0 failed
   control outputs: 4 passed, 0 failed
   PASS tile utilization: 51.7% of a 135.22 x 135.81 um core (cells, taps and macros), target 52% within 2 points
   PASS channels between tiles: widest 8.10 um (u_tile_3 north), narrowest 6.05 um, limit 12 um
   PASS SLVT share, pic_engine top logic: 2479 of 49955 cells, 5.0%, limit 35%
   PASS chain balance, pic_engine top: chains 32: 7804, 33: 7805 cells, largest deviation 0.01% of the mean, limit 5%
   PASS flat func slow: setup 6.0 ps, hold 16.2 ps, 0 drivers without parasitics
   PASS flat bist slow: setup 6.0 ps, hold 16.2 ps, 0 drivers without parasitics
   PASS flat shift slow: setup 4499.6 ps, hold 12.2 ps, 0 drivers without parasitics
   PASS flat func fast: setup 286.5 ps, hold 9.3 ps, 0 drivers without parasitics
   PASS flat bist fast: setup 286.5 ps, hold 9.3 ps, 0 drivers without parasitics
   PASS flat shift fast: setup 4783.3 ps, hold 9.3 ps, 0 drivers without parasitics
   full         random  PASS  cycles 10362; reported none failing
   stuck_north  random  PASS  cycles 10362; planted tile 5 macro 5 word 37 stuck at 1; reported tile 5 macro 5 (u_bank_2.u_ram) address 37
   stuck_south  random  PASS  cycles 10362; planted tile 2 macro 2 word 201 stuck at 0; reported tile 2 macro 2 (u_pbuf_1.u_ram) address 201
   15 passed, 0 failed

The clock figures at each corner and mode, the SLVT shares of the tile and of the engine as placed, and the
tile's chain balance passed as well. ``make`` then failed, as it must, on the engine's verdict.

Closure figures
---------------

==================================  =====================  =====================
figure                              before (``017a9f1``)   after (``1551e8d``)
==================================  =====================  =====================
engine hold cells                   20,050                 4,329
engine top logic, placed cells      70,527                 49,955
engine setup / hold                 +25.8 / +7.9 ps        +20.4 / +10.2 ps
flat setup / hold                   +6.0 / +7.6 ps         +6.0 / +9.3 ps
engine clock arrival, SS            627 ps                 613 ps
engine clock skew                   84.4 ps                84.3 ps
engine static drop                  1.05% (partial run)    1.05%
engine whole run                    28 passed, 3 failed    30 passed, ``record``
                                                           failed on the pending row
==================================  =====================  =====================
