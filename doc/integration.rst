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

The views and figures below are those of release 1.2, commit ``c296e04``, from the ``make signoff`` run on a
clean checkout of ``b752a5d`` (``runs/release-1-2.rst``), unless a table names another run. The two commits
differ only in the sign-off record that this run wrote and in documents. The ``make release`` run on a clean
checkout of ``c296e04`` built the same layouts and passed under the sign-off command's release bars.

Release 1.3 changes the engine alone, by an ECO on release 1.2's routed database that adds UNITS_DONE and the
ID 0x50494302 (``runs/eco-1.rst``). Its ports, pins, pin order, outline, placement and clock tree are release
1.2's, so its LEF and the chip's floorplan are unchanged. Its netlist, SPEF, Liberty views, SDCs, chain map
and GDS are new, and ``make eco1-handoff`` gathers them with the tile's in ``build/handoff_eco1``. In the
``make signoff`` run on a clean checkout of ``6edd74c`` its worst setup at SS is +35.9 ps and its worst hold
at FF +9.3 ps, flat across both levels +17.9 ps and +8.2 ps, its power at the workload 491.4 mW and its static
drop 0.97%, against release 1.2's +36.3 ps, +9.3 ps, +17.9 ps, +8.2 ps, 491.3 mW and 0.97%. The tables below
give release 1.2's figures, which hold for release 1.3 within these differences.

Release 1.4, commit ``961427d``, is a new full-layer base built from its sources at both levels. Its RTL holds release 1.3's
function, and its ``ID`` reads 0x50494303, whose low byte is the metal revision (Penafiel-PIC interface,
section Identity). Both levels carry spare groups for later changes in metal alone, listed in the spare map of
each level (section Spare map). Its ports, pin order and outline are release 1.3's, and its LEF, Liberty
views, netlists, SPEF, SDCs, chain maps and GDS are new. In the ``make signoff`` run on a clean checkout of
``a46dbca`` (``runs/release-1-4.rst``) the tile's worst setup at SS is +24.8 ps and its worst hold at FF +9.0
ps, the engine's +28.7 ps and +9.8 ps, flat across both levels +13.4 ps and +7.6 ps, the tile's power at the
workload 58.4 mW and the engine's 486.4 mW, and the static drop 0.35% in the tile and 0.83% in the engine.
The tables below give release 1.2's figures unless they name release 1.4, and hold for release 1.4 within
these differences.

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
SDC         ``func``, ``bist`` and ``shift``, plain SDC      ``func``, ``bist`` and ``shift``, plain SDC
database    DEF, and the layout program's database           DEF, and the layout program's database
chain map   the tile's four chains                           all 34 chains, through the tile copies
spare map   the tile's spare cells                           the top's spare cells
manifest    ``MANIFEST.txt``                                 ``MANIFEST.txt``
==========  ===============================================  =================================================

The manifest lists each file of the level's folder with its size, SHA-256 and contents, and the commit that
built it. The database is given as DEF for other tools, because the layout program's own database is not
read by OpenROAD. The engine's DEF holds the keep-out as a placement blockage only. Its obstructions on M1
to M7 stand in the layout program's database, and the routed layout has no signal or supply shape below M8
in the keep-out.

The corners are the kit's SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). Setup and hold are signed
off at SS and FF in all three modes, with 5% derates early and late. Each Liberty view is written in a session
that has only that corner loaded, from an SDC without driving cells. A view written with several corners
loaded carries the slow clock-to-output into the fast corner and hides hold faults at the next level, and a
driving cell would be counted into each arc.

The kit has one set of extraction rules, so one SPEF serves every corner. The tile's views are used by the
engine's sign-off run. The engine's views are meant for the chip, which places 16 engines.

Constraints
-----------

The SDC files of the hand-off are written by ``make`` from a timing session on each level's final database,
with the SS, TT and FF corners loaded (``scripts/write_sdc.tcl``). Each holds the mode's clocks, uncertainty,
derates, case analysis, drivers and loads, port delays and exceptions as plain SDC, with the reason of each
exception as a comment. No file names a path of the build machine, sources another file or calls a
procedure, so a chip's timing tool reads them as they are. They are written from the project's own mode
constraints in ``constraints/``, which sign-off and the layout flow read and which take their port
references from the sign-off command's helpers. Those are not handed over.

Every port budget counts from the clock pin of one register of its clock, named by ``-reference_pin``. It is
the register whose clock arrival lies nearest the mean arrival at the level's registers at every corner,
and the comment above the port delays names it with its largest distance from the mean. Sign-off chooses
that register again at each corner, so its figures can differ from a session that reads the written file by
as much as that distance.

``make checks-handoff``, one of the checks of ``make signoff``, reads each level back in a fresh session that
has only the level's hand-off folder and the kit's Liberty: the netlist, the SPEF and the written SDC, and
for the engine the tile's Liberty view of the corner. It times every mode at SS and FF, and fails on a
warning or error while the SDC is read, a reference pin that names no pin, an unconstrained endpoint, a port
without its delay, or negative slack. Each session is repeated with the project's own constraints in the
same program, which separates what the written file changes from what the program times differently from
sign-off. A copy of the tile's functional SDC whose reference pin names no pin must fail first.

The reference registers of release 1.2 are these, with their largest distance from the mean at SS, TT and
FF:

=========  ========  ===================================================================  =====================
level      clock     reference pin                                                        distance from mean
=========  ========  ===================================================================  =====================
push tile  ``clk``   ``u_pipe.u_deposit.u_cell.g_one.copy[4]$_DFFE_PP_/CLK``              at most 0.3 ps
engine     ``clk``   ``u_merge_0_0.g_chain.g_chain_slot[0].slot_q[64]$_DFF_P_/CLK``       at most 0.2 ps
engine     ``pclk``  ``u_apb.apb_prdata[0]$_DFFE_PP_/CLK``                                at most 0.2 ps
=========  ========  ===================================================================  =====================

The read-back in ``make signoff`` at ``b752a5d`` gave these worst slacks, the same in ``func`` and ``bist``,
beside the sign-off's figures of that run:

=========  ======  ======  ============================  ============================  ==================
level      mode    corner  read-back setup / hold        sign-off setup / hold         project's SDC in
                                                                                       the read-back
=========  ======  ======  ============================  ============================  ==================
push tile  func    SS      +24.2 / +24.9 ps              +41.3 / +24.8 ps              +24.2 / +24.9 ps
push tile  func    FF      +223.8 / +9.8 ps              +224.1 / +10.0 ps             +223.8 / +9.8 ps
push tile  shift   SS      +3,682.3 / +24.9 ps           +3,688.4 / +24.8 ps           +3,682.9 / +24.9 ps
push tile  shift   FF      +3,823.8 / +9.8 ps            +3,824.1 / +10.0 ps           +3,823.8 / +9.8 ps
engine     func    SS      +34.5 / +31.7 ps              +36.3 / +30.5 ps              +34.5 / +31.7 ps
engine     func    FF      +300.6 / +9.8 ps              +303.0 / +9.3 ps              +300.9 / +9.8 ps
engine     shift   SS      +4,531.1 / +31.7 ps           +4,533.8 / +30.5 ps           +4,531.1 / +31.7 ps
engine     shift   FF      +4,795.7 / +9.8 ps            +4,798.6 / +9.3 ps            +4,795.7 / +9.8 ps
=========  ======  ======  ============================  ============================  ==================

The written files change no figure by more than 0.6 ps against the project's constraints in the same
program. Every difference of more than 1 ps from sign-off appears with the project's constraints too and
comes from the read-back program. The largest is the tile's setup at SS in ``func`` and ``bist``, 17.1 ps
below sign-off: the program's worst path is the deposit's forwarding loop (``forward_q`` to ``sum_q``),
while sign-off's worst is between the multiplier's registers. The tile's setup at SS in ``shift`` is worst
at the input ``in_data[16]`` in both, 6.1 ps apart. The engine's setup is worst from the resets to their
synchronizers in both (``presetn`` at SS, ``rst_n`` at FF), 1.8 to 2.9 ps below sign-off. The engine's hold
at SS is worst between registers, 1.2 ps above sign-off's.

In ``shift``, ``test_mode`` holds the test enable of every clock gate at 1. With the kit's clock gate model,
OpenSTA 3.1.0 then passes no rising edge through the gate and leaves the registers behind it unclocked
(6,999 endpoints of the tile and 12,738 of the engine unconstrained, ``runs/handoff-sdc-1.rst``). Sign-off and
the read-back time them. A chip's timing run of ``shift`` must use a program or a clock gate model that
passes the edge, and should count its unconstrained endpoints.

Port budgets
------------

Budgets count from the mean clock arrival at the level's registers of their clock, through the reference
register of section Constraints, not from the clock port. The port registers of one interface lie on one
branch of the tree, within 30 ps of their mean. Inputs are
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
test               ``test_scan_in``, ``test_scan_out``,    ``clk``   4 ns                ``shift``
                   ``test_scan_en``
resets             ``rst_n``, ``presetn``                  none      1.0 ns maximum      all
                                                                     delay to the
                                                                     synchronizer
=================  ======================================  ========  ==================  ================

``test_mode`` is constant through a whole test and is held by case analysis in every mode. ``test_scan_en``
is held at 0 in ``func`` and ``bist``; in ``shift`` it is timed to every scan cell with the budget of the
scan chains, since the tester switches it between shift and capture. Every input
is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every output to carry 4 fF, at both levels. The minimum
input and output delay is 0 ps from the same mean arrival, so a neighbour whose clock arrives later than the
engine's mean by more than its own clock-to-output breaks hold at the engine's inputs.

Push tile
~~~~~~~~~

The tile's budgets divide the 1.0 ns period as 60% outside the tile and 40% inside.

==============================================================  ========  =======  ======  ==============
ports                                                           clock     outside  inside  modes
==============================================================  ========  =======  ======  ==============
row bus, credits, egress words and credit, BIST, status,        ``clk``   600 ps   400 ps  ``func``,
``rst_n``                                                                                  ``bist``
``test_scan_in``, ``test_scan_out``, ``test_scan_en``           ``clk``   6 ns     4 ns    ``shift``
==============================================================  ========  =======  ======  ==============

The tile's mode constraints (``push_tile.func.sdc``, ``push_tile.bist.sdc`` and ``push_tile.shift.sdc`` in
the hand-off) hold these budgets as input and output delays, with the same driver and load as the engine's.
The top uses the tile's timing views, whose clock pin carries the tile's insertion delay as its tree arc:

==========  ================================  =====================
corner      mean insertion at the registers   clock skew
==========  ================================  =====================
SS          308.8 ps                          19.4 ps
TT          220.7 ps
FF          170.2 ps
==========  ================================  =====================

These are the tile's figures from its sign-off in ``make signoff`` at ``b752a5d``. The clock gates in front
of the macros made the tree 36 ps deeper at SS than in release 1.1 (272.7 ps). The top's clock tree reaches each
tile's clock pin earlier than the corridor registers by the tile's insertion delay at the slow corner. The
corridor registers and the tile's port registers are then clocked together. A tile rebuilt with another
insertion delay needs the engine's tree to be rebuilt.

The flat run confirms the split, because it times every path across the boundary with both levels' own
derated clock arrivals instead of the budgets. In the flat run of ``make signoff`` at ``b752a5d`` the worst paths through the
tiles' pins were:

=================  ========================  ========================
paths              slow corner, setup/hold   fast corner, setup/hold
=================  ========================  ========================
into the tiles     +84.2 / +148.1 ps         +407.9 / +71.7 ps
out of the tiles   +74.8 / +35.9 ps          +433.9 / +8.2 ps
=================  ========================  ========================

Clocking
--------

The engine has two clock pins on its west edge. ``clk`` (1.0 GHz, and 100 MHz in ``shift``) enters at the
middle of the edge, in the central channel, and ``pclk`` (100 MHz, asynchronous to ``clk``) enters above it.
In ``shift`` both clocks run at 10 ns in phase. Each tile has one clock pin, ``clk``, which the engine's
trunk drives from the tap of the tile's column.

The engine's registers are clocked about 613 ps after ``clk`` at the slow corner, at the same time as the
tiles' port registers behind the tiles' own trees, so the chip sees the engine's ports at that insertion
delay. Figures from the engine's sign-off in ``make signoff`` at ``b752a5d``, at the engine's registers:

==========  ===========================  ===========================  ==========
corner      ``clk``, mean insertion      ``pclk``, mean insertion     ``clk`` skew
==========  ===========================  ===========================  ==========
SS          612.9 ps                     612.5 ps                     81.6 ps
TT          455.2 ps                     450.5 ps
FF          364.3 ps                     358.4 ps
==========  ===========================  ===========================  ==========

The engine's branches are evened out at the slow and the fast corner together, with delay cells of two
kinds, and its insertion at the fast corner is about 0.6 of that at the slow corner. A chip tree that meets
the engine's insertion at the slow corner must also meet it at the fast corner, within the port budgets'
minimum delays of 0 ps at the stream ports, or the chip must allow for the difference there.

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

Power
-----

The engine has one supply, VDD, and its ground, VSS. Its supply pins are the M9 straps over the whole die,
2.0 um wide at a 6.0 um pitch for each net, over M8 straps of the same size and M7 straps of 0.544 um at
5.4 um over the tiles, which land on the tiles' M6 supply pins. A tile has M1 and M2 rails, M5 and M6 straps
and M6 supply pins along its width. The chip feeds the engine from a bump array, VDD and VSS each on a 50 um
pitch with VSS offset by half a pitch, and each bump feeds every strap of its net under its 16 um pad. The
sign-off's drop analysis takes those bumps as the supply sources of the engine, and the tile's supply pins as
ideal sources for the tile.

The specification allows 3% of static drop on each rail. The drops of the two levels add, so the limit is
divided as 1% inside the tile and 2% in the engine's grid.

=====================  ========================  ========================  ============================
level                  power, workload activity  static drop               run
=====================  ========================  ========================  ============================
push tile              58.9 mW                   0.35% (2.4 mV), limit 1%  tile sign-off, ``b752a5d``
engine with its tiles  491.3 mW                  0.97% (6.8 mV), limit 2%  engine sign-off, ``b752a5d``
=====================  ========================  ========================  ============================

The macros are assumed to draw 8 mW for each 256x128 and 3 mW for each 64x64 macro, as the specification
gives, 36 mW a tile and 288 mW for the engine.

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
both clocks run at 10 ns in phase, with ``test_mode`` high and ``test_scan_en`` timed as an input.

The chains are stitched after the first global placement, so their exact order is known only after layout.
The hand-off views of each level therefore include its chain map and chain summary
(``push_tile_chain_map.csv`` and ``push_tile_chain_summary.csv``, ``pic_engine_chain_map.csv`` and
``pic_engine_chain_summary.csv``). Both are traced from the level's final netlist by
``scripts/chain_map.py`` and written as CSV with a header row. At the engine a tile's chain is seen through
the copy that holds it. Its elements are named ``u_tile_t/`` followed by the tile's own instance name, and
their positions count on from the engine's scan input.

The chain map has one row for each element of a chain, in shift order from the scan input.

============  ==================================================================================
column        content
============  ==================================================================================
chain         chain number k, shifted from ``test_scan_in[k]`` to ``test_scan_out[k]``
position      place on the chain from 0 at the scan input, lockup latches included
bit           shift bit that the element holds, from 0 at the scan input, scan cells only; a
              lockup latch holds the bit of the scan cell before it
element       ``scan`` or ``lockup``
instance      instance name in the level's netlist, without escapes
cell          library cell
inverted      1 where the element holds the complement of the bit applied at the scan input
group         ``collar``, ``bist`` or ``synchronizer``, and empty for other registers
unit          the collar, BIST controller or synchronizer instance that holds the register
============  ==================================================================================

After n shift cycles an element with bit b holds the value that was applied at the scan input in cycle
n - b, complemented where ``inverted`` is 1. The scan shift simulation (``make checks-scan``) reads every
register that the map names in each of the last 32 shift cycles and compares it with this prediction.

The chain summary has one row for each chain: its owner (``u_tile_t``, or the level's own module), scan
ports, the tile pins that it passes, length in scan cells, lockup latches as position and instance, the
number of inversions between its scan ports and whether its output is inverted, its collar, BIST and
synchronizer register counts, and the registers of each unit on it. The layouts of release 1.2 give these
chains (the hand-off of ``make signoff`` at ``b752a5d``), and every tile copy has the same four:

=======  ==============  ======  ========  =========  =========  ============  ==============
chain    owner           length  inverted  collar     BIST       synchronizer  lockup latch
                                           registers  registers  stages
=======  ==============  ======  ========  =========  =========  ============  ==============
4t       ``u_tile_t``    1,324   no        109        0          0
4t + 1   ``u_tile_t``    1,324   no        21         0          0
4t + 2   ``u_tile_t``    1,324   no        212        0          0
4t + 3   ``u_tile_t``    1,324   no        409        154        0
32       ``pic_engine``  7,804   no        0          0          2
33       ``pic_engine``  7,805   yes       0          552        8             position 108
=======  ==============  ======  ========  =========  =========  ============  ==============

Release 1.3 changes these chains 32 and 33 only. The ECO puts each of its 68 new registers into a top chain
just ahead of a register on the same clock leaf, so chain 32 holds 7,807 cells and its output is inverted, and
chain 33 holds 7,870 cells with its lockup latch at position 110 and its output not inverted (the hand-off of
``make eco1-handoff`` in the ``make signoff`` run at ``6edd74c``). Every new register is named in the chain
map, and the tiles' chains are unchanged.

Spare map
---------

Each level holds groups of spare cells for later metal-only changes. A group contains the cells of the
level's ``flow/<level>/spares.json`` and a tie-high and tie-low cell of its own. Every input of a spare is on
its group's tie-low net ``spare_<GG>_low``, its outputs are open, and its spare registers are on no clock
net, scan chain or scan enable. The spare map of each level (``push_tile_spare_map.csv`` and
``pic_engine_spare_map.csv``) lists every spare cell of the final layout. It is written by
``scripts/check_spares.py`` only when the level's layout passes that check (``make checks-spares``), which
also holds every register of the level to the plan's largest distance from the nearest group (Manhattan,
from the register's centre to the centre of the group's cells) and the ten metal revision cells of the
engine to one row.

===========  ======================================================================================
column       content
===========  ======================================================================================
instance     ``spare_<GG>_<name>_<k>``, or ``spare_<GG>_tie_high`` and ``spare_<GG>_tie_low``
kind         name of the cell in the spare plan, or ``tie_high`` and ``tie_low``
master       library cell
x_um, y_um   placement origin in the level's own coordinates, in um
orientation  DEF orientation
level        ``push_tile`` or ``pic_engine``
group        two-digit group index GG
use          in the map of a metal-only change alone: the change's logic that the spare carries, empty
             for a free spare
===========  ======================================================================================

Release 1.5 uses 11 of the engine's spares (section Release 1.5). Their inputs and outputs are on the change's
nets, and the map names each one's logic in its ``use`` column, as the change's record does. The spare
register ``spare_25_register_0`` is then a functional register, clocked on ``clknet_leaf_13_clk_band_plain``,
with ``SE`` and ``SI`` held on its group's tie-low net, so that no scan chain passes it and the chain map,
which lists no spare, leaves it out. A tester cannot load or observe it, and the change's logic is covered by
the benches alone. Every other spare of release 1.5 is free as in release 1.4.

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

A full run takes 10,362 ``clk`` cycles from the accepted start to ``bist_done``, the read-out of the results
included, against the specification's 12,000 (engine sign-off in ``make signoff`` at ``b752a5d``, ``bench_bist_cycles``).

The full BIST is also run on the final netlists (``make checks-bist``). The engine's netlist is simulated
with each of its eight tile copies as the routed tile's netlist, with the kit's cell models and the project's
macro models and without delays. Both resets are held for their minimum lengths, ``test_mode`` and
``test_scan_en`` are held low, and ``clk`` and ``pclk`` run at 1.0 ns and 10 ns out of phase. BIST is
started over APB on all tiles together, and the run passes when ``bist_pass`` is set in STATUS, all 56
BIST_RESULT words read zero and BIST_CYCLES is at most 12,000. Two further runs each plant a stuck bit in
one macro model, one in a current bank of a north-row tile and one in a particle buffer of a south-row
tile, and each must report exactly that macro as failing, at the first failing address that March C- gives
for the planted bit, while every other macro passes. A start written while BIST runs, and one written while
a tile holds a work unit, must both complete with ``apb_pslverr`` and start nothing. Every run is repeated
with the flip-flops starting random, all at one and all at zero. In ``make signoff`` at ``b752a5d`` all 15 runs
passed with 10,362 cycles. On those of ``017a9f1``, where the runs were first made, a tile netlist with one
collar's fail register tied off failed the planted particle-buffer runs (``runs/bist-netlist-1.rst``).

For scan test the chip holds ``test_mode`` high, which enables every clock gate and bypasses the reset
synchronizers, and raises ``test_scan_en`` to shift. Both clocks run at 10 ns in phase while shifting, and
capture uses the functional clocks with ``test_scan_en`` low and ``test_mode`` still high.

Estimates
---------

The macros are the kit's abstract SRAMs, ``fakeram_256x128`` and ``fakeregfile_64x64``. The kit gives them
typical Liberty only, and sign-off derates such instances by 10%. Timing figures through a macro, at all
corners, are therefore estimates. Both macros are simulated with models written for this design, because the
kit's model of the two-port macro has the wrong ports. The kit has no layout for either macro, so the GDS holds only their
outlines and pins, and no DRC or LVS run sees inside them. That includes the two-port current banks, whose
second port exists only in the abstract and the model. Static IR drop is computed with the specification's
assumed macro power of 8 mW for each 256x128 and 3 mW for each 64x64 macro, and is an estimate to the same
degree.
Repository
----------

``make`` builds every view from a checkout of the repository and the installed tools.

=================  ===========================================================================================
folder             contents
=================  ===========================================================================================
``rtl/``           the Verilog of both levels, one module per file
``tb/``            the two benches, the simulation models of both SRAM macros and the units proof
                   (``tb/formal/``)
``model/``         the bit-accurate reference model and the generator of the bench cases in ``tests/cases/``
``constraints/``   SDC by level and mode
``flow/``          floorplan, power grid, pin, macro, scan, spare, clock tree and routing scripts of both levels,
                   and the ECO stages (``flow/eco/``)
``scripts/``       the project's own checks
``signoff/``       the sign-off configurations, the locked limits and the open items
``runs/``          the table of layout runs and a record of each run that decided something
``tools/``         everything that names the synthesis, layout, simulation and equivalence programs
``doc/``           interface manual, plan with its derivations, design review (DR-1 to DR-45), integration
                   notes, and the layout pictures in ``doc/images/``
=================  ===========================================================================================

Release history
---------------

Each release is marked by a commit and is rebuilt from a checkout of that commit. Every signed-off release
was judged by ``make signoff`` and then by ``make release``, each on a fresh clone. Penafiel-PIC plan gives
the targets table of each release in the section named after it.

=======  ===========================  ================================  =========================
release  commit                       state                             record
=======  ===========================  ================================  =========================
1.0      ``aa5f214``                  signed off                        ``runs/release-1.rst``
1.1      ``eba3888``                  signed off                        ``runs/release-1-1.rst``
1.2      ``c296e04``                  signed off                        ``runs/release-1-2.rst``
1.3      ``6069a03``                  signed off                        ``runs/release-1-3.rst``
1.4      ``961427d``                  signed off                        ``runs/release-1-4.rst``
1.5      ``bb2ac17``                  signed off                        ``runs/release-1-5.rst``
=======  ===========================  ================================  =========================

RTL freeze
~~~~~~~~~~

The RTL of both levels is written at full size, one module per file, and was frozen at commit ``695e919``,
the last change to ``rtl/`` before release 1.0. After the freeze an RTL change needs a reason from a report,
a review or a failing test, and its commit names that reason.

For the frozen RTL the push tile has 23,247 synthesized cells, with 3,903.8 um2 of cell area as synthesized
(flip-flops counted as scan cells) and 4,245.8 um2 routed, and 5,149.8 um2 of macros. Its outline at 52%
routed utilization is 136.080 x 136.350 um (core 135.216 x 135.810 um), and the engine's die that follows is
606.960 x 316.980 um. Penafiel-PIC plan (section RTL freeze) gives the same figures, from which the outline
can join the limits as a goal.

Two changes have been made since. ``9013a9f`` gates each macro's clock in its collar, for the reason that
the power record of release 1.1 gives (``runs/power-1.rst``). The tile then has 23,081 synthesized cells, and
its outline is held as it was. Release 1.4 changes the top's RTL again, to fold in release 1.3's UNITS_DONE
from its patch and to add the metal revision behind ``metal_revision``.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit ``aa5f214`` (``runs/release-1.rst``).

``NUM_MULTIPLIERS`` is 6. The first synthesis gave 21,008, 22,196 and 23,054 cells for a tile at four, five
and six multipliers. At six the placed tile came nearest the planned 28,000 and meets the throughput goal
exactly (``runs/tile-place-1.rst``). The top logic is planned at about 31,000 synthesized cells, well above
the specification's estimate, because the eight-word queue that each merge node keeps for its tile (DR-17),
the chain and output registers of the merge nodes, the row-bus stages and the port registers hold about
15,600 registers by themselves. The tile's empty east strip was studied, and the floorplan was kept
(``runs/tile-strip-1.rst``).

The engine's hold repair was taken to its cause (``runs/top-hold-1.rst``). The 20,050 hold cells of
``017a9f1`` sat mostly on shift paths between registers of different clock gates and branches, whose clock
paths parted at the root of the trunk. The delay was then shared ahead of a band node and a column node, the
top's chains were grouped by clock gate and branch, and hold was repaired once, on the global routes. The
engine of release 1.0 holds 4,329 hold cells.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit ``eba3888`` (``runs/release-1-1.rst``). Its engine's hold repair stops padding ends that
already meet its margin, which leaves 2,920 hold cells (``runs/top-hold-2.rst``).

The constraints of both levels are given in ``func``, ``bist`` and ``shift``, and from this release the
hand-off holds plain SDCs written from them on the final layout and read back from the hand-off folder alone
(``runs/handoff-sdc-1.rst``). ``make`` builds the hand-off views of both levels with the written SDCs, the
collar and chain map and a manifest. The layout pictures outline and name every macro, and in the engine the
tiles, the keep-out and the top band (``doc/images/README.rst``).

The tile's control mutant 100 (the reset value of the egress ``pipe_empty`` inverted) is caught by every tile
run, which checks ``idle`` at the second edge after each reset.

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit ``c296e04``, and it stays signed off as it was. ``make signoff`` on a clean checkout of
``b752a5d`` and ``make release`` on a clean checkout of ``c296e04`` gave SIGNOFF PASS at both levels, with
every project script passing: scan shift through all 34 chains with the chain map read back, four-state reset
at both levels, the targets with the hold-cell goal, flat timing across both levels in all three modes at
both corners, the BIST run on the final netlists, the hand-off SDCs' read-back and the macros' clock gates at
the workload (``runs/release-1-2.rst``).

Release 1.2 took back the power and the hold cells that the first closure left. Power at the workload was
recovered at its largest cause, the macros' clock edges without an access. Each collar gates its macro's
clock by the port's access, so the tile drew 58.9 mW at the workload against 81.5 mW and the engine 491.3 mW
against 671.7 mW, within the project's goals of 77.4 and 638 mW (``runs/power-1.rst``,
``runs/tile-gates-1.rst``, ``runs/power-2.rst``). The tile's registers are still clocked at edges at which
they hold, an upper bound of 5.5 mW a tile (``runs/power-2.rst``).

The engine's hold cells fell from 2,920 to 1,164, against the goal of 1,500 (``runs/top-hold-3.rst``,
``runs/top-scan-hold-1.rst``), and its top logic from 70,527 placed cells at ``017a9f1`` to 46,485. The top
logic has 31,664 synthesized cells, against the plan's estimate of about 31,000. 710 of the 1,164 hold cells
lie on the ingress inputs, whose hold the flow counts from a corridor register that shares only the trunk's
root with the parser, because sign-off's reference may stand on any branch (``runs/top-hold-3.rst``). The
engine's worst hold at FF is +9.3 ps, on a word between two columns' merge nodes, where the flow reads hold up
to 16 ps better than sign-off (``runs/top-scan-hold-1.rst``).

Both benches pass all their runs on the RTL and on the synthesized and final netlists, with the egress rate
checks of DR-19. In release 1.2's sign-off runs the tile's bench covered 100% of lines and branches, and its
draw caught 29 of 30 mutants and 19 of 20 in control logic. The engine's bench covered 99.4% of lines and
98.9% of branches, and caught all mutants and 19 of 20 in control logic. The engine's control mutant 94 (a
collar's BIST write enable stuck at 1) survives, since no input at the engine's or the tile's ports can show
it. So does the tile's control mutant 98 (``idle`` without its ``!pipe_busy`` term), which only a sender that
breaks the credit rule can show. The ninth-field-tile run limits how late the field tile may be taken but, as
the interface allows, does not require it to wait for a current tile to leave.

Release 1.3
~~~~~~~~~~~

Release 1.3 is commit ``6069a03``. It adds the UNITS_DONE register and the ID 0x50494302 as a functional ECO
of release 1.2's routed engine (``runs/eco-1.rst``). The change was specified in Penafiel-PIC interface and
reviewed before its RTL (DR-29 to DR-34), written as a patch with its bench, model, cases and proof, laid into
release 1.2's routed engine with no start cell moved, and judged by its own configuration with a
``[frozen]`` table (``runs/eco-1.rst``, ``runs/eco1-bench-1.rst``). The patches, the make stage and the
configuration are in ``6069a03``.

``make signoff`` on a clean checkout of ``6edd74c`` and ``make release`` on a clean checkout of ``6069a03``
gave SIGNOFF PASS for the tile, the frozen engine and the ECO'd engine, with every project script passing on
the tile and the ECO'd engine and the units proof passing (``runs/release-1-3.rst``). These three stay signed
off. To rebuild release 1.3, check out ``6069a03`` into an empty folder and run ``make release``, or
``make eco1-handoff`` for its hand-off views alone.

Since release 1.4 the sources hold release 1.3's function. The RTL patch is in ``rtl/``, its bench, model and
cases in ``tb/``, ``model/`` and ``tests/cases/``, and its units proof runs as ``make proof``. The ECO's
configuration, patches and make stage have left the sources, because their start, release 1.2's engine, no
longer builds from them. The ECO's scripts in ``flow/eco/`` stay for later changes in metal.

Four hand-made mutants of the ECO's new lines (a clear meeting a count that leaves 0, no saturation, the
count a cycle late, the open flag kept through ``rst_n``) are caught by the units proof but not by the bench,
since the ports cannot show them (``runs/eco1-bench-1.rst``). Sign-off's own draw holds none of the new lines.

The ECO's ``cells_added`` goal counts twice the cells that the patch adds at synthesis as the 427 cells of its
cones and registers that the routed engine lacks, because the whole netlist's count moves by synthesis alone
(31,263 cells against release 1.2's 31,664, fewer although logic was added). The goal was written while the
first ECO layout built by make was being made, after trial layouts on a scratch copy.

The tile's mutant 14 (bank 0's gated write clock inverted, so the bank writes half a cycle early) survived
release 1.2's sign-off. The tile bench's ``read_at_clear`` test now catches it, because a sender that breaks
the credit rule makes the banks' clear meet a read-out. The tile's draw is 30 of 30 again, with 19 of 20 in
control logic and 100% of lines and branches (``runs/tile-mutant14-1.rst``, the tile's sign-off in
``make signoff`` at ``6edd74c``).

Release 1.4
~~~~~~~~~~~

Release 1.4 is commit ``961427d``, both levels are signed off, and ``signoff/pending`` is empty. ``make
signoff`` on a fresh clone of ``a46dbca`` with an empty ``build/`` rebuilt both levels to GDS and gave
SIGNOFF PASS for ``push_tile`` and ``pic_engine``, with every project script and the units proof passing.
``961427d`` adds the record that this run wrote. ``make release`` on a fresh clone of ``961427d`` then gave
SIGNOFF PASS for both under the command's release bars, with every script passing (``runs/release-1-4.rst``).

Release 1.4 is the next full-layer base, from which later changes can be made in metal alone. Its RTL holds
release 1.3's function, and the low byte of ``ID`` is a metal revision set by ten kept cells (0x50494303).
Both levels carry spare groups, 16 groups of 16 cells in the tile and 41 groups of 15 cells in the top. A
script places them over each level's standard-cell area before the clock tree, and they are fixed, tied and
kept through repair. Every register lies within 35.0 um of a group, against the plan's 50 um. The spares and
the revision were planned in Penafiel-PIC plan (section Spare cells and metal revision) and reviewed as DR-35
to DR-45, each with the run or check that covers it, although the review was made while the placement and
check scripts were being written, not before them.

``make checks-spares`` holds each final layout to the spare plan, and ``make checks-revision`` reads ``ID`` on
the engine's final netlist and on a copy with every revision bit moved in metal. Each check was seen to fail
on bad inputs (``make spare-cases`` in CI, ``runs/spares-1.rst``, ``runs/revision-1.rst``). The spare map is
in the hand-off beside the chain map. No metal-only change has yet been completed on the base. The plan gives
its steps and frozen items, and the revision check flips the bits in a copy of the netlist only (DR-38,
DR-39). The reach of a metal path holds for nets driven near their register, not for the corridor hops
(DR-42). The metal revision stands at the top alone, in the engine's ``ID``. The tile has no readable
revision of its own, and a change of the tile in metal alone steps the engine's byte (Penafiel-PIC interface,
section Identity).

Setup margin fell from release 1.3's +41.3 ps to +24.8 ps in the tile and from +35.9 ps to +28.7 ps in the
engine, and the engine's hold cells rose from 1,168 to 1,398, all within the targets and goals. The tile's
margin lies within the spread of +14 to +49 ps seen over 21 layouts that varied the tile's placement density
with and without spares, to measure the spread of its clock tree and setup. No setting from them was adopted.
The tile's global route at the west edge of ``u_bank_0`` overflowed by one track on M6 until the M6 reserve
there was lowered to 0.1 (``runs/spares-1.rst``, ``runs/release-1-4.rst``).

The engine's draw catches 29 of 30 mutants against release 1.3's 30 of 30. Survivor 29 is the revision's
tie-low net stuck at 0, which changes nothing, so no test can catch it, and sign-off's proof of equivalent
mutants cuts the tie cells out and cannot show it (``runs/revision-1.rst``). The draw is left as the command
makes it, and the control logic's draw stays at 19 of 20. The engine's bench covers 99.45% of lines and 98.95%
of branches, as release 1.3's ECO'd engine did, with the count's upper carry, which no run can reach,
excluded and covered by the units proof.

CI ran in 9.0 minutes, within its aim of 20, on a clean clone of ``961427d`` with an empty home folder
beside the ``make release`` run, with every step passing (``runs/ci-time-1.rst`` for the earlier measure).

Release 1.5
~~~~~~~~~~~

Release 1.5 is a metal-only change of release 1.4's engine that makes STATUS_CLEAR bit 0 clear
OVERFLOW_TILES, and its ``ID`` reads 0x50494304 (``runs/eco-2.rst``). Its ports, pins, pin order, outline, cells,
placement, fill, supply layers and clock tree are release 1.4's, but for the one new clock sink
``spare_25_register_0``. Its LEF, netlist, SPEF, Liberty views, SDCs and GDS are written again from the changed
layout,
and ``make eco2-handoff`` gathers them with the tile's in ``build/handoff_eco2``, with the spare map marking the
used spares. With mode ``shift`` timing ``test_scan_en`` at the test budget (section Constraints), ``make
signoff`` on a clean checkout of ``0ee98ef`` passed all three configurations (``runs/scan-enable-1.rst``):
setup +31.9 ps at SS and hold +9.8 ps at FF, flat +13.4 ps and +7.6 ps, 486.5 mW and 0.83% of drop, within
3.2 ps, 0.1 mW and 0.01 points of release 1.4, and the enable at setup +2,569.3 ps at SS and hold +15.6 ps at
FF. Release 1.5 is commit ``bb2ac17``: ``make release`` on a clean checkout of it ended in SIGNOFF PASS for all
three under the release bars, with every script and both proofs passing (``runs/release-1-5.rst``).

Checks not run or partly run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock-pin slew measurement does not apply, since no SDC limits transition on clock paths, and
``make checks-targets`` reports it as N/A. DRC ran on the windows that the command draws, 391 of the
engine's 1,952 and 40 of the tile's 196, in ``make signoff`` at ``b752a5d``, ``6edd74c`` and ``a46dbca`` and
in ``make release`` at ``c296e04`` and ``6069a03``, the ECO'd engine included. Another draw of 391 on release
1.1's engine layout also passed (``signoff run --only drc --seed 2`` at ``a4cc7c6``), which may share windows
with the first.

The BIST run on the netlists has no delays, so it does not check timing, which sign-off's and the flat run's
timing cover. The tile's equivalence check rests 406 of its 17,039 compare points (the multipliers' upper
product registers) on 20,000 random cycles instead of a full proof, as sign-off notes
(``runs/release-1-2.rst``). The hand-off SDCs are read back at SS and FF by the layout program only, and
stock OpenSTA with the kit's clock gate model leaves the registers behind the clock gates untimed in
``shift`` (section Constraints).
