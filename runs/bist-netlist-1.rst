BIST on the final netlists, first run
=====================================

The full BIST was run over APB on the final netlists of commit ``017a9f1``, the layouts judged in "Engine
sign-off, fourth whole run". The engine's netlist (65,958 instances) was simulated with each of its eight tile
copies as the routed tile's netlist (27,090 instances and seven macros each), the kit's cell models with their
timing off, and the project's macro models. ``clk`` ran at 1.0 ns and ``pclk`` at 10 ns, 0.37 ns out of phase.
Both resets were held for exactly their minimum lengths, and ``test_mode`` and ``test_scan_en`` stayed low.

.. code-block:: text

   make checks-bist CHECKS_BIST_TILE_NETLIST=.../push_tile/6_final.v CHECKS_BIST_ENGINE_NETLIST=.../pic_engine/6_final.v

Each of the five runs started three times: with every flip-flop random (seed 1), at one and at zero. The
scan flip-flops hold their register's complement, so "one" is the cells' output QN low.

===========  =================================================  =======  ===========  =============================
run          what it does                                       verdict  BIST_CYCLES  reported failing
===========  =================================================  =======  ===========  =============================
full         BIST on all tiles, 56 results read                 3 PASS   10,362       none
stuck_north  word 37, bit 13 of tile 5 current bank 2 stuck     3 PASS   10,362       tile 5 macro 5, address 37
             at 1
stuck_south  word 201, bit 100 of tile 2 particle buffer 1      3 PASS   10,362       tile 2 macro 2, address 201
             stuck at 0
restart      a second start 3,220 cycles into the run           3 PASS   10,362       none
busy         a start while tile 0 holds a work unit             3 PASS   not run      none
===========  =================================================  =======  ===========  =============================

BIST_CYCLES equals the bench figure ``bench_bist_cycles`` of that sign-off run, and 1,638 cycles inside the
specification's 12,000. Every run read all 64 BIST_RESULT words and STATUS after done.

The expected first failing address comes from a March C- model in the bench. A bit stuck at 1 first fails the
read of 0 in the first ascending element, and one stuck at 0 the read of 1 in the second, so both fail first at
their own word. Each result read ``0x100`` plus that address (``0x125`` and ``0x1c9``), with ``bist_pass`` low
in STATUS and the other 55 macros passing.

The second start in run restart completed with ``apb_pslverr`` set. Done was seen by polling 10,470 cycles after
the accepted start, so the refused start restarted nothing. In run busy a field tile of 129 beats went to
tile 0, STATUS showed ``engine_busy``, the start completed with ``apb_pslverr``, ``bist_running`` stayed low,
and the next header was taken, so ingress resumed.

Bad input
---------

``CHECKS_BIST_TIE=u_pbuf_1`` ran the same 15 runs on a copy of the tile netlist in which the D pin of
``u_pbuf_1.fail_q`` in every tile copy is tied to 0, so that collar never reports a mismatch. The three
stuck_south runs failed and the check failed, as it should:

.. code-block:: text

   stuck_south  random  FAIL  cycles 10362; planted tile 2 macro 2 word 201 stuck at 0; reported none failing
       ERROR at 11006.370 ns: read of 008 gave 00000060 with pslverr 0, expected 00000020 under mask 00000070
       ERROR at 13206.370 ns: BIST_RESULT[18] (tile 2 macro 2) reads 00000000 with pslverr 0, expected 000001c9
   12 passed, 3 failed

The other 12 runs passed, since they plant nothing in particle buffer 1.

Runtime and limits
------------------

The 15 runs took 42 s at four threads, about 2 s each once the first run had compiled the design. The run on
the bad input took 40 s.

The simulation has no cell or wire delays, so it checks function and not timing at speed, which the flat
timing run covers. The macros are the project's models, not the kit's. Only single stuck bits were planted,
and only one ``pclk`` phase was run. A busy engine was tested with a work unit held in one tile, not with
words in flight in the row buses or the egress merge. The netlists hold no fill, tap or decap cells, so no
empty cell model was needed.
