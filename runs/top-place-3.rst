Engine placement with eight-word merge queues
=============================================

After the merge node's tile queue grew from four to eight words (DR-17), the engine was placed again from a
clean checkout, on the tile placed in the same checkout. Clocks are ideal and the tiles are read through their
slow timing view, so the figures are estimates.

Setup in ``func`` now misses by 284.4 ps on six endpoints, all of them at the packer's row inputs:

.. code-block:: text

   u_merge_1_0.tile_select_q[2] -> u_packer.g_row[1].g_slot[0].slot_q[57]                 -284.4 ps
   u_merge_0_0.g_chain.g_chain_slot[0].slot_q[74] -> u_packer.g_row[0].g_slot[1].slot_q[74] -179.2 ps
   u_merge_1_0.tile_select_q[4] -> u_packer.g_row[1].g_slot[0].slot_q[84]                  -20.9 ps
   u_bist.tile_bist_sel[1] -> u_tile_3                                                     +85.9 ps

The word that leaves the merge node of column 0 is selected from its eight queue words and two chain words
without a register and travels from the corridor to the packer in the band in the same cycle. With ten
sources of 130 bits spread over the corridor, single bits of that select reach the packer late. The next
step is a register on the word that leaves the column-0 merge node of each row (or the packer's row
queue beside that node), with one more word of room in the packer's row queue for the extra cycle of the
ready loop.

=================  ===========  ===========
figure             top-place-2  this run
=================  ===========  ===========
setup WNS (func)   +58.8 ps     -284.4 ps
setup TNS (func)   0 ps         -967.6 ps
failing endpoints  0            6
placed cells       27,971       35,086
=================  ===========  ===========

The next run, ``top-place-4``, registers the word that leaves every merge node. The wide select then stays
inside the node, each hop and the path to the packer start from a flip-flop, and ``func`` meets the period
with 156.4 ps to spare on 36,274 placed cells. The worst paths are now the BIST start and select broadcasts
to the far tiles (``u_bist.tile_bist_start -> u_tile_7``, +156.4 ps).
