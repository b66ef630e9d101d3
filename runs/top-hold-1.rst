Engine hold repair at its cause
===============================

The routed engine of ``017a9f1`` held 20,050 hold cells among its top's 70,527 cells. The flow had repaired
hold twice, after the clock tree with placement parasitics (8,569 cells) and again on the global routes
(11,506 cells), at a margin of 15 ps. The engine at ``ba51815`` holds 4,329, with hold met at both corners in
every mode. This record covers the classes of hold path, their causes, the three fixes and the figures.

Classes before
--------------

``scripts/hold_classes.tcl`` on the routed database counts each chain of hold cells by the endpoint that it
drives and the point that it starts from. For a shift path it also gives the clock relation of the two
registers, from the leaf driver, clock gate and branch buffer of each.

=========================  ==========  =========================================================
class                      hold cells  note
=========================  ==========  =========================================================
scan shift                 14,544      9,205 within one branch but under different clock gates,
                                       5,210 between branches, 39 on one leaf or gate
from a tile                3,283       tile outputs into the merge nodes
register to register       1,554       351 of them between branches
ingress input              516         ``u_parser``
egress input               350         ``u_packer``
reset, synchronizers,      156
APB and test inputs
=========================  ==========  =========================================================

The largest groups were shift paths in the merge nodes (1,171 to 1,769 cells each) and the packer (1,250).

``scripts/hold_paths.tcl`` reports the worst hold path into the endpoints of the three longest chains of each
class with both clock paths in full, and ``scripts/hold_paths.py`` takes out the common point and the depth
below it, on the sign-off's fast-corner parasitics of ``017a9f1``. Times in ps at FF, ``shift`` mode:

=====================  =====  ===========  =======================  ==============  ======
endpoint               hold   slack        common point             below it,       credit
                       cells  without                               launch/capture
=====================  =====  ===========  =======================  ==============  ======
merge node slot, SI    6      -29.4        ``clkbuf_trunk_root``    295 / 357       2.7
merge node slot, SI    5      -29.8        column 0 tap             245 / 296       10.2
row bus stage, SI      5      -32.6        first trunk repeater     266 / 321       7.7
parser port register   2      -27.5        ``clkbuf_trunk_root``    305 / 342       0.0
merge node from tile   0      +132.1       column 0 tap             438 / 297       10.2
=====================  =====  ===========  =======================  ==============  ======

A shift path between two registers of one merge node had its common point at the trunk's root. Each branch
of the top carried its own chain of 9 to 24 delay cells (``clock_branches_routed.txt``), so about 300 ps of
each clock path was not shared and the 5% derates on it cost about 30 ps, against a clock-to-output of about
40 ps. The chains were ordered by position along the route alone, so neighbours in a chain belonged to
different clock gates and branches as often as not.

Fixes
-----

Three changes went into one run, each from the paths above:

* The delay that every branch below a node needs stands ahead of that node, and each branch keeps only its
  remainder. A band node at the trunk's root carries 10 cells for the four band branches (1 to 5 cells
  each), and each column's tap and a new column node carry 0 to 5 cells for the tiles and four corridor
  branches (``flow/pic_engine/clock_balance.tcl``, ``clock_tree.tcl``).
* The top's chains keep the registers of one clock gate, and the plain registers of one branch, together in
  nearest-neighbour order, with the groups along the route by their centres (``scan_stitch.tcl``, with the
  branch rule shared in ``clock_groups.tcl``). Chain lengths stay 7,804 and 7,805.
* Hold is repaired once, on the global routes, after the branches have been evened out there. The repair
  after the clock tree is left to setup.

The repair margin stays at 15 ps. The flow's last repair ended at +14.2 ps of hold slack and sign-off's
timing read +10.2 ps on the extracted layout, a gap of 4 ps. The ports' budgets, uncertainty and derates are
unchanged.

Results
-------

=====================================  =====================  =====================
figure                                 ``017a9f1``            ``ba51815``
=====================================  =====================  =====================
hold cells                             20,050                 4,329
endpoints repaired on global routes    5,621 (after 11,810    1,311
                                       after the tree)
top cells (``make checks-targets``)    70,527                 49,955
sign-off setup, SS                     +25.8 ps               +20.4 ps
sign-off hold, FF                      +7.9 ps                +10.2 ps
flat setup / hold (slow / fast)        +6.0 / +7.6 ps         +6.0 / +9.3 ps
top insertion, slow, mean              627 ps                 613 ps
top clock skew (sign-off)              84 ps                  84 ps
=====================================  =====================  =====================

Sign-off figures of ``ba51815`` come from ``signoff run --only timing`` on the routed engine, and the whole
run's figures from ``runs/make-signoff-1.rst``. The classes after:

=========================  ==========  =========================================================
class                      hold cells  note
=========================  ==========  =========================================================
from a tile                1,714       skew at the fast corner below the tap (DR-21)
register to register       1,326       most of them ahead of the egress output buffers
ingress input              1,082       reference register in a corridor branch, common point at
                                       the trunk's root
scan shift                 333         146 within a branch, 103 between branches
others                     180
=========================  ==========  =========================================================

Left as they are
----------------

The remaining classes come from the boundary to the tiles and from the ports. Between a tile and its
corridor registers, delay cells and the tile's own tree scale differently from the slow corner, at which the
branches are evened out, to the fast corner. Building the corridor side below the tap from the same clock
buffers as the tile's tree would be the next attempt. The input budget's reference is the sign-off's
register nearest the mean arrival, which lies in a corridor branch, so a port register shares only the
trunk's root with it. Many repaired paths end with far more slack than they need (a parser register has
7 hold cells and +105 ps where it needs +12 ps): the repair on global routes saw worse hold than the
extracted layout shows, which has not been traced.

The scripts ran in the layout program at two threads: ``scripts/hold_classes.tcl`` on each routed database,
and ``scripts/hold_paths.tcl`` with the fast libraries, the tile's fast view, the extracted parasitics and the
constraints of ``func`` and ``shift``, whose reports ``scripts/hold_paths.py`` summarizes.
