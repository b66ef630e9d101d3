Engine sign-off, fourth whole run
=================================

The engine of commit ``017a9f1`` (layout I with the scan order that keeps each synchronizer's stages
together, ``runs/top-route-2.rst``) was judged with ``signoff run signoff/pic_engine.toml -j 6`` from a
worktree of that commit, on the routed tile of ``tile-route-2``. The main checkout rebuilt the same layout
with ``make handoff`` at the pinned thread count, and its DEF and netlist were identical to the worktree's.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      1 of 1 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       24 of 24 items passed
   FAIL  constrained  25 of 26 items passed
           fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous
                one a set_max_delay): test_scan_in[33]
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          33 of 33 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 391 of the die's 1952 windows; --seed draws others
           note: 646283 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed
           fail push_tile: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pic_engine: run once with --record, and commit it
   SIGNOFF FAIL pic_engine (not signed off): 28 passed; failed: constrained, levels, record; not applicable:
                frozen, antenna, faults

The run took 142 minutes at ``-j 6`` beside other work. Timing met in all three modes at both corners with
extracted parasitics and 5% OCV: setup +25.8 ps at SS and hold +7.9 ps at FF, over 98,295 timed endpoints.
The clock tree reaches the engine's registers 637 ps after ``clk`` at the mean, with 84.4 ps of skew, 34.3 ps
of spread at the port registers and 27.2 ps of slew. Three checks failed, none of them on the layout's
timing, power or geometry.

``constrained`` failed on a constraint. ``test_scan_in[33]`` was timed from the core clock's reference in
``func`` and ``bist``, while chain 33 starts on the APB registers, so its hold fell under the hold cut between
the two clocks. Commit ``187a205`` makes it count from pclk's mean arrival, as ``shift`` already did. A partial
run on the same layout with that commit (``--only constrained,sdc,exceptions,slack,corners,clocks,electrical,
parasitics``) passed all eight checks with the same slack.

``levels`` failed, and ``power`` and ``ir`` passed on wrong inputs, because the run did not find the tile's own
sign-off report in the worktree. It gave each tile no power (its note: "the power of push_tile is only what
Liberty and power.macro_mw state"), so its IR figures, 0.69% on VDD and 0.54% on VSS at 20 mW in all, do not
count. A partial run in the main checkout, where the tile's report lies (``--only power,ir``, the same layout
and commit), gave each tile its own run's 81.5 mW:

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=671.89
   Worstcase IR drop: 8.16e-03 V   Percentage drop  : 1.17 %   (VDD)
   Worstcase IR drop: 7.37e-03 V   Percentage drop  : 1.05 %   (VSS)

Against the first whole run's 2.24% and 2.57%, the second grid brings both rails well inside the top's 2%.

After the tile's own whole run in the main checkout had ended in SIGNOFF PASS on the same GDS
(``runs/tile-route-2.rst``), ``--only levels`` there passed 1 of 1.

``record`` failed because ``runs/signoff.csv`` holds no figures of the engine yet. They are written by a whole
run with ``--record`` in the main checkout, which was not started: at 142 minutes it would not have ended
within this pass.

The run's other figures: ``bench_bist_cycles=10362``, ``bench_cycles_per_particle=1.571``,
``bench_unit_gap_cycles=1937``, ``synth_cells=30878``, die 192,390 um2, cell area 9,964 um2 at the top and
723,820 um of signal wire. The engine is therefore not signed off. What remains is one whole run in the main
checkout at the current commit, with ``--record``.
