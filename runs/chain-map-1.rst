Collar and chain map of the 017a9f1 layouts
===========================================

The first collar and chain map was written from the final netlists of commit ``017a9f1``, the routed tile of
``tile-route-2`` and the engine of ``top-route-2``, with the code of commit ``000f3da``. Both netlists were
read from copies of that build kept outside ``build/``, through ``make chain-map-handoff
CHAIN_MAP_TILE_NETLIST=... CHAIN_MAP_ENGINE_NETLIST=...``. The map was then read back by the scan shift
test, ``make checks-scan`` with ``TILE_RESULTS`` and ``PE_RESULTS`` pointed at the same copies.

.. code-block:: text

   chain_map: 4 chains of push_tile, 5296 scan cells, written to push_tile_chain_map.csv
   chain_map: 34 chains of pic_engine, 57977 scan cells, written to pic_engine_chain_map.csv

Summary
-------

Every chain of the tile carries 1,324 scan cells and no inverter. The count is even, so each chain leaves
the tile with its input polarity. The 751 collar registers and 154 registers of ``u_mbist`` lie on chains 0 to 3 as follows.

=====  ======  ==============  ===============  =============================================================
chain  length  collar          BIST controller  registers of each collar and of the controller
                registers       registers
=====  ======  ==============  ===============  =============================================================
0      1,324   108             0                ``u_field`` 108
1      1,324   23              0                ``u_field`` 23
2      1,324   146             1                ``u_pbuf_0`` 54, ``u_field`` 14, ``u_pbuf_1`` 28, ``u_bank_0``
                                                50, ``u_mbist`` 1
3      1,324   474             153              ``u_pbuf_0`` 91, ``u_pbuf_1`` 117, ``u_bank_0`` 29, ``u_bank_1``
                                                to ``u_bank_3`` 79 each, ``u_mbist`` 153
=====  ======  ==============  ===============  =============================================================

At the engine, chain 4 t + c enters ``u_tile_t`` at ``test_scan_in[c]`` and is tile chain c with the same
figures, for all eight copies. There is no inverter on the engine's path to or from any copy.

=====  ==============  ======  ========  ==========  ==========  ================================================
chain  owner           length  inverted  collar      BIST        synchronizer stages (bits) and latches
                                         registers   registers
=====  ==============  ======  ========  ==========  ==========  ================================================
4t+c   ``u_tile_t``    1,324   no        as chain c  as chain c  none
32     ``pic_engine``  7,804   no        0           0           ``u_rst_sync_core.u_sync`` (233, 234)
33     ``pic_engine``  7,805   yes       0           552         ``u_register_cdc.u_sync_alive`` (73, 74),
                                                                 ``u_sync_ack`` (75, 76), ``u_rst_sync_apb.u_sync``
                                                                 (106, 107), ``u_sync_request`` (767, 768),
                                                                 lockup latch ``scan_lockup_33`` at position 108
=====  ==============  ======  ========  ==========  ==========  ================================================

The 552 BIST registers of chain 33 are all of ``u_bist``. Every synchronizer has its second stage right after
its first, and no chain ends on a synchronizer.

What was checked
----------------

The traced order was compared with two other sources outside the committed scripts. The flow's own chain
list of the engine gives chains 32 and 33 in the same order, the lockup latch included. The chain tracer of
the scan shift test, which reads the DEF, gives the same order and inversion count on all 34 chains. The maps
that ``checks-scan`` writes from the netlists of the two final databases are identical byte for byte to the
hand-off maps from ``6_final.v``.

The scan shift test now reads every register of a collar, a BIST controller or a synchronizer that the map
names, and the lockup latch, in each of the last 32 shift cycles. Each value is compared with the bit that
entered the chain ``bit`` cycles earlier, inverted where the map says so.

.. code-block:: text

   scan_shift: 4 chains of 1324 to 1324 cells traced in layout.def, 905 registers of the chain map to read
   4 passed, 0 failed
   scan_shift: 34 chains of 1324 to 7805 cells traced in layout.def, 7803 registers of the chain map to read
   SCAN chain 33: PASS, 7805 cells, inverted, 17952 register reads
   34 passed, 0 failed

=============================================  ==========================  ==========================
the shift test on the 017a9f1 layouts          before                      after
=============================================  ==========================  ==========================
what is compared                               scan outputs                scan outputs and registers
registers read, tile                           0                           905, 32 times each
registers read, engine                         0                           7,803, 32 times each
=============================================  ==========================  ==========================

Bad input
---------

A copy of the engine map with positions 642 and 7643 of chain 33 swapped (``u_bist.south_result_q[15][0]``
and ``u_bist.south_result_q[27][7]``) was given to the test as ``CHECKS_ENGINE_REGISTER_MAP``. The test
failed, and no result file was written.

.. code-block:: text

   MAP chain 33: u_bist.south_result_q[27][7]$_DFF_P_ at bit 641 holds 0 after cycle 7838, the map predicts 1
   SCAN chain 33: FAIL, 7805 cells, 0 wrong bits from cycle -1, 0 known bits before cycle 7805, 26 of 17952 register reads wrong
   33 passed, 1 failed

A swap is found whenever the two registers hold different bits in at least one of the 32 reads. A copy of
the tile netlist with one scan input tied low made the map script stop with ``chain 3 reaches no scan input
from net _01826_ after 355 cells``.

Not checked
-----------

The snapshot had no chain report of the tile, so the tile's flow lengths came from a rebuild of the same
tile, whose ``6_final.v`` is identical to the snapshot's. The full ``make handoff`` was not run, because it
rebuilds both layouts, so the map files have been written into ``build/handoff`` by ``chain-map-handoff``
alone. The sign-off command was not run.
