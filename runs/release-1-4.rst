Release 1.4: make signoff at a46dbca and make release at 961427d
================================================================

Release 1.4 is a full-layer base with release 1.3's function in the RTL, spare groups at both levels and the
metal revision in the low byte of ``ID`` (Penafiel-PIC plan, section Spare cells and metal revision). ``make
signoff`` rebuilds both levels to GDS, runs the sign-off command on ``push_tile`` and ``pic_engine``, the
project's scripts on both levels (``make checks``, with the spare check and the revision check) and the units
proof (``make proof``).

First attempt
-------------

``make signoff NUM_CORES=8`` on a fresh clone of ``17f6fa1`` stopped at the tile's global route, which make
fails on any overflow:

.. code-block:: text

   global route overflow on 6 gcell edges, listed in .../congestion.rpt
   violation type: Horizontal congestion
       comment: capacity:7 usage:8 congestion:1
       bbox = (61.5600, 26.2200) - (62.1300, 26.7900) on Layer -
   M6              303123         75419           24.88%             1 /  0 /  6

The six edges lie in one row of M6 over the west edge of ``u_bank_0``, where the supply straps leave few
tracks and the wires that cross the bank pair meet. This is the spot for which the tile's M6 reserve had been
lowered to 0.15, and the spare layouts had seen one to four edges there in some placements with and without
spares (``runs/spares-1.rst``). The nearest spare group stands about 10 um from it. With a reserve of 0.1 on
M6, as on M5, the same placement routed globally with no overflow (M6 at 21.9% of its tracks), and
``a46dbca`` makes that change.

make signoff
------------

``make signoff NUM_CORES=8`` on a fresh clone of ``a46dbca`` with an empty ``build/`` took 54 minutes and
ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS push_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine: 30 passed; not applicable: frozen, antenna, faults, record
   check_spares push_tile: 7 passed, 0 failed
   check_spares pic_engine: 8 passed, 0 failed
   PASS register distance: 15677 registers, farthest u_core_regs.outside_count_q[11]$_DFFE_PP_ at 34.99 um from group 26
   PASS metal revision cells: 10 cells of u_apb.u_metal_revision FIXED in one row at y 274.860 um from x 1.458 um, reading 0x03
   SCAN chain 33: PASS, 7839 cells, inverted, 17952 register reads
   control outputs: 4 passed, 0 failed
   PASS flat func slow: setup 13.4 ps, hold 28.2 ps, 0 drivers without parasitics
   PASS flat func fast: setup 305.3 ps, hold 7.6 ps, 0 drivers without parasitics
   PASS hold cells, pic_engine top: 1398 cells named hold, goal at most 1500
   PASS hand-off read-back: 12 sessions, every endpoint constrained, no negative slack
   unchanged  PASS  ID read 50494303, expected 50494303
   flipped    PASS  ID read 504943fc, expected 504943fc
   SBY [units_count_prove] DONE (PASS, rc=0)

The scan shift passed on all 34 chains with the chain map read back, the four-state reset on both levels, the
targets, flat timing in all three modes at both corners, the 15 BIST runs on the final netlists (10,362
cycles), the read-back of the hand-off SDCs, the macro clock gates at the workload (whose self-test first
failed on a field memory clocked every cycle, as it must), the spare check at both levels and the revision
check. The run wrote both levels' figures to ``runs/signoff.csv``.

==================================  ===================  ===================  ===================  ===================
figure                              tile, release 1.3    tile, release 1.4    engine, release 1.3  engine, release 1.4
==================================  ===================  ===================  ===================  ===================
setup at SS, every mode             +41.3 ps             +24.8 ps             +35.9 ps             +28.7 ps
hold at FF, every mode              +10.0 ps             +9.0 ps              +9.3 ps              +9.8 ps
flat setup / hold                                                             +17.9 / +8.2 ps      +13.4 / +7.6 ps
power at the workload               58.9 mW              58.4 mW              491.4 mW             486.4 mW
static IR drop                      0.35%                0.35%                0.97%                0.83%
placed cells                        27,528               27,404               46,850               47,022
spares                                                   256 (16 groups)                           615 (41 groups)
hold cells                                                                    1,168                1,398
lines / branches                    100 / 100%           100 / 100%           99.45 / 98.95%       99.45 / 98.95%
mutants, all / control              30/30, 19/20         30/30, 19/20         30/30, 19/20         29/30, 19/20
==================================  ===================  ===================  ===================  ===================

The engine column of release 1.3 is its ECO'd engine. The tile's setup margin is within the spread of +14
to +49 ps that its final report showed over placements with and without spares (``runs/spares-1.rst``). The
engine's new mutant survivor 29 is the revision's tie-low net stuck at 0, an equivalent mutant
(``runs/revision-1.rst``).

Not run or partly run: drc on the windows that the command draws, 391 of the engine's 1,952 and 40 of the tile's 196; a commercial
timer; BIST on the netlists without delays; a metal-only trial on the routed top.

make release
------------

``make release NUM_CORES=8`` on a fresh clone of ``961427d``, which adds the record of the run above and documents,
took 54.5 minutes (3,271 s) and ended with exit status 0. Every check ran, nothing was pending, and the figures were
compared with the committed record:

.. code-block:: text

   SIGNOFF PASS push_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pic_engine: 31 passed; not applicable: frozen, antenna, faults

Every project script passed again on both levels, and so did the units proof. CI ran beside it on another
clean clone of ``961427d`` with an empty home folder and passed in 538 s.
