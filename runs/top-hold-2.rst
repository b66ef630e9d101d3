Engine hold repair without padding
==================================

The engine of ``ba51815`` (the layout of release 1.0) held 4,329 hold cells, and most repaired paths ended
far above the 15 ps repair margin (a parser register had 7 hold cells and +105 ps). This record traces that
over-repair to its cause and gives the change, which leaves 2,920 hold cells with more hold slack at sign-off.

Where the slack lies
--------------------

``scripts/hold_cell_slack.tcl`` reports the worst hold slack through each hold cell's output. On the
sign-off's database and fast-corner parasitics of ``aa5f214`` (the same layout as ``ba51815``), in ``func``
and ``shift`` at FF, the worse of the two modes:

============  =========================  =========================
slack, ps     hold cells, ``aa5f214``    hold cells, this change
============  =========================  =========================
0 to 20       12                         9
20 to 40      290                        1,595
40 to 60      240                        776
60 to 80      1,050                      44
80 to 100     1,617                      493
100 and over  1,116                      2
untimed       4                          1
total         4,329                      2,920
============  =========================  =========================

The same run at SS and TT gave every hold cell more slack than at FF, so no other corner needs them. The
flow's own view after its repair, the global-route database with the slow and fast libraries and
global-route parasitics, already showed 2,515 hold cells between 60 and 80 ps and 1,210 between 80 and
100 ps. The padding was therefore made by the repair itself, and not by a gap between the estimate and
extraction.

Cause
-----

``tools/hold_repair_trial.tcl`` takes the hold cells out of the global-route database and repairs hold again.
At a margin of 15 ps it found 1,295 endpoints under the margin and added 4,236 cells, as the flow had. One of
them shows the cause. ``u_bist.north_result_q[27][7]`` met hold at +18.8 ps without any hold cell, and the
repair still gave it three cells, after which it stood at +54.9 ps. The repair by default also pads ends
that already meet the margin. With padding limited to the ends that miss it, the trial added 1,702 cells
and ended at exactly 15.0 ps.

A layout with that setting alone and the margin kept at 15 ps had 1,707 cells, but sign-off read hold
+2.0 ps on a path without hold cells between two columns (``u_merge_0_1.out_word_q[11]`` to a chain slot of
``u_merge_0_0``). The flow had seen +15.7 ps. Extraction put the launch branch (``south_1``) 22 ps earlier
and the capture branch 10 ps earlier than the global-route estimate, a gap of 13.7 ps. The default padding
had covered that gap by chance.

Change
------

The repair margin is set from that gap: 20 ps, so that about 6 ps would be left at sign-off on the worst
such path, and only ends under the margin are repaired (``flow/pic_engine/config.mk``,
``global_route_stage.tcl`` and the repair's option in ``tools/pic_engine_layout.mk``). Trials at the margin
(no layout) gave 2,894 cells at 20 ps, and 12,673 at 25 ps, at which the repair stopped at 21.7 ps, since
many ends lie between 20 and 25 ps.

A second attempt chose the port budgets' reference register again after the branches are evened out on
the global routes, since the egress outputs still carry about 500 hold cells at +80 ps. The flow's
reference (a merge node register) arrives 379 ps after the clock at the fast corner, where the egress
registers arrive at 294 ps, while sign-off chooses its reference for each corner nearest that corner's
mean. Choosing again gave another merge node register and inserted 2,926 hold cells against 2,914, so it was
not kept. One reference for both corners in the flow against one for each corner at sign-off remains the cause
of those 500 cells.

Results
-------

=====================================  =======================  =======================
figure                                 ``aa5f214``              this change
=====================================  =======================  =======================
hold cells in the routed engine        4,329                    2,920
endpoints under the margin on global   1,311 (margin 15 ps)     2,864 (margin 20 ps)
routes
top cells (``make checks-targets``)    49,955                   48,546
engine cells as placed                 266,619                  265,210
sign-off setup, SS                     +20.4 ps                 +20.7 ps
sign-off hold, FF                      +10.2 ps                 +12.6 ps
flat setup / hold (slow / fast)        +6.0 / +9.3 ps           +6.0 / +9.3 ps
=====================================  =======================  =======================

The figures of ``aa5f214`` come from its ``make signoff`` (``runs/release-1.rst``). Those of the change were
first read from ``signoff run --only slack,electrical,corners`` and ``make checks-flat`` on the main
checkout's layout, and then the same in ``make signoff NUM_CORES=8`` on a fresh clone of ``ac2107b``, which
rebuilt both levels and gave the same layout. The top's cell area fell from 8,920.0 to 8,813.7 um2, its wire
length from 676,545 to 674,442 um, and the engine's power at workload activity from 671.8 to 671.7 mW; the
static drop stayed at 1.05%.

make signoff
------------

.. code-block:: text

   SIGNOFF PASS push_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine: 30 passed; not applicable: frozen, antenna, faults, record
   34 passed, 0 failed                        (scan shift through every chain, chain map read back)
   control outputs: 6 passed, 0 failed        (push tile, four-state reset)
   control outputs: 4 passed, 0 failed        (engine, four-state reset)
   PASS SLVT share, pic_engine top logic: 2480 of 48546 cells, 5.1%, limit 35%
   PASS SLVT share, engine as placed: 18192 of 265210 cells, 6.9%, limit 35%
   7 passed, 0 failed                         (targets)
   PASS flat func slow: setup 6.0 ps, hold 16.2 ps, 0 drivers without parasitics
   PASS flat bist slow: setup 6.0 ps, hold 16.2 ps, 0 drivers without parasitics
   PASS flat shift slow: setup 4556.2 ps, hold 16.2 ps, 0 drivers without parasitics
   PASS flat func fast: setup 281.5 ps, hold 9.3 ps, 0 drivers without parasitics
   PASS flat bist fast: setup 281.5 ps, hold 9.3 ps, 0 drivers without parasitics
   PASS flat shift fast: setup 4808.9 ps, hold 9.3 ps, 0 drivers without parasitics
   15 passed, 0 failed                        (BIST on the final netlists)

The recorded figures are in ``runs/signoff.csv``. The release bars were not run on this layout.

How the scripts ran
-------------------

``scripts/hold_cell_slack.tcl`` ran in OpenROAD at two threads on the sign-off's ``layout/final.odb``, with
the sign-off's Liberty list for the corner, its parasitics and the mode's SDC. The repair trials ran through
``make pic_engine-hold-trial`` on the global-route database. Not traced further: the 493 hold cells at
+80 ps on the egress outputs.
