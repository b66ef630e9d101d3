Push tile clock tree and routing
================================

These runs took the push tile from placement to GDS. Setup is read at the slow corner and hold at the fast
corner; overflow is counted against the router's reduced capacity.

==================================  ============  ============  ======================  ========  =====
run                                 stage         setup WNS     hold                    overflow  DRC
==================================  ============  ============  ======================  ========  =====
A1 macros on a high clock net       clock tree    +5.4 ps       -140 ps, 4,164 buffers
A4 macro buffers from the clock     clock tree    +28.9 ps      +10 ps, 3,842 buffers
A5 pin latency built as skew        detail route  +18.4 ps      met, 1,658 buffers      6 (M6)    0
A6 M6 reserve 0.15                  final         +19.7 ps      +9.3 ps                 2 (M5)    0
port buffers on the scan outputs    final         +16.8 ps      +9.2 ps                 2 (M5)    0
M5 reserve 0.1                      final         +35.9 ps      +9.3 ps                 0         0
==================================  ============  ============  ======================  ========  =====

The first tree hung the seven macros on a high clock net with nothing between, so they were clocked ahead of
their input registers by far more than the 50 ps of input hold needs, and hold repair took 4,164 buffers. A
buffer for each macro fed from the clock port loaded the root of the ungated branch (160 ps). The tree that
was kept gives each macro's clock pin a latency of -60 ps, which the builder turns into real skew: the macros
lead the register mean by 51 to 57 ps at the slow corner, and hold repair needs about 1,600 buffers in all.
Two runs that walked the tree by script were dropped, one killed for memory after 21 minutes because the walk
followed a clock gate's enable into the data logic.

The stock layer reserve of 0.25 left six tracks of overflow on M6 at the west edge of the bank pairs, and at
0.2 on M5 two tracks in front of the particle buffers' pins; the reserves were set to 0.15 on M6 and 0.1 on
M5. The first sign-off timing run failed ``electrical/port_buffers`` on ``test_scan_out[0..2]``, which scan
stitching had wired straight to the last chain cell; the flow now buffers every scan output.

The final tile: 27,241 placed cells, utilization 54.3%, insertion delay 342, 247 and 192 ps at the slow,
typical and fast corners, skew 15 ps, port-register spread 9.8 ps, clock slew 31.5 ps. A whole sign-off run
on it (``signoff run signoff/push_tile.toml``, 12 minutes) passed every check but ``record``, which needs
``runs/signoff.csv``: setup slack +44.1 ps and hold +9.0 ps with extracted parasitics, power 82.0 mW, IR drop
0.65% against 1%, no router or DRC violation. The insertion delay is above the plan's 235 ps estimate and the
macros' lead is short of 60 ps; the engine's tree takes the figures from the tile's views.
