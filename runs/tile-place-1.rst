Push tile placement and the multiplier count
============================================

The first placement of the full push tile decided the multiplier count and the tile outline. Synthesis at the
slow corner gave these counts for the three counts that the specification allows:

=================  =======  ==========  =========
multipliers        4        5           6
=================  =======  ==========  =========
interval           14       11          10
synthesized cells  21,008   22,196      23,054
=================  =======  ==========  =========

At six multipliers the placed tile holds 25,238 cells besides about 3,100 taps, the nearest of the three to the
planned 28,000, and meets the throughput goal exactly (10 x 6 = 60). ``NUM_MULTIPLIERS`` stays at 6.

The outline follows from the synthesized area at 52% utilization: a core of 133.488 x 131.490 um in a die of
134.352 x 132.030 um, smaller than the plan's estimate of 137.7 um because the datapath came out smaller than
0.14 um2 a cell with 20% added. Placement raised the utilization to 53.0%.

Placement at the slow corner, with scan cells, clock gates, 5% OCV, 10% on the typical-only SRAM views and
30 ps of uncertainty, but ideal clocks, meets the period with 16.4 ps to spare. The worst paths are the
deposit's forwarding loop and the first stage of the multipliers:

.. code-block:: text

   u_pipe.u_deposit.g_bank[2].forward_q -> u_pipe.u_deposit.g_bank[2].sum_q[40]          +16.4 ps
   u_pipe.u_mul_array.g_mul[5].b_q[3]   -> u_pipe.u_mul_array.g_mul[5].u_mul.low_q[23]   +21.1 ps
   u_pipe.u_gather.g_component[0].a0[0] -> u_pipe.u_mul_array.g_mul[0].a_q[17]           +29.4 ps

The four scan chains hold 1,323 to 1,324 cells, and the placed netlist was proved equal to the RTL with the
scan enable held at 0. No clock tree, routing or hold repair was run.
