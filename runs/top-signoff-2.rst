Engine sign-off, second and third whole runs
============================================

Both runs were judged with ``signoff run signoff/pic_engine.toml`` from a worktree of the commit named, on
that commit's layout and on the routed tile of ``tile-route-2``. Each was stopped once its failures were
known and fixed, to leave time for a run on the fixed layout, so neither has a verdict.

Second run, layout H (``d3836aa``)
----------------------------------

Stopped after 75 minutes, while gatesim was compiling the final netlist and drc had checked four of its
windows. Lock, size, placement, structure, design, lvs, equiv and grid passed.

.. code-block:: text

   FAIL  crossings    6 of 8 items passed, 1639 s
           fail reset/rst_n: presetn to u_apb.apb_prdata[0]: stage 1 of 2 (u_apb.apb_prdata[0]) must feed
                one flip-flop of its own clock and nothing else, ...
           fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken

==========  ==============  ===============  =========================================================
mode        SS hold         FF hold          worst paths
==========  ==============  ===============  =========================================================
func        -43.6 ps        -24.7 ps         ``apb_penable``, ``apb_psel`` into their APB registers
bist        -43.6 ps        -24.7 ps         the same
shift       -101.5 ps       -48.4 ps         ``rst_n`` and ``presetn`` into their synchronizers, then
                                             the two APB inputs
==========  ==============  ===============  =========================================================

Setup was met in every mode and corner that had reported (+160.6 ps in ``bist`` at SS). The diagnosis and
the fixes (the kept reset bypass gate, the resets' entry for ``shift`` removed, the test-enable multicycles
counted in clk periods, the resets' hold timed in the flow, a hold margin of 15 ps) are in
``runs/top-route-2.rst``. The four drc windows that had run held markers of three rules that are not in the
command's list of stock rules (an unnamed rule on sliver triangles at the band's west edge, V1.M2.EN.2 and
GCUT.AUX.1); whether the check counts them was not reached in this run.

Third run, layout I (``a1f5cf8``)
---------------------------------

Stopped after 18 minutes, once crossings had failed and the stitch had been fixed. Timing had reported
``func`` at SS (setup +5.9 ps, hold +8.2 ps) and at FF (hold +5.4 ps), and ``bist`` and ``shift`` at FF, all
met.

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 362 s
           fail reset/rst_n: presetn to u_rst_sync_apb.u_sync.stage1_q: stage 1 of 2
                (u_rst_sync_apb.u_sync.stage1_q) must feed one flip-flop of its own clock and nothing else,
                and feeds scan_lockup_33, ...

Chain 33 had been ordered by height, and the first stage of the APB reset synchronizer came last among the
pclk cells, so it fed the lockup latch as well as its second stage. The stitch now places every second stage
right after its first (``017a9f1``), and the crossings check passed 7 of 7 on the rebuilt layout.
