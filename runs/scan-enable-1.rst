The scan enable timed in mode shift
===================================

Up to release 1.5's first sign-off, mode ``shift`` of both levels held ``test_scan_en`` at 1 by case
analysis, as ``func`` and ``bist`` hold it at 0, so no sign-off mode timed its paths: the timing reports of
every mode listed no path from ``test_scan_en``. The tester switches the enable between shift and capture,
and it reaches every scan cell, so the budget of the test ports belongs to it as well. Mode ``shift`` now
holds ``test_mode`` alone by case analysis and gives ``test_scan_en`` the scan chains' budget from the mean
clock arrival at the port registers: 4 ns outside the engine and 6 ns outside the tile (60% of the tile's
10 ns), with a minimum of 0 at both. No exception was added, and no other constraint changed; the layout
constraints changed in their comments alone, so the layouts are those of release 1.4 and release 1.5.

Freeing the enable also puts every path through the scan cells' data inputs into ``shift``, at 10 ns with
``clk`` and ``pclk`` in phase, the functional crossings between them included. The layout constraints
already time the enable with ten core periods of setup and keep the hold check of every crossing with the
clocks in phase, so the hold repair of both layouts had seen these paths.

Sign-off --only runs
--------------------

``signoff run signoff/push_tile.toml --only timing`` and ``signoff run signoff/pic_engine.toml --only
timing`` ran in the main checkout on the layouts that make rebuilt there from the sources of ``dc59406``
(release 1.4's tile and engine). Both passed every timing check (slack, sdc, constrained,
exceptions, clocks, electrical, corners, parasitics). The table gives the enable's paths, from each level's
``timing/shift/<corner>/sta.tsv``, which lists every timed endpoint with its startpoint:

==========  ======  ===========  ===========================================  ====================================
level       corner  endpoints    worst setup                                  worst hold
==========  ======  ===========  ===========================================  ====================================
push_tile   SS      5,296        +2,740.5 ps, ``u_pipe.u_gather...cp[8]``/SE  +75.0 ps, ``u_pipe.u_zigzag
                                                                              .cell_first[6]``/SE
push_tile   FF      5,296        +3,374.8 ps, ``u_ingress.data_q[23]``/SE     +35.2 ps, ``u_pipe.u_zigzag
                                                                              .cell_first[6]``/SE
pic_engine  SS      15,685       +2,566.5 ps, ``u_tile_3/test_scan_en``       +54.5 ps, ``u_dispatch
                                                                              .credit_field_q[2]``/SE
pic_engine  FF      15,685       +4,215.2 ps, ``u_tile_3/test_scan_en``       +15.1 ps, ``u_packer.g_row[0]
                                                                              .g_slot[0].slot_q[64]``/SE
==========  ======  ===========  ===========================================  ====================================

The engine's 15,685 endpoints are its 15,677 registers and the eight tiles' ``test_scan_en`` pins, which the
tile's timing view times with its own setup and hold arcs. The tile's timed endpoints rose from 34,443 to
39,739, the 5,296 scan cells' enable pins. The worst setup path at the engine (``timing/shift/SS/setup.rpt``,
first path, times in ns):

.. code-block:: text

   Startpoint: test_scan_en (input port clocked by clk)
   Endpoint: u_tile_3 (rising edge-triggered flip-flop clocked by clk)
                                 4.0000    4.6340 ^ input external delay
        1    1.3526    0.0131    0.0024    4.6364 ^ test_scan_en (in)
                       0.0119    0.0001    6.7218 ^ u_tile_3/test_scan_en (push_tile)
                                           6.7218   data arrival time
                                -0.9663    9.2883   library setup time
                                           2.5665   slack (MET)

The enable crosses the band through 36 buffers of the layout's repair (2.09 ns from the port) to the tile,
whose view gives it 0.97 ns of setup inside the tile. The levels' figures over all modes did not move: the
tile's setup +24.8 ps at SS and hold +9.0 ps at FF, the engine's +28.7 ps and +9.8 ps. The engine's timed
endpoints rose from 98,703 to 114,388.

Flat timing across both levels
------------------------------

``constraints/flat.shift.sdc`` takes the engine's mode constraints, so the project's flat timing (both
netlists, every tile copy with the tile's SPEF) times the enable too. Run in the main checkout on the same
layouts with ``make`` of ``build/checks/flat/extracted/slow_shift.txt`` and ``fast_shift.txt``:

.. code-block:: text

   PASS flat shift slow: setup 2494.6 ps, hold 28.2 ps, 0 drivers without parasitics
   PASS flat shift fast: setup 4186.5 ps, hold 7.6 ps, 0 drivers without parasitics

The slow corner's worst setup lies at the tiles' input pins (2,494.6 ps), where the engine's own run puts the
enable's worst path (``u_tile_3/test_scan_en``, +2,566.5 ps).

make signoff
------------

``make signoff NUM_CORES=14`` ran on a fresh clone of ``0ee98ef`` with an empty ``build/`` and took 1 hour
36 minutes (``real 95m46.529s``), ending with no error from make. It rebuilt the tile and release 1.4's engine
from their sources, laid release 1.5's change into that engine, and passed all three configurations, with
every project script on both engines and both proofs passing:

.. code-block:: text

   SIGNOFF PASS push_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS pic_engine_eco2: 31 passed; not applicable: antenna, faults, record

The record that it wrote, ``runs/signoff.csv``, differs from release 1.5's in ``timed_endpoints`` alone:
``push_tile`` 34,443 to 39,739, ``pic_engine`` 98,703 to 114,388 and ``pic_engine_eco2`` 98,706 to 114,391. Every
other figure, slack, power and cell count included, is as before. The enable's paths in mode ``shift``, from
each configuration's ``timing/shift/<corner>/sta.tsv`` (rows whose startpoint is ``test_scan_en``):

===================  ======  =========  =================================  ====================================
configuration        corner  endpoints  worst setup                        worst hold
===================  ======  =========  =================================  ====================================
``push_tile``        SS      5,296      +2,740.5 ps                        +75.0 ps
``push_tile``        FF      5,296      +3,374.8 ps                        +35.2 ps
``pic_engine``       SS      15,685     +2,566.5 ps, ``u_tile_3``          +54.5 ps
``pic_engine``       FF      15,685     +4,215.2 ps, ``u_tile_3``          +15.1 ps
``pic_engine_eco2``  SS      15,685     +2,569.3 ps, ``u_tile_3``          +57.7 ps, ``u_dispatch
                                                                           .credit_field_q[2]``/SE
``pic_engine_eco2``  FF      15,685     +4,215.2 ps, ``u_tile_3``          +15.6 ps, ``u_packer.g_row[0]
                                                                           .g_slot[0].slot_q[64]``/SE
===================  ======  =========  =================================  ====================================

The tile and release 1.4's engine give the figures and endpoints of the ``--only`` runs above. The project's
flat timing in the same run (``make checks`` and ``make eco2-checks``):

.. code-block:: text

   PASS flat shift slow: setup 2494.6 ps, hold 28.2 ps, 0 drivers without parasitics    (release 1.4)
   PASS flat shift fast: setup 4186.5 ps, hold 7.6 ps, 0 drivers without parasitics     (release 1.4)
   PASS flat shift slow: setup 2494.3 ps, hold 28.2 ps, 0 drivers without parasitics    (release 1.5)
   PASS flat shift fast: setup 4183.5 ps, hold 7.6 ps, 0 drivers without parasitics     (release 1.5)

The read-back of the written hand-off SDCs, mode ``shift`` with the enable timed, gave setup +2,716.1 ps at SS
and +3,366.9 ps at FF for the tile, +2,496.1 ps and +4,185.8 ps for the engine, with every endpoint
constrained. The flat figures of ``func`` and ``bist`` (setup +13.4 ps at SS, hold +7.6 ps at FF) did not move.

make release
------------

``make release NUM_CORES=7`` on a fresh clone of ``bb2ac17``, which adds the record of the run above, took
2 hours 11 minutes (7,844 s) and passed ``push_tile``, ``pic_engine`` and ``pic_engine_eco2`` under the release bars,
with every project script and both proofs passing (``runs/release-1-5.rst``). Its timing figures, the
enable's included, and its ``timed_endpoints`` are those of ``make signoff`` above.
