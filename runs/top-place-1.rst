Engine placement, first run
===========================

The first placement of the engine, on a placed trial tile of 134.352 x 132.030 um, missed the period in
``func`` at the slow corner by 131 ps. Clocks were ideal and the tiles were read through their slow timing
view, so the figures are estimates.

Every failing path carried a register signal across the die in one cycle:

.. code-block:: text

   tile_reset_n_q -> u_tile_4/rst_n                 -130.8 ps
   u_bist.step_q -> u_row_bus_0.result_q[0][*]      -81 to -117 ps
   u_merge_0_3.busy -> u_bist.engine_busy           -35 to -238 ps, varying between runs
   u_tile_3/test_scan_out -> test_scan_out[*]       -77 ps

One register drove the resets of all eight tiles. The BIST result load was decoded in the band and fanned
out to every stage of both row buses in the same cycle. The busy flags of the merge nodes and the idle
flags of the tiles were ORed in the band straight from their columns, about 550 um away. The scan
outputs had the 400 ps stream budget in ``func``, where they carry nothing.

In the flow's own constraints ``test_scan_en`` and ``test_mode`` were timed at the core period to every
scan enable pin, which added most of the 7,173 repair buffers and set the flow's worst slack of -293 ps.

Fixes, in the next run: a reset register for each tile, a load register at each result-bus stage with the
read-out one cycle later, a registered busy chain along each row that moves one column a cycle, a 100 ps
outside budget for the scan ports in ``func`` and ``bist``, and a setup of ten core periods for the test
enables in the flow's constraints alone (sign-off times them in ``shift``).

=================  ===========  ===========
figure             this run     next run
=================  ===========  ===========
setup WNS (func)   -130.8 ps    +58.8 ps
setup TNS (func)   -1,151.8 ps  0 ps
placed cells       28,042       27,971
=================  ===========  ===========
