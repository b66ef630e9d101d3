Release 1.1
===========

Release 1.1 is commit ``eba3888``. It holds main's layouts, those of ``ac2107b``, in which the engine's hold
repair pads only the ends that miss a margin of 20 ps (``runs/top-hold-2.rst``). Release 1.1 changes no RTL
and no layout against ``ac2107b``. Against release 1.0 (``aa5f214``) it brings:

- that hold repair of the engine, so release 1.1 is the first release of main's engine layout;
- the locked ``cells`` of each level as its planned size, 28,000 for the tile and 31,000 for the engine, which
  sign-off reads with a ceiling of 1.5 times;
- the hand-off SDCs written as plain SDC from the final layout and read back from the hand-off folder alone
  (``runs/handoff-sdc-1.rst``);
- the layout pictures with every macro outlined and named, and the engine's tiles, keep-out and top band;
- tile bench runs that check ``idle`` at the second edge after each reset and start BIST in the first cycle
  after one, which catch the tile's control mutant 100. Mutant 98 is listed with its reason (Penafiel-PIC
  plan, section Test plan).

Two runs, each on its own fresh clone of ``eba3888`` with an empty ``build/``, rebuilt both levels from their
sources to GDS and judged them. ``make signoff NUM_CORES=8`` ran the sign-off command with ``--record`` on the
push tile and then on the engine, and then the project's scripts, in 69 minutes. It left ``runs/signoff.csv``
unchanged. ``make release NUM_CORES=8`` then did the same in 64 minutes under the command's release bars
(``--release``), under which every check runs, nothing may stand in ``signoff/pending`` and the figures are
compared with the committed ``runs/signoff.csv``. Both runs built the same layouts as ``ac2107b``.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS push_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine: 30 passed; not applicable: frozen, antenna, faults, record

   make release:
   SIGNOFF PASS push_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pic_engine: 31 passed; not applicable: frozen, antenna, faults

``record`` is not applicable in the recorded run, which writes the figures, and passes in the release run,
which compares them (``PASS  record  19 of 19 items passed`` for the tile and ``21 of 21`` for the engine).
The release run's other check lines passed as below, and its scripts' lines, the read-back table included,
are the same as those of ``make signoff`` given here.

The push tile's check lines in ``make signoff``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  lvs          7 of 7 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 156 s
   PASS  electrical   19 of 19 items passed, 157 s
   PASS  slack        54 of 54 items passed, 157 s
   PASS  corners      14 of 14 items passed, 157 s
   PASS  crossings    4 of 4 items passed, 203 s
   PASS  macros       11 of 11 items passed, 269 s
   PASS  coverage     3 of 3 items passed, 275 s
   PASS  routing      6 of 6 items passed, 330 s
   PASS  rtl          7 of 7 items passed, 365 s
   PASS  bench        15 of 15 items passed, 371 s
   PASS  power        3 of 3 items passed, 401 s
   PASS  exceptions   3 of 3 items passed, 442 s
   PASS  constrained  26 of 26 items passed, 442 s
   PASS  clocks       15 of 15 items passed, 442 s
   PASS  sdc          32 of 32 items passed, 442 s
   PASS  gatesim      24 of 24 items passed, 461 s
   PASS  drc          3 of 3 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 522 s
   PASS  ir           2 of 2 items passed, 536 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The engine's check lines in ``make signoff``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  crossings    7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 359 s
   PASS  parasitics   3 of 3 items passed, 375 s
   PASS  electrical   19 of 19 items passed, 376 s
   PASS  grid         7 of 7 items passed, 376 s
   PASS  corners      14 of 14 items passed, 381 s
   PASS  slack        54 of 54 items passed, 381 s
   PASS  macros       7 of 7 items passed, 473 s
   PASS  coverage     3 of 3 items passed, 567 s
   PASS  bench        16 of 16 items passed, 613 s
   PASS  rtl          6 of 6 items passed, 695 s
   PASS  power        4 of 4 items passed, 743 s
   PASS  lvs          7 of 7 items passed, 764 s
   PASS  exceptions   3 of 3 items passed, 796 s
   PASS  constrained  26 of 26 items passed, 796 s
   PASS  clocks       24 of 24 items passed, 796 s
   PASS  sdc          33 of 33 items passed, 797 s
   PASS  gatesim      24 of 24 items passed, 941 s
   PASS  routing      6 of 6 items passed, 1178 s
   PASS  ir           2 of 2 items passed, 1206 s
   PASS  mutants      2 of 2 items passed, 1763 s
   PASS  drc          3 of 3 items passed, 3111 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared

The tile's equivalence check notes that 406 of its 17,028 compare points, the multipliers' upper product
registers, rest on 20,000 random cycles rather than a full proof, as in release 1.0. The mutant runs leave
one survivor at each level: the engine's control mutant 94 and the tile's control mutant 98, each with its
written reason in Penafiel-PIC plan (section Test plan). The tile's control mutants are now caught at 95%
(19 of 20), against 90% in release 1.0, and the engine's stay at 95%. Coverage is unchanged: tile 100% of
lines and branches, engine 99.4% and 98.9%.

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
   PASS SLVT share, pic_engine top logic: 2480 of 48546 cells, 5.1%, limit 35%
   PASS SLVT share, engine as placed: 18192 of 265210 cells, 6.9%, limit 35%
   PASS chain balance, push_tile: chains 0: 1324, 1: 1324, 2: 1324, 3: 1324 cells, largest deviation 0.00% of the mean, limit 5%
   PASS chain balance, pic_engine top: chains 32: 7804, 33: 7805 cells, largest deviation 0.01% of the mean, limit 5%
   N/A clock-pin slew: no SDC sets set_max_transition -clock_path, so the specification's clock slew measurement does not apply
   7 passed, 0 failed
   PASS flat func slow: setup 6.0 ps, hold 16.2 ps, 0 drivers without parasitics
   PASS flat bist slow: setup 6.0 ps, hold 16.2 ps, 0 drivers without parasitics
   PASS flat shift slow: setup 4556.2 ps, hold 16.2 ps, 0 drivers without parasitics
   PASS flat func fast: setup 281.5 ps, hold 9.3 ps, 0 drivers without parasitics
   PASS flat bist fast: setup 281.5 ps, hold 9.3 ps, 0 drivers without parasitics
   PASS flat shift fast: setup 4808.9 ps, hold 9.3 ps, 0 drivers without parasitics
   full         random  PASS  cycles 10362; reported none failing
   stuck_north  random  PASS  cycles 10362; planted tile 5 macro 5 word 37 stuck at 1; reported tile 5 macro 5 (u_bank_2.u_ram) address 37
   stuck_south  random  PASS  cycles 10362; planted tile 2 macro 2 word 201 stuck at 0; reported tile 2 macro 2 (u_pbuf_1.u_ram) address 201
   restart      random  PASS  cycles 10362; reported none failing; refused start 3220 cycles after the accepted one
   busy         random  PASS  cycles -; reported none failing; refused start while tile 0 holds a work unit, and ingress resumed
   15 passed, 0 failed                        (BIST on the final netlists, each run at random, ones and zeros)
   bad reference, failed as it must: read_back: push_tile.func.sdc does not read: Error: push_tile.func.sdc, 34 STA-0130
   PASS hand-off read-back: 12 sessions, every endpoint constrained, no negative slack

Hand-off read-back
------------------

The hand-off folder of this run holds the written SDCs, whose first lines name commit ``eba388829c1a``, and
its manifests name the same commit. ``make checks-handoff`` read them back as ``runs/handoff-sdc-1.rst``
describes, with these figures (SS and FF, each mode; sign-off's figures from the same run):

.. code-block:: text

   level       mode   corner  written SDC setup/hold ps  project SDC, same timer  sign-off setup/hold ps  written - sign-off  written - project
   push_tile   func   SS           16.5 / 16.1               16.5 / 16.1             23.3 / 16.3        -6.8* / -0.2        +0.0 / +0.0
   push_tile   func   FF          235.4 / 5.5               235.6 / 5.7             245.7 / 4.8         -10.3* / +0.7       -0.2 / -0.2
   push_tile   bist   SS           16.5 / 16.1               16.5 / 16.1             23.3 / 16.3        -6.8* / -0.2        +0.0 / +0.0
   push_tile   bist   FF          235.4 / 5.5               235.6 / 5.7             245.7 / 4.8         -10.3* / +0.7       -0.2 / -0.2
   push_tile   shift  SS         3700.7 / 16.1             3699.7 / 16.1           3741.2 / 16.3        -40.5* / -0.2       +1.0 / +0.0
   push_tile   shift  FF         3835.4 / 5.5              3835.6 / 5.7            3845.7 / 4.8         -10.3* / +0.7       -0.2 / -0.2
   pic_engine  func   SS           18.4 / 22.1               18.4 / 22.1             20.7 / 20.3        -2.3* / +1.8*       +0.0 / +0.0
   pic_engine  func   FF          276.9 / 13.4              281.5 / 13.4            290.4 / 12.6        -13.5* / +0.8       -4.6* / +0.0
   pic_engine  bist   SS           18.4 / 22.1               18.4 / 22.1             20.7 / 20.3        -2.3* / +1.8*       +0.0 / +0.0
   pic_engine  bist   FF          276.9 / 13.4              281.5 / 13.4            290.4 / 12.6        -13.5* / +0.8       -4.6* / +0.0
   pic_engine  shift  SS         4556.2 / 17.9             4556.2 / 17.9           4555.3 / 14.4        +0.9 / +3.5*        +0.0 / +0.0
   pic_engine  shift  FF         4808.9 / 13.4             4808.9 / 13.4           4809.0 / 12.6        -0.1 / +0.8         +0.0 / +0.0
   * more than 1 ps from the sign-off's figure

Only the engine's FF setup in ``func`` and ``bist`` changes by more than 1 ps with the written file (-4.6
ps), because its reference register lies 3.2 ps from the FF mean. The other differences from sign-off come
from the read-back program and appear with the project's own constraints too.

The routed pictures that both runs drew are the same bytes as those committed in ``doc/images``, and the
manifests of both hand-off folders name commit ``eba388829c1a``.

Before and after
----------------

============================================  ==========================  ==========================
figure                                        release 1.0 (``aa5f214``)   release 1.1 (``eba3888``)
============================================  ==========================  ==========================
tile setup slack, SS / hold slack, FF         +23.3 / +4.8 ps             +23.3 / +4.8 ps
engine setup slack, SS / hold slack, FF       +20.4 / +10.2 ps            +20.7 / +12.6 ps
flat setup, SS / hold, FF                     +6.0 / +9.3 ps              +6.0 / +9.3 ps
flat shift setup, SS                          +4,499.6 ps                 +4,556.2 ps
engine top cells as placed                    49,955, 4,329 hold cells    48,546, 2,920 hold cells
engine top cell area                          8,920 um2                   8,813.7 um2
engine clock insertion SS / TT / FF           613.5 / 443.1 / 344.0 ps    613.2 / 442.9 / 343.8 ps
engine clock skew                             84.3 ps                     84.7 ps
engine power, workload activity               671.8 mW                    671.7 mW
engine static IR drop                         1.05% (7.4 mV)              1.05% (7.4 mV)
SLVT share, top / engine as placed            5.0% / 6.8%                 5.1% / 6.9%
tile control mutants caught                   18 of 20 (90%)              19 of 20 (95%)
size check, tile / top (ceiling)              56,000 / 24,000 x 1.5       42,000 / 46,500
hand-off SDC                                  copies that source the      plain SDC, read back
                                              sign-off's helpers
============================================  ==========================  ==========================

The tile's layout and figures are the same in both releases. Both levels' die, utilization, channels,
chains, BIST cycles (10,362 engine, 10,247 tile) and throughput (10 x 6 = 60) are unchanged.

Not run or partly run
---------------------

The drc windows that the command does not draw (it ran on 40 of the tile's 196 windows and 391 of the
engine's 1,952); the clock-pin slew measurement, which does not apply; timing of the BIST run on the
netlists, which has no delays; the read-back at TT, and in any timing program other than the layout
program and, by hand, OpenSTA (``runs/handoff-sdc-1.rst``).
