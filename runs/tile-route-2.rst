Push tile at 52% routed utilization
===================================

The first routed tile (``tile-route-1``, commit ``d3aded1``) read 54.3% utilization in
``make checks-targets`` against the specification's 52% within 2 points. Its outline had been derived at
52% of the synthesized cell area, before the clock tree, hold buffers and timing repair added 9.9% to the
cells. The floorplan now sizes the core for the routed cell area, with ``TILE_LAYOUT_GROWTH`` at 10%
(commit ``6017c16``), and the tile was taken to GDS again with nothing else changed.

.. code-block:: text

   outline: cells 3903.8 um2, macros 5149.8 um2, about 3114 taps
   outline: die 136.080 x 136.350 um, core 135.216 x 135.810 um, utilization 49.8% before repair, 51.9% expected when routed
   PASS tile utilization: 51.7% of a 135.22 x 135.81 um core (cells, taps and macros), target 52% within 2 points

========================  ==========================  ==========================
figure                    tile-route-1 (``d3aded1``)  tile-route-2 (``6017c16``)
========================  ==========================  ==========================
core                      131.328 x 133.650 um        135.216 x 135.810 um
die                       132.192 x 134.190 um        136.080 x 136.350 um
routed utilization        54.3%                       51.7%
placed cells              27,241                      27,083
cell area routed          4,295.8 um2                 4,245.8 um2
setup, slow (sign-off)    +44.1 ps                    +23.3 ps
hold, fast (sign-off)     +9.0 ps                     +4.8 ps
IR drop                   0.65%                       0.71% (4.9 mV)
power, workload           82.0 mW                     81.5 mW
clock latency, slow       342 ps (view)               273 ps (sign-off), 275 ps (view)
clock skew, slow          not recorded                15.3 ps (sign-off)
SLVT share                10.8%                       7.3%
========================  ==========================  ==========================

The whole sign-off run on the new tile (``signoff run signoff/push_tile.toml``, 14 minutes 42 seconds at
``-j 4`` beside the engine's flow) passed every check except ``record``, which compares the main figures
with ``runs/signoff.csv``. The outline had moved them on purpose:

.. code-block:: text

   FAIL  record       16 of 19 items passed
           fail core_area_um2: 18364, recorded as 17552 (within 351)
           fail die_area_um2: 18555, recorded as 17739 (within 355)
           fail setup_slack_ns: 0.023261, recorded as 0.044126 (within 0.02)
   SIGNOFF FAIL push_tile (not signed off): 28 passed; failed: record

A partial run, ``--only placement,parasitics,slack --record``, renewed those figures in
``runs/signoff.csv``. The other 28 checks passed in that run, among them slack in all three modes at both
corners, clocks, drc (no violation), lvs, ir, mutants (30 of 30 and 18 of 20 in control logic) and coverage
(100% of lines and branches). The tile's clock tree reaches its registers in 264 to 280 ps at the slow corner,
with the macros 57 to 61 ps ahead of the register mean (``make push_tile-final``, ``clock_final.txt``).
Setup slack fell by 21 ps. The worst paths at the slow corner in ``func`` now run inside the multipliers, from
an operand register to the middle stage (``u_mul_array.g_mul[0].b_q`` to ``u_mul.mid_q``). Why these paths
lost slack with the wider core was not analysed; the tile meets timing with that margin.

A second whole run on the same tile, from a checkout at ``e4e2d64`` with the renewed record and the new benches, ended in SIGNOFF
PASS in 12 minutes 44 seconds at ``-j 4``:

.. code-block:: text

   figures: bench_particle_interval=10 bench_unit_gap_cycles=532 bench_multipliers=6 bench_bist_cycles=10247
            synth_cells=23247 die_area_um2=18555 core_area_um2=18364 cell_area_um2=4245.8 power_mw=81.471
            setup_slack_ns=0.023261 hold_slack_ns=0.004777 timed_endpoints=34410 particle_slots=60
   SIGNOFF PASS push_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
