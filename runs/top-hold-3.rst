Engine hold cells at their causes
=================================

The engine of release 1.1 (``eba3888``) holds 2,920 hold cells in its top. The layout of this change holds
1,270, with setup and hold met at SS and FF in all three modes at sign-off. Every run below used four
threads (``NUM_CORES=4`` with the flows' thread counts set to 4 on make's command line). Rebuilt so from
``6c966a7``, the engine came out cell for cell as in release 1.1 (48,546 top cells, 2,920 hold cells), so
that build is the reference of the tables.

Classes
-------

``scripts/hold_classes.tcl`` now follows each chain of hold cells through buffers to the ends it reaches, so
that a chain ahead of an output's port buffer counts by its port. Counts on the global-route database, where
the flow inserts its hold cells:

====================================================  ============  ===========
class                                                 ``6c966a7``   this change
====================================================  ============  ===========
egress outputs (``egr_*``)                            497           0
merge-node registers fed by tile outputs              572           98
scan shift (SI pins)                                  1,174         198
ingress inputs (``u_parser``)                         537           743
other (register to register, resets, APB and more)    140           231
total                                                 2,920         1,270
====================================================  ============  ===========

The other class holds register-to-register paths (132 after the change), the resets (39), the APB inputs
(38), the ``egr_ready`` input (13) and synchronizer outputs (9).

Causes
------

The reference register was not the cause of the egress cells. In the flow's own view of ``6c966a7`` the
reference that it took for both corners arrived 353.6 ps after the clock at FF, against a mean of 360.3 ps,
and the register nearest the FF mean, which sign-off would take, lies 7 ps later still. Without their hold
cells the egress outputs missed by 15 to 20 ps at FF because the port registers clocked about 40 ps before
the mean there (314 to 320 ps). Their branch is evened out at the slow corner by 15 delay cells (BUFx2,
RVT), which keep 0.48 of their delay at FF, while the column branches, made mostly of trunk, M7 wire and
large buffers, keep about 0.6. The tile's own tree keeps 0.57, so at FF the corridor registers of columns 2
and 3 clocked 5 to 11 ps after their tiles, which the balance at SS did not see (DR-21).

Two further causes showed up on the way:

* The flow's estimates read the clock from the layer values alone and put the branches 11 to 42 ps later
  than sign-off's extraction, by a different amount on each column. Sign-off of ``6c966a7`` therefore saw
  columns 0 and 1 about 40 ps earlier than columns 2 and 3, which the flow had evened out. With the
  extraction rules read, the estimates came within 0 to 7 ps of extraction on every branch.
* The balancing could not take cells out of a branch whose node had none to give, so the column 3 branches
  stayed 70 ps late at SS once the estimates were right.

The scan-shift cells were almost all margin cells: without them the median shift end had +17.6 ps at FF,
under the 20 ps margin, which was sized for a 13.7 ps gap between the global-route estimate and extraction.

Changes
-------

=============================================================  ==========  ================================
step                                                           hold cells  notes
=============================================================  ==========  ================================
``6c966a7``                                                    2,920
estimates follow the extraction rules from the clock tree on   2,572       column 3 70 ps late at SS
balance at both corners, tile's tree cells, node fix           2,193       tiles 210, egress none
per-corner references taken among all registers                2,017       not kept, see below
per-corner references among the merge nodes and row buses      2,297       ingress 757
hold margin 15 ps                                              1,270
=============================================================  ==========  ================================

* ``tools/pic_engine_estimates.tcl`` has the layout tool's estimates follow the extraction rules, and the
  engine's hooks read it from the clock tree on.
* ``flow/pic_engine/clock_balance.tcl`` evens out the branches at SS and FF together. The delay mixes BUFx2
  RVT (about 28/14.5 ps in place) and BUFx4 SLVT (22/14 ps), whose fast-to-slow ratios bracket those of the
  branches. Each branch takes the pair of counts that comes nearest both aims, and each node takes the least
  that all branches below it want. Each tile pin is aimed earlier by the insertion delay of the tile's slow
  view at SS and of its fast view at FF, so a change of the tile's tree moves the aims with it. The branches'
  trees are built from the buffers of the tile's own tree, which ``flow/abstract.tcl`` lists from the tile's
  database, because with the new estimates the tree builder had turned to SLVT and LVT buffers. The
  difference between a tile's skew to its merge-node registers at FF and at SS fell from 2 to 16 ps (about 4 ps
  on most tiles) to within 2 ps on seven of the eight tiles.
* ``constraints/pic_engine.flow.sdc`` counts the late port budgets from the register nearest the SS mean
  and the early ones from the register nearest the FF mean, as sign-off does one corner at a time. OpenSTA
  keeps a reference pin of its own for each of ``-max`` and ``-min``. Taken among all registers, the FF
  reference became a band register (``u_core_regs``), which shares the band node with the parser and so
  credited the ingress inputs with common clock path that sign-off's register need not share. The flow
  therefore takes both references among the merge nodes and row-bus stages. Sign-off's own choice at this
  layout was ``u_merge_1_3.out_word_q[3]`` at FF and a slot of ``u_merge_0_0`` at SS. The sign-off SDCs are
  unchanged.
* The hold margin came down from 20 to 15 ps. On the layout repaired at 20 ps (sign-off timing run ``build/so_1``) the flow's
  hold slack on global routes lay above sign-off's by at most 13.3 ps, on a chain slot of ``u_merge_0_2``
  fed from ``u_merge_0_3``, and by more than 8 ps at only five ends, all long words between a column and its
  neighbour or the band. Of the 4,822 ends that the repair had left between 18 and 23 ps, the gap was at
  most 6.1 ps and under 3 ps for 99%. A repair trial on that database gave 1,226 cells at 15 ps and 1,493 at
  17 ps.

The ingress inputs are the class that remains. Their hold counts from a corridor register that shares only
the trunk's root with the parser, so the 5% derates on about 580 ps of clock path each side cost about
58 ps at SS and 34 ps at FF against an input buffer of about 15 ps. Before this change the parser's
registers clocked 30 ps before the mean at FF, which hid part of that at FF.

A trial that also evened out the clock gates behind each branch buffer narrowed their spread from 72 to
about 16 ps but left the branch balance unsettled after eight rounds, and gave 2,402 cells. It was not
kept.

Slack
-----

The flow's own reports (global-route database, two corners loaded, the flow's constraints with the test
enables free), in ps:

======================  ==================  ==================  ==================  ==================
layout                  setup SS            hold SS             setup FF            hold FF
======================  ==================  ==================  ==================  ==================
``6c966a7``             +14.3               +21.7               +267.8              +19.0
this change             +2.1                +23.4               +265.1              +15.1
======================  ==================  ==================  ==================  ==================

The worst setup path of the flow at SS runs from ``rst_n`` through the reset bypass to a merge node, which
only the flow times at 1 GHz because it leaves ``test_mode`` free. Of the paths that sign-off also times,
the flow's worst is ``egr_ready`` into the packer at +2.4 ps.

Sign-off, ``signoff run signoff/pic_engine.toml --only timing`` on the final layout (``build/so_2``), in ps:

=======  ==========  ==========  ==========  ==========
mode     setup SS    hold SS     setup FF    hold FF
=======  ==========  ==========  ==========  ==========
func     +17.4       +21.5       +289.3      +8.2
bist     +17.4       +21.5       +289.3      +8.2
shift    +4,590.1    +21.5       +4,818.6    +8.2
=======  ==========  ==========  ==========  ==========

Release 1.1 read +20.7 ps of setup at SS and +12.6 ps of hold at FF. The worst hold end at FF is the chain
slot ``u_merge_0_2.g_chain.g_chain_slot[0].slot_q[110]``, fed from the next column's merge node, the kind of
path on which the estimate reads hold best against extraction. At TT hold is +16.7 ps in every mode.

The clock checks passed in every mode. The largest port skew is 35.3 ps at SS (a packer slot,
against the limit of 50 ps), and 20.7 ps at FF, where release 1.1 had 44.3 ps. ``make checks-flat`` on the
same layouts passed in all three modes:

=======  ==========  ==========  ==========  ==========
mode     setup slow  hold slow   setup fast  hold fast
=======  ==========  ==========  ==========  ==========
func     +6.0        +16.2       +283.3      +9.2
bist     +6.0        +16.2       +283.3      +9.2
shift    +4,587.1    +16.2       +4,816.9    +9.2
=======  ==========  ==========  ==========  ==========

Figures
-------

=====================================  =====================  =====================
figure                                 ``6c966a7``            this change
=====================================  =====================  =====================
hold cells                             2,920                  1,270
clock insertion, SS / FF (sign-off)    613.2 / 343.8 ps       584.5 / 348.6 ps
clock skew (sign-off)                  84.7 ps                79.6 ps
top cells                              48,546                 46,076
top cell area                          8,813.7 um2            8,636.5 um2
SLVT cells of the top                  2,480                  2,254
=====================================  =====================  =====================

Not run
-------

The layout was built again from the last commit of the change, whose only later edit is a make
prerequisite, and its DEF came out byte for byte as the one judged above. No whole sign-off was run, and no
``make signoff``. The tile was rebuilt at four threads and its views were
written again; the tile's own sign-off was not run. The figures of ``6c966a7`` at sign-off are release 1.1's
(``runs/release-1-1.rst``), whose layout this rebuild repeats.
