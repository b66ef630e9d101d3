Engine placement after the cross-die fixes
==========================================

The same trial tile as the first run, with the RTL and constraint changes that the first run called for.
Placement at the slow corner with ideal clocks meets the period in ``func`` with 58.8 ps to spare and in
the flow's own constraints with 40.7 ps. Hold before the clock tree is +20.0 ps.

The worst paths now start at the core reset synchronizer and end on the first registers of the busy chain
and in the tiles' interface:

.. code-block:: text

   u_rst_sync_core.u_sync.stage2_q -> column_busy_q[4]       +58.8 ps
   u_tile_3 -> u_core_regs.overflow_pulse_q[3]               +77.9 ps
   u_bist.tile_bist_sel[2] -> u_tile_3                       +81.2 ps

Of the 27,971 placed cells, 6,900 are buffers. SLVT cells are 2.1% of the total. No clock tree, routing or
hold repair was run, so the figures are estimates that the first full pass will replace.
