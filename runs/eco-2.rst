Release 1.5 change in metal
===========================

Release 1.5 makes STATUS_CLEAR bit 0 clear OVERFLOW_TILES and reads ``ID`` 0x50494304 (Penafiel-PIC plan,
section Release 1.5 change). These runs lay the change into release 1.4's routed engine as make rebuilds it
from the released sources, with the top's spare cells and the metal above them. The layouts below were made
in the main checkout at ``743e36d`` and the commits after it that change only the change's own scripts, on a
build of release 1.4 from ``b3333f3``, at the flow's pinned six threads.

The change found
----------------

``make eco2-edits`` compared the patched RTL's synthesis (31,069 cells, 15,678 registers) with release 1.4's
(15,677 registers) and found one new register and eight changed ones. The revision buffers are cut out of the
search, since the revision moves their inputs on its own, and without that cut the ID read data registers
``u_apb.apb_prdata[2:0]`` showed as changed and the script stopped there. The first version built its
truth tables for cones of up to 16 leaves and stopped on the clear's decode, which reads 22, and the tables
now take up to 24.

.. code-block:: text

   register u_core_regs.clear_bits[0]: spare register eco2_register_0, clock clknet_leaf_13_clk_band_plain,
     beside u_core_regs.clear_bits[1]$_DFF_P_, u_core_regs.clear_bits[2]$_DFF_P_, u_core_regs.clear_bits[3]$_DFF_P_;
     data nor(_00190_, _20041_)
   register u_core_regs.overflow_tiles_q[0]: _35179_/A1 moves from _00741_ to eco2_slice_0 =
     a_or_not_b(_00741_, u_core_regs.clear_bits[0].QN) through the inverter
   revision buffers moved: 3

Each table covers every assignment of the cone's leaves, so the mapping is exact and not sampled.

Spares and nets
---------------

The first layout widened the slices with the groups' tie-high outputs. Its route was clean, and the
sign-off command's ``--only frozen`` run gave ``cells_added 2``: the two tie-high cells, whose output had no
net in release 1.4, count as added once it takes one, although their places and masters are unchanged and
the ``placement`` and ``base_layers`` items passed. The mapper now takes kinds that repeat an input before the
tie, and the second layout uses these spares:

==================  =======================  =====  ===========  =======================================
logic               spare                    group  distance     joins
==================  =======================  =====  ===========  =======================================
decode              ``spare_25_nor2_0``      25     32.4 um      ``clear_bits[3:1]``
register            ``spare_25_register_0``  25     32.4 um      ``clear_bits[3:1]``
clear polarity      ``spare_25_inv_1``       25     32.4 um      ``clear_bits[3:1]``
slices 0, 2, 6, 7   ``or2``, ``ao21``,       25     24.2 to      ``overflow_tiles_q`` of the slice
                    ``ao32``, ``oa332``             26.6 um
slices 1, 3, 4, 5   ``or2``, ``ao21``,       27     22.2 to      ``overflow_tiles_q`` of the slice
                    ``ao32``, ``oa332``             24.0 um
==================  =======================  =====  ===========  =======================================

The edit touched 26 nets: the 24 of the change, 11 of them new, and the two tie nets of the revision. The
longest new net, the clear, spans 50.8 um over 15 pins, within the 58 um reach. Every one of the 785
dont_touch cells and 51 dont_touch nets of release 1.4 kept its flag. The detailed route took 9 seconds and
ended with no violation after two passes (8 and then 0), and ``check_antennas`` found none.

================================  ===========  ============
figure                            first        second
================================  ===========  ============
cells_added                       2            0
cells_removed, resized, moved     0            0
nets_rerouted                     29           27
frozen items                      13 of 13     13 of 13
================================  ===========  ============

Of the 27 rerouted nets, 26 are the touched ones and one is a neighbour that the router moved.

Masks
-----

``make eco2-masks`` compared the change's GDS with release 1.4's, cell by cell. The shapes differ on M1 to M7
and V1 to V6, which are the change's 13 masks. The supply layers M8 and M9, their vias V7 to V9 and every layer
below M1 are as in release 1.4, and no cell moved or changed. The route is the same in every run: a second
run of ``make eco2-final`` from the same edits wrote a DEF with the same checksum.

.. code-block:: text

   mask layers: changed M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6; not allowed none; below metal 0; PASS

Timing of the new paths
-----------------------

``make eco2-timing`` reports the worst path through the output of each used spare on the extracted layout,
in mode ``func``. No repair was needed, so these are the figures before and after alike.

==================  =====================  =====================
path through        setup at SS            hold at FF
==================  =====================  =====================
decode              +539.5 ps              +45.0 ps
register, inverter  +515.9 ps              +89.9 ps
slices              +515.9 to +606.1 ps    +81.3 to +93.8 ps
==================  =====================  =====================

The new register's clock arrives at 638.3 ps at SS and 377.2 ps at FF, 3.8 ps and 4.0 ps after the mean of
``clear_bits[3:1]``. The leaf's 28 sinks of release 1.4 arrive at a mean of 634.0 ps at SS and 373.9 ps at FF, all
within 1 ps, and at a mean of 636.2 ps and 375.2 ps with the new sink, so the added wire delays the
whole leaf by about 2 ps.

Sign-off runs of the change
---------------------------

The change's configuration ran group by group with ``--only`` in the main checkout, each into a folder of its
own, on the second layout (the same routed database, rebuilt from the same edits after the bench patch
landed). Each passed:

==========================================  ===============================================================
``--only``                                  result
==========================================  ===============================================================
``frozen``                                  13 of 13 items, ``cells_added`` 0, ``nets_rerouted`` 27
``equiv``                                   6 of 6 items against the resynthesized patched RTL, the spare
                                            register paired with ``clear_bits[0]`` across names
``timing``                                  setup +31.9 ps at SS, hold +9.8 ps at FF, every mode
``structure,crossings,rtl,size``            all passed
``layout``                                  placement, macros, grid and routing passed; power and drop
                                            failed, since the workload run read ``ID`` 0x50494304 while the
                                            bench of that moment expected 0x50494303
``drc,lvs``                                 391 drawn windows clean; LVS traced to the cells' pins
``lock,design,bench,gatesim,frozen,``       passed with the bench patch, every run on the synthesized and
``power,ir``                                final netlists from four start states; drop 0.56% on VDD
``lock,design,bench,coverage,mutants``      coverage 99.45% and 98.95%, mutants 29 of 30 and 19 of 20, the
(the bench patch's own run)                 survivors release 1.4's 29 (the revision's tie-low net) and 94
==========================================  ===============================================================

These runs had no sign-off run of the tile in the same build, so the engine's power counted the tiles as
zero and read 19.5 mW for the top's own cells. ``make signoff`` runs the tile first, whose figure the engine's
run then takes for each copy.

``make eco2-checks`` on the same layout passed the spare check with the change's record (11 of 615 spares
used, 10 checks), scan shift through all 34 chains of release 1.4, the four-state reset runs, flat timing
(setup +13.4 ps at SS, hold +7.6 ps at FF, all three modes), BIST over APB on the final netlists (10,362
cycles), the revision read (0x50494304, and 0x504943fb with every revision buffer on the other tie net), the
targets (hold cells 1,398), the masks and the timing of the new paths. ``make eco2-timing`` at ``978402c``
compared the clock latency of all 15,677 registers of the top with release 1.4's: the largest change is
+3.1 ps at SS and +2.1 ps at FF, at a sink of leaf 13.
