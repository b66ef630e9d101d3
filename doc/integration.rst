Penafiel-PIC integration notes
==============================

The engine is handed over as one hardened block, ``pic_engine``, which contains eight placed copies of the
hardened push tile ``push_tile``. Its outline, keep-out and pin order are derived in Penafiel-PIC plan
(section Floorplan). All signal ports lie on the west edge above the keep-out, which is left free at the
south-west corner for the chip's process and thermal monitor. The engine routes signals on M1 to M7 and
carries power on M8 and M9, and nothing of it lies below M8 in the keep-out or its halo. Its supply pins are
its M9 straps, which the chip's bump array feeds.

What the ports and registers do is specified in Penafiel-PIC interface. These notes cover what an integrator
needs beyond it.

Hand-off views
--------------

``make`` (or ``make handoff``) builds both levels from a clean checkout and the installed tools, and gathers
the views of each level in ``build/handoff/push_tile`` and ``build/handoff/pic_engine``.

==========  ===============================================  =================================================
view        push tile                                        engine
==========  ===============================================  =================================================
GDS         the tile alone                                   the engine with the eight tiles merged in
LEF         abstract with pins and obstructions to M6        abstract with pins and obstructions to M7, supply
                                                             pins on M9
Liberty     SS, TT and FF                                    SS, TT and FF
netlist     final Verilog of the tile                        final Verilog of the top, with the tiles as
                                                             instances of ``push_tile``
SPEF        one, for every corner                            one, for every corner, the top's nets only
SDC         ``func``, ``bist`` and ``shift``                 ``func``, ``bist`` and ``shift``
==========  ===============================================  =================================================

The corners are the kit's SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). Setup and hold are signed
off at SS and FF in all three modes, with 5% derates early and late. Each Liberty view is written in a session
that has only that corner loaded, from an SDC without driving cells. A view written with several corners
loaded carries the slow clock-to-output into the fast corner and hides hold faults at the next level, and a
driving cell would be counted into each arc.

The kit has one set of extraction rules, so one SPEF serves every corner. The tile's views are used by the
engine's sign-off run. The engine's views are meant for the chip, which places 16 engines.

The mode constraints take their port references from the sign-off command's constraint helpers
(``/opt/signoff/sdc.tcl``, sourced by each SDC), and the engine's also from ``port_reference.tcl``, which is
handed over beside them. A chip flow that reads these SDC files needs both, or must replace each
``-reference_pin`` with the mean clock arrival at the port registers that its own tree gives.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers of their interface, not from the clock port.
The registers of one interface lie on one branch of the tree, within 30 ps of their mean. Inputs are
registered at the port registers and outputs come from flip-flops.

Engine
~~~~~~

=================  ======================================  ========  ==================  ================
interface          ports                                   clock     outside the engine  modes
=================  ======================================  ========  ==================  ================
ingress stream     ``ing_valid``, ``ing_ready``,           ``clk``   400 ps              ``func``,
                   ``ing_data``, ``ing_last``                                            ``bist``
egress stream      ``egr_valid``, ``egr_ready``,           ``clk``   400 ps              ``func``,
                   ``egr_data``, ``egr_last``                                            ``bist``
APB                ``apb_*``                               ``pclk``  5 ns                all
test               ``test_scan_in``, ``test_scan_out``     ``clk``   4 ns                ``shift``
resets             ``rst_n``, ``presetn``                  none      1.0 ns maximum      all
                                                                     delay to the
                                                                     synchronizer
=================  ======================================  ========  ==================  ================

``test_mode`` and ``test_scan_en`` are constant within each mode and are held by case analysis.

Push tile
~~~~~~~~~

The tile's budgets divide the 1.0 ns period as 60% outside the tile and 40% inside.

==============================================================  ========  =======  ======  ==============
ports                                                           clock     outside  inside  modes
==============================================================  ========  =======  ======  ==============
row bus, credits, egress words and credit, BIST, status,        ``clk``   600 ps   400 ps  ``func``,
``rst_n``                                                                                  ``bist``
``test_scan_in``, ``test_scan_out``                             ``clk``   6 ns     4 ns    ``shift``
==============================================================  ========  =======  ======  ==============

The top's clock tree reaches each tile's clock pin earlier than the corridor registers by the tile's insertion
delay, as the tile's timing view gives it. The corridor registers and the tile's port registers are then
clocked together. A tile rebuilt with another insertion delay needs the engine's tree to be rebuilt.

Flat timing
-----------

The engine's sign-off run times the tiles through their Liberty views and therefore sees neither the paths
inside a tile nor the collar selects of ``bist``. The flat run times both levels at once. It is one of the
scripts that ``make signoff`` runs, and the hand-off is complete only when it passes with the collars in.

The flat run takes one session for each mode and corner (``func``, ``bist`` and ``shift``, at SS and FF). A
session reads the kit's Liberty and the macros' views for its corner, the tile's and the engine's final
netlists, and links ``pic_engine``. It reads the engine's SPEF and then the tile's SPEF once for each
instance, with ``-path u_tile_0`` to ``-path u_tile_7``. It then reads the engine's SDC for the mode, which
names only ports and leaf pins, so that the case analysis of ``bist`` reaches the kept buffer in each collar
wrapper. With clocks propagated, it reports setup and hold slack, unconstrained endpoints and unannotated
nets, and it fails on any of them. Hold inside a tile reads a few picoseconds worse in the flat run than in
the tile's run, and the tile keeps that margin.

Collar and chain map
--------------------

Each tile holds seven collars, one for each macro. The macro number m is the one that the BIST result
registers use (Penafiel-PIC interface, section Registers). The result of macro m of tile t is ``BIST_RESULT[8
t + m]``.

===  =======================  =========================  ==================================================
m    macro                    type                       collar serves
===  =======================  =========================  ==================================================
0    field memory             ``fakeram_256x128``        field load from ``tile_ingress``, reads of ``gather``
1    particle buffer 0        ``fakeram_256x128``        block load, particle reads, pushed writes, egress
2    particle buffer 1        ``fakeram_256x128``        as particle buffer 0
3    current bank 0           ``fakeregfile_64x64``      nodes of even x and even y, both ports
4    current bank 1           ``fakeregfile_64x64``      nodes of odd x and even y, both ports
5    current bank 2           ``fakeregfile_64x64``      nodes of even x and odd y, both ports
6    current bank 3           ``fakeregfile_64x64``      nodes of odd x and odd y, both ports
===  =======================  =========================  ==================================================

Scan chain k enters at ``test_scan_in[k]`` and leaves at ``test_scan_out[k]``.

==========  ==============================  ================================================
chain k     owner                           route to the west edge
==========  ==============================  ================================================
4 t + c     chain c of tile t (t 0 to 3)    south corridor and the passage beside the keep-out
4 t + c     chain c of tile t (t 4 to 7)    north corridor
32, 33      top                             band
==========  ==============================  ================================================

The chains of each level are balanced within 5% of their mean length. The collars, the BIST state and the
synchronizers are on the chains, and no chain ends on a synchronizer's first stage. Each scan flop drives the
next from its inverted output, so a bit leaves a chain inverted once for each flop that it passed. A lockup
latch separates ``clk`` and ``pclk`` registers where a top chain passes from one to the other. In ``shift``
both clocks run at 10 ns in phase, with ``test_mode`` and ``test_scan_en`` high.

The chains are stitched by location after the first global placement, and their exact order is known only
after layout. The layout flow writes the order of each chain into ``build/`` as a generated chain list, which
gives each chain's flops in shift order and its length.

Sender rules
------------

The engine does not check the sender's behaviour. The sender must keep to the rules of Penafiel-PIC interface
(section Sender rules), which limit the number of open work units, send the blocks of open units round robin,
and set the smallest and largest unit. A unit stays open until its current tile has left on the egress stream,
and the sender goes on with the blocks of other units meanwhile. A sender that opens a unit beyond the limit
while blocks are still due deadlocks the engine, and only ``rst_n`` recovers it. Units sent one after another
are legal but run at about a fifth of the rate.

Resets and BIST
---------------

Both clocks must run while a reset is asserted. Each reset is synchronized in its domain at assertion and at
release, and must be held for the minimum length that Penafiel-PIC interface (section Resets) gives. ``rst_n``
clears the whole core, drops the items in flight and clears the status and BIST results. The sender then
starts again with new work units. ``presetn`` resets only the APB block, and the core keeps working.

BIST is started over APB and runs on all tiles in parallel. To run it, the sender stops sending new work,
waits until ``engine_busy`` in STATUS is low, and writes 1 to bit 0 of BIST_CTRL. A start while the engine is
busy completes with ``apb_pslverr`` and starts nothing. While BIST runs the engine takes no ingress.
``bist_done`` and ``bist_pass`` in STATUS give the outcome, BIST_RESULT gives each macro's fail bit and first
failing address, and BIST_CYCLES gives the length of the run. BIST destroys the contents of all macros, and
work resumes with new work units.

Estimates
---------

The macros are the kit's abstract SRAMs, ``fakeram_256x128`` and ``fakeregfile_64x64``. The kit gives them
typical Liberty only, and sign-off derates such instances by 10%. Timing figures through a macro, at all
corners, are therefore estimates. Both macros are simulated with models written for this design, because the
kit's model of the two-port macro has the wrong ports. Static IR drop is computed with the specification's
assumed macro power of 8 mW for each 256x128 and 3 mW for each 64x64 macro, and is an estimate to the same
degree.