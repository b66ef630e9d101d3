Engine scan-shift hold cells at their cause
===========================================

The engine top of ``cc46b70`` held 3,560 hold cells, 1,514 of them on scan shift paths (release 1.1 had 1,175
of 2,920). This record traces the shift paths that the repair pads, gives the two changes to the flow and
their figures. Both levels were built in this record's own ``build/`` with the flow at four threads, the
layout before the change as well, so the two layouts differ only by the change. Cells are counted by
``scripts/added_cells.py`` on the routed netlist with the typical libraries and the tile's typical view, and
hold cells by clock relation by ``scripts/hold_classes.tcl`` on the global-route database.

Cause
-----

The shift paths were timed on the global-route database with its hold cells taken out, with the flow's
constraints (``test_scan_en`` free) at the slow and fast corner as the repair sees them. The table counts each
path at the worse corner. The paths below are reported at FF with both clock paths in full, as
``scripts/hold_paths.tcl`` reports them, and summed up by ``scripts/hold_paths.py`` (times in ps). The relation
of launch and capture is taken from the clock net of each register, its clock gate and its branch buffer.

=================================  ======  ================  ==========
relation of the two registers      paths   under 20 ps       under 0 ps
=================================  ======  ================  ==========
one leaf                           12,812  309               0
one clock gate, two leaves         1,804   662               0
one plain branch, two leaves       859     364               0
two gates of one branch            65      56                6
two branches                       67      46                34
=================================  ======  ================  ==========

1,397 of the 1,437 paths that the repair padded met hold already, between 0 and 20 ps, and only the margin of
20 ps made it pad them. That margin covers the gap between the global-route estimate and extraction on
branches of different columns. The stitch after the first placement keeps the registers of one clock gate or
one branch together, but it cannot know the leaves that the tree builder makes later, so 2,795 shift paths
joined two leaves. Two leaves of one gate part below the gate's first buffers, and the derates on those 40 to
50 ps and the leaves' own skew cost about 5 to 15 ps:

.. code-block:: text

   class   slack   launch  capture  common at  below L  below C  credit  common point / endpoint
   gate    11.57   366.36  427.15   376.87     39.69    50.28    50.21   clkbuf_1_0_0__16840_ / u_merge_0_2.g_tile_slot[4].slot_q[83]

A register also moved between branches after the stitch, because the branches are taken again from the
placement at the tree. Here two bits of one row-bus stage sit on the branches of columns 2 and 3, which part
at the trunk, and the capture clock arrives 100 ps later at the fast corner:

.. code-block:: text

     2.18  358.13 ^ u_row_bus_0.data_q[3][12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)     clkbuf_leaf_15_clk_south_2_plain
    39.37  397.51 ^ u_row_bus_0.data_q[3][12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...           (three hold cells)
     2.11  457.83 ^ u_row_bus_0.data_q[3][8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)      clkbuf_leaf_0_clk_south_3_plain
   -18.74  447.10   clock reconvergence pessimism
           -56.7 ps at FF without the hold cells (-64.8 ps at SS), +41.2 ps at FF with them

Within one leaf, a minimum-size flip-flop shifting into its neighbour holds only about 19 ps, since the
falling clock-to-output at FF is 35.7 ps against a hold time of 8.1 ps and the uncertainty of 8 ps:

.. code-block:: text

   35.66  365.76 v u_bist.north_result_q[9][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    8.00  389.20   clock uncertainty
  -50.01  339.19   clock reconvergence pessimism
    8.10  347.29   library hold time
           18.54   slack (MET)

Of the 309 such paths under 20 ps, 278 launch and capture on ``SDFHx1`` RVT cells. On the three layouts of
this record the flow's extraction differed from the global-route estimate by at most 5.3 ps (4.0, 5.3 and
3.6 ps) on paths within one leaf that had no hold cell and 12 to 30 ps of slack, against the 14 ps between
columns that sets the margin.

Fix
---

The top's chains are stitched a second time on the global routes, after the branches are evened out
(``flow/pic_engine/scan_stitch.tcl``, sourced again by ``global_route_stage.tcl``). Each chain follows the
built tree and enters every subtree once, with each leaf in nearest-neighbour order. Below a branch buffer
the nearest subtree comes next. Above it the latest subtree at the fast corner comes first, so a chain runs
from the east column to the band and every path between branches runs from the later clock to the earlier.
The stitch keeps each chain's registers, its balance, its ports and the lockup latch, and it removes the
buffers that served only the old shift paths. Ordering every level of the tree by arrival left 305 paths
under 20 ps in a trial on the global-route database, against 459 for the order kept, but added 17.6 mm of
scan wire against 2.2 mm. A layout with that order had 331 scan-shift hold cells and 35.6 mm more routed
wire, so it was not kept.

The hold repair on the global routes (``flow/pic_engine/global_route_stage.tcl``) now runs twice. The scan
inputs whose shift path starts on the same leaf net are left out of the first repair, at 20 ps, by a hold
false path that is taken off after it. A second repair then pads them, and any other end, to 12 ps, which
leaves about 7 ps after the largest gap seen. The sign-off constraints and the margin of every other path
are unchanged.

Results
-------

=====================================  ===============  ================  ======================
figure                                 before           chains on tree    and leaf paths at 12 ps
=====================================  ===============  ================  ======================
hold cells, egress outputs             474              488               488
hold cells, ingress inputs             518              522               522
hold cells, tile to merge node         874              862               864
hold cells, scan shift                 1,514            492               254
hold cells, other                      180              179               179
hold cells in all                      3,560            2,543             2,307
shift hold cells, one leaf             345              269               30
shift hold cells, one gate             668              101               101
shift hold cells, one branch           427              107               108
shift hold cells, two branches         58               10                10
scan repair buffers                    2,015            1,977             1,977
top cells as placed                    49,542           48,494            48,260
shift paths within one leaf            12,812           14,718            14,718
scan wire, register to register        40.9 mm          43.1 mm           43.1 mm
routed wire length                     686,831 um       705,386 um        704,645 um
flow on global routes, setup / hold    +8.1 / +7.8      +3.1 / +7.8       +3.1 / +7.8
flow, setup at SS / hold at FF         +18.8 / +12.7    not timed         +18.7 / +8.6
=====================================  ===============  ================  ======================

The flow's figures in the last two rows come from its own constraints, on the global routes after the repair
and on its final extraction. The hold of 7.8 ps on the global routes is the input of the APB reset
synchronizer, which the repair does not reach in any of the three. The last layout
was also judged by ``signoff run signoff/pic_engine.toml --only slack,clocks`` (run ``so_1``):

=====  ==============  ============  ============
mode   setup at SS     hold at SS    hold at FF
=====  ==============  ============  ============
func   +20.5 ps        +13.3 ps      +6.1 ps
bist   +20.5 ps        +13.3 ps      +6.1 ps
shift  +4,038 ps       +13.3 ps      +6.1 ps
=====  ==============  ============  ============

``slack`` passed all 54 items. The worst hold at FF in every mode is now a shift path where a chain passes
from column 1 to column 0 (``u_merge_0_1.out_word_q[65]`` to a chain slot of ``u_merge_0_0``). It read
+22.1 ps on the global routes without a hold cell and +6.1 ps at sign-off, a loss of 16 ps between columns
where the margin assumes 14 ps. Functional paths from column 1 to column 0 (``u_merge_1_1`` to the chain
slots of ``u_merge_1_0``) read +8.2 ps. ``clocks`` failed on the port
skew in ``func`` and ``bist``:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.057425 ns (at most 0.05), u_row_bus_0.data_q[3][4]$_DFF_P_/CLK at 0.701, mean 0.6436
   fail port_skew/func/FF/clk: 0.050254 ns (at most 0.05), u_parser.entry_0_q[10]$_DFF_P_/CLK at 0.3076, mean 0.3579

That register's clock arrives at 654.6 to 759.1 ps at SS after the change and at 654.7 to 759.2 ps before it,
so the miss comes from the tree and the evening out of the branches, which this change does not touch.

Not run
-------

No whole sign-off was run, and sign-off was not run on the layout before the change, whose figures are the
flow's own. ``make checks-scan`` shifted all 34 chains of the last layout and passed (34 passed, 0 failed), and
``make checks-targets`` passed with chains of 7,804 and 7,805 cells (0.01% off the mean). The flat timing
across both levels, the BIST netlist run and the hand-off checks were not run on it.
