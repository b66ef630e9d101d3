Engine core reset with the gated tile
=====================================

Once the tile with a clock gate in front of every macro clock pin (``9013a9f``) was placed in the engine, the
core reset gave the engine its worst setup path twice, first in the layout and then at sign-off. This record
covers the five engine runs from that tile up to ``b752a5d``, the commit on which release 1.2's
``make signoff`` ran. It was written after the runs, from the messages of the commits named below and from
the logs of the flow and of the sign-off command that were kept. Figures that neither holds are marked as
not recorded.

Reset split by corridor
-----------------------

The core reset leaves its synchronizer in the band and reaches registers in the band and in both corridors,
together with an inverter's net of the same spread. In the first layout with the gated tile (run 1a) the
repair buffered the two nets as one line that crossed between the south and the north corridor at every
column, 35 stages deep (figure from the message of ``dd7442a``). The flow ended 325 ps short of setup on the
reset path to ``tile_idle_q[7]``. Its report on the global routes after repair:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS     |  Viol  |  Worst
             | Buffers |  Gates  | Buffers  |  Gates | Swaps |          |          |            | Endpts |  Endpt
       final |       0 |     909 |        0 |      0 |     1 |    +0.0% | -311.448 |    -3898.6 |     32 | tile_idle_q\[7\]$_DFF_P_/D
   worst slack max -325.28
   worst slack min 6.55
   tns max -4331.54

Why the gated tile led the repair to that order was not analysed. Commit ``dd7442a`` removes the cause
instead. After global placement ``flow/pic_engine/reset_tree.tcl`` gives each corridor's loads of the reset
their own buffer at the band's edge, moves the inverter to the band's edge and splits its net the same way,
so the repair then buffers each corridor along its length. The layout of run 1b printed:

.. code-block:: text

   core reset: 14 loads of _20138_ in the south corridor behind their own buffer
   core reset: 15 loads of _20138_ in the north corridor behind their own buffer
   core reset: 6 loads of _20137_ in the south corridor behind their own buffer
   core reset: 6 loads of _20137_ in the north corridor behind their own buffer
   worst slack max 8.13
   worst slack min 7.75
   tns max 0.00

In both layouts the worst hold is the input of the APB reset synchronizer, which the repair does not bring
up to its margin. The tile's views and the top's synthesis were built again between runs 1a and 1b (31,367
and then 31,672 synthesized top cells), so the two layouts differ by more than the split.

Reset bound at sign-off
-----------------------

Each reset enters only the first stage of its synchronizer, so its path is bounded to 1 ns instead of timed,
and the bound counts from the late arrival of a reference register. Its hold check stays because mode
``shift`` times both resets as inputs of the tester's clock, so the repair adds hold cells on that path.
After the hold repair at its causes was merged (``1aedc57``), sign-off's timing checks alone
(``signoff run signoff/pic_engine.toml --only timing``, run 1c) failed on that path:

.. code-block:: text

   FAIL  slack        52 of 54 items passed, 239 s
           fail setup/func/SS: -0.01401 ns (at least 0), rst_n to u_rst_sync_core.u_sync.stage1_q$_DFF_P_/D; 1 of 32438 endpoints miss, by 0.01401 ns in all
           fail setup/bist/SS: -0.01401 ns (at least 0), rst_n to u_rst_sync_core.u_sync.stage1_q$_DFF_P_/D; 1 of 32438 endpoints miss, by 0.01401 ns in all

The layout had ended the same path at +5 ps (message of ``8b1fc45``), and the flow's worst setup on the
global routes of that layout was +5.33 ps. The flow reads this path about 20 ps shorter than sign-off,
because it takes its slow-corner reference among the merge nodes and row-bus stages while sign-off takes its
own among all registers. The hold cells that the repair adds on the path then fill the bound as the flow
sees it, and sign-off finds the difference missing. Commit ``8b1fc45`` therefore bounds both resets to
970 ps in the flow's constraints, 30 ps short of the bound that sign-off applies, whose constraints are
unchanged. Run 1d,
the same timing checks on the layout rebuilt with it, passed every check:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 220 s
   figures: period_ns=1 setup_slack_ns=0.015024 hold_slack_ns=0.007598 timed_endpoints=98295 exceptions=19 excepted_endpoints=204 max_delays_ns=1

The message of ``8b1fc45`` counts 1,360 hold cells in the top of that layout.

After the merge of the top's chains stitched again on the built tree (``b752a5d``), run 1e passed with
+36.3 ps of setup and +9.3 ps of hold. Its worst setup path at SS is now ``presetn`` to the APB synchronizer,
and the core reset's path has +44.4 ps (``func``, SS, clock tree and delay cells abridged):

.. code-block:: text

    0.6546 ^ u_parser.port_data_q[112]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.7546 v input external delay
    0.7568 v rst_n (in)
    0.7765 v input283/Y (BUFx3_ASAP7_75t_SL)
    0.8771 v hold14366/Y (HB4xp67_ASAP7_75t_R)
    0.9355 v hold14367/Y (HB2xp67_ASAP7_75t_R)
    0.9356 v u_rst_sync_core.u_sync.stage1_q$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
    0.9800   data required time
    0.0444   slack (MET)

Run 1e's figures by mode and corner, in ps:

=======  ==========  ==========  ==========  ==========
mode     setup SS    hold SS     setup FF    hold FF
=======  ==========  ==========  ==========  ==========
func     +36.3       +30.5       +303.0      +9.3
bist     +36.3       +30.5       +303.0      +9.3
shift    +4,533.8    +30.5       +4,798.6    +9.3
=======  ==========  ==========  ==========  ==========

Its setup at SS and hold at FF equal the engine's figures from ``make signoff`` on the same commit in
release 1.2 (``runs/release-1-2.rst``).

Runs
----

The flow's figures are its own on the global routes after repair, at both corners. Sign-off's are with
extracted parasitics and 5% OCV, setup at SS and hold the worst of all corners. Slack in ps.

=====  ========================  ====================  ========  =======  ====================================
run    commit                    judged by             setup     hold     worst setup end
=====  ========================  ====================  ========  =======  ====================================
1a     ``6c966a7`` + work tree   flow                  -325.3    +6.55    ``tile_idle_q[7]`` from ``rst_n``
1b     ``dd7442a``               flow                  +8.1      +7.8     not in the log
1c     ``1aedc57``               sign-off timing       -14.0     +5.8     ``rst_n`` to its synchronizer
1d     ``8b1fc45``               sign-off timing       +15.0     +7.6     not in the log
1e     ``b752a5d``               sign-off timing       +36.3     +9.3     ``presetn`` to its synchronizer
=====  ========================  ====================  ========  =======  ====================================

Run 1a was made before any of release 1.2's commits existed, while main stood at ``6c966a7`` and the gated
tile was not yet committed (it became ``9013a9f``). Runs 1b and 1d were made on the changes that were then
committed as ``dd7442a`` and ``8b1fc45``, whose messages give their figures. Runs 1c, 1d and 1e each judged
the layout that the flow had built just before, on the commit given, which is known from the times of the
logs and not from the runs themselves.

Not recorded or not run
-----------------------

The flow's figures on the final extraction for runs 1a and 1b, the worst setup ends of runs 1b and 1d, and
the area and placed cell counts of all five runs were not recorded. Runs 1c to 1e ran the timing checks
alone, so overflow, DRC, power, IR drop and the other checks were not judged on those layouts, and their
worst paths are kept for run 1e only. Two layouts built between runs 1a and 1b with earlier forms of the split
ended at -390.8 and +4.3 ps of setup on the global routes and were not kept. No flat timing across both
levels, no whole sign-off and no ``make signoff`` was run on any of these layouts.
