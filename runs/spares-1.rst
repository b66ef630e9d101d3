Spare groups of release 1.4
===========================

Both levels carry spare groups from this run on, placed by ``flow/common/spares.tcl`` after the scan swap
and fixed before global placement. A grid at the pitch of ``spares.json`` is centred on the core. Each grid
cell takes one group: at its grid point where cells can stand there, and else at the middle of its
standard-cell area where that area is at least a quarter of the cell, which puts groups along the engine's
corridors and the tile's channels between macros. A group is 16 cells in two rows, 3.186 um wide. The engine's
ten metal revision cells are fixed in one row beside ``u_apb.apb_prdata[7:0]`` after global placement
(``flow/pic_engine/metal_revision.tcl``).

==========  =========  ======  =====  ==============  ===================================
level       pitch um   groups  cells  reach um         area
==========  =========  ======  =====  ==============  ===================================
push_tile   30         22      352    20.9 (of 30)    36.9 um2, 0.20 points of utilization
pic_engine  40         41      656    25.8 (of 40)    68.7 um2
==========  =========  ======  =====  ==============  ===================================

Reach is the farthest register's distance to the middle of its nearest group, which the placement checks
now hold to ``register_distance_um``.

First layouts
-------------

With groups on the grid alone, the tile reached GDS with its final report at +46.5 ps setup and +8.9 ps fast
hold, but its clock tree came out three levels deeper (latency 345 to 412 ps against 269 to 334). The engine
balances its own tree to the tile's insertion delay, so its aim rose from 610 to 683 ps, and hold repair
left the reset synchronizer's first stage at -37.2 ps on the global routes:

.. code-block:: text

   final |       4 |    1534 |            0 |    +0.1% | -37.190 | -51.284 | u_rst_sync_core.u_sync.stage1_q$_DFF_P_/D

The tile was then laid out again on placements varied by ``PLACE_DENSITY`` (0.60 to 0.65), eight times
without spares and thirteen times with them under the rules of this record or close variants. The tree's
latency spread over 293 to 363 ps without spares and 297 to 412 ps with them, and setup in the final report
over +12 to +49 ps and +14 to +47 ps. The deep tree was one draw of that spread. Global routing stopped on
an overflow of one to four edges in one run without spares and three with them, all but one at the west
pin edge of ``u_bank_0``, the tile's tightest area in every run. On release 1.3's tile views the engine's
reset synchronizer end held +6.9 to +10.8 ps at the global route without spares and +1.7 to +8.2 ps with
them. It is the engine's hardest hold end in every run.

On the engine, 25 of the 59 overflowing edges left on the global routes stood within 10 um of a group, most
beside the corridor clock branches below and above the tap windows (x 112, 254, 396 and 538 um), where the
trees crowd the corridors already. Groups now keep 10 um clear of the tap windows' columns
(``ENGINE_SPARE_CLEARANCE``), and at both levels 5 um clear of every macro's pin edges
(``SPARE_PIN_KEEPOUT``), which keeps the room for pin and hold buffers. Afterwards 9 of 71 edges were near a
group, and the rest sat at the branch points as in release 1.3's layout.

Final layouts
-------------

Both levels of 9f226c3 are release 1.3's layouts, built again by the same make targets, and their sign-off
figures are release 1.3's. The engine's final layout also takes the metal revision RTL. The figures with
spares come from the flow's logs and reports and from ``signoff run --only slack`` on each final layout.

=================================  ==================  ==================
push_tile                          9f226c3             with spares
=================================  ==================  ==================
final report setup, slow           +24.2 ps            +15.8 ps
final report hold, fast            +9.8 ps             +9.9 ps
sign-off setup                     +41.3 ps            +24.8 ps
sign-off hold                      +10.0 ps            +10.1 ps
utilization, routed                52.04%              52.30%
clock latency, tree step           269 to 334 ps       254 to 318 ps
hold buffers                       2,072               2,409
global route overflow              0                   0
global route wire                  297,137 um          302,238 um
router violations                  0                   0
=================================  ==================  ==================

=================================  ==================  ==================
pic_engine                         9f226c3             with spares
=================================  ==================  ==================
global route setup                 +8.2 ps             +3.1 ps
global route hold                  +10.8 ps            +13.1 ps
sign-off setup                     +36.3 ps            +26.9 ps
sign-off hold                      +9.3 ps             +10.0 ps
hold cells                         1,171               897
global route overflow, edges       32                  75
global route wire                  786,385 um          794,706 um
router violations                  0                   0
=================================  ==================  ==================

The tile's worst setup path is a multiplier of ``u_mul_array`` from register to register, all logic depth.
Its cells stand around ``spare_15`` in the channel between the particle buffers. Runs without the three
groups of that channel gave +14 to +21 ps in the final report, no better than with them, so no rule was
made for it. The engine's worst setup path is ``rst_n`` to ``u_rst_sync_core.u_sync.stage1_q``, whose hold
cells take its setup slack. Both figures lie within the spread of the varied runs above.

Checks
------

* ``make push_tile-ci``: the floorplan check passed 17 of 17, counting 22 spares apart from the 5,296 chained
  scan cells, and the placed tile was proved equal to the RTL with the groups in.
* ``make chain-map`` and ``make early`` passed. Release 1.3's chain map stopped on the new layouts with
  ``scan cell spare_19_register_0 is on no chain``, and its floorplan check failed ``scan chains`` and
  ``scan enable`` on 22 cells.
* ``signoff run --only structure,equiv,rtl,placement`` passed on the tile. On the engine equiv, rtl and
  placement passed, and structure failed on the metal revision's entries alone:

  .. code-block:: text

     fail listed: 8 [[allow]] names that match no finding: constant_output u_apb.u_metal_revision.u_bit0, ...

  The spares, whose outputs are open, are no finding of that check at either level.
* Every spare of both final layouts is FIRM and dont_touch, at the place it took before global placement,
  with each input on its group's tie-low net, every output open and each tie-low net routed.
* The group count stopped the flow against a plan of 21 groups, and the reach check against a limit of
  15 um.

Not run
-------

Whole sign-off, power and IR drop with the spares in, and the spare check of release 1.4 were not run.
