Penafiel-PIC plan
=================

Penafiel-PIC is one particle push-and-deposit engine of a plasma simulation accelerator, built in ASAP7 for a
1.0 GHz core clock. The chip carries 16 engines, one for each HBM pseudo-channel group. An engine contains
eight push tiles in two rows of four and a band of top logic along its west edge, which faces the network
router. The top receives field tiles and particle blocks on a 256-bit ingress stream, gives each field tile to
a free push tile by credit, and merges pushed particles and finished current tiles onto a 256-bit egress
stream.

A push tile gathers the field at each particle, applies the Boris rotation, moves the particle, splits its
path into charge-conserving segments and adds their current into the tile's current tile. The push tile is
hardened once and placed eight times. The specification estimates the engine at about 236,000 cells and 56
SRAM macros as placed, which are 28,000 cells and seven macros in each push tile and 12,000 cells of top
logic. The top logic is planned at about 31,000 synthesized cells with the same function, because the
eight-word merge queues (DR-17), the merge-node and row-bus stages and the port registers need about 15,600
registers by themselves.

The ports, registers, stream formats and push arithmetic are specified in Penafiel-PIC interface and are not
repeated here.

Levels
------

=========  ================  ==============================  ===============================
level      module            instances                       sign-off configuration
=========  ================  ==============================  ===============================
push tile  ``push_tile``     ``u_tile_0`` to ``u_tile_7``    ``signoff/push_tile.toml``
top        ``pic_engine``    one                             ``signoff/pic_engine.toml``
=========  ================  ==============================  ===============================

Tiles 0 to 3 form the south row from west to east, and tiles 4 to 7 the north row. Each level has a separate
design file (``designs/push_tile.json``, ``designs/pic_engine.json``), bench and sign-off run. The limits of
each level are the specification's and are kept in ``signoff/push_tile.limits.toml`` and
``signoff/pic_engine.limits.toml``.

Push tile
---------

Memories
~~~~~~~~

========  ====================  ============================  =====  ==================================================
macro m   memory                macro                         count  contents
========  ====================  ============================  =====  ==================================================
0         field memory          ``fakeram_256x128``           1      16x16 nodes, Ex Ey Ez Bx By Bz of 18 bits in one word
1, 2      particle buffers      ``fakeram_256x128``           2      ping-pong blocks of up to 256 records of 128 bits
3 to 6    current banks         ``fakeregfile_64x64``         4      64 nodes each, Jx Jy Jz of 21 bits
========  ====================  ============================  =====  ==================================================

The 256x128 macro is 16.72 x 84.00 um and single-port. The 64x64 macro is 8.36 x 28.00 um with a write port
and a read port. Bank 2 py + px holds the nodes of x parity px and y parity py. A segment reads and writes the
four nodes of one cell, which lie in four different banks. A segment therefore uses each bank once.

Each macro is reached through a wrapper that holds its collar. The collar muxes BIST address, data and
controls onto the functional inputs and compares the read data. Read data is registered in the cycle it
arrives, in a read register next to the macro's pins, and the compare takes that register's output in the
following cycle. The compare is therefore not on the read path.

Each macro's clock passes a clock gate in its collar, which opens only in the cycles in which the collar's
muxed enable accesses that port. The 256x128 macro has one clock pin (``clk``) and one gate, opened by its
chip enable. The 64x64 macro has a read clock (``rclk``) and a write clock (``wclk``), each with its own gate,
opened by the read enable and the write enable. The kit's view charges 1.345 pJ for each edge at every clock
pin, whatever the enables, which is 2.69 mW a clock pin at 1 GHz. Ungated, the eleven clock pins draw 29.6 mW
at the workload. Sign-off's tile power of 81.5 mW in release 1.1 is the cells' and macros' own 45.5 mW from
Liberty, these clock pins included, plus the specification's macro estimates of 36 mW (8 mW a 256x128 and
3 mW a 64x64 macro), which it adds on top. At the workload the banks are accessed in about 20% of the cycles,
the particle buffers in 24% and the field memory in 40%. A closed gate changes nothing at the macro's outputs,
because the macro holds its read data in a cycle without a read. In ``bist`` the collar's BIST enables open
the gates through the same mux, and in ``shift`` and capture ``test_mode`` holds every gate open. The macro
gates leave the wrapper's reset term out (``OPEN_IN_RESET`` = 0), because nothing behind them resets.

A read and a write of one bank word at the same edge now reach two separately gated clock pins. The design
never depends on the result, because where the deposit reads the word that it writes at that edge it takes
the forwarded sum in place of the read data, and BIST makes one access a cycle.

The kit gives only typical Liberty for both macros, and its simulation model of the two-port macro has the
wrong ports. The project writes simulation models for both. Timing figures through a macro are estimates.

Units
~~~~~

=================  ===================================================================================
unit               function
=================  ===================================================================================
``tile_ingress``   writes row-bus words into the field memory or the filling particle buffer, returns credits
``tile_ctrl``      sequences a work unit (field load, push of each block, current drain and clear), swaps
                   the particle buffers, counts the particles of a unit
``gather``         reads the four nodes of the particle's cell and interpolates the six field components
``boris``          Boris rotation, with ``rsqrt_table`` seeding one Newton step for 1/sqrt(1 + t^2)
``mover``          position update
``zigzag``         relay point and the split into at most two segments with their fluxes and weights
``deposit``        read-add-write of each segment into the four banks, with forwarding
``mul_array``      ``NUM_MULTIPLIERS`` pipelined 18x18 signed multipliers and the static schedule of their use
``tile_egress``    reads the pushed block and the current tile out as egress words and clears the banks
``mbist_ctrl``     March C- on the seven macros in turn
=================  ===================================================================================

Multiply count and particle interval
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The multiply count fixes the throughput, so it is budgeted step by step.

============================================================  ==========
step                                                          multiplies
============================================================  ==========
bilinear gather of six components, three interpolations each  18
t squared                                                     3
Newton step of the reciprocal square root                     3
r squared and s = 2 r^2 t                                     4
u' = u- + u- x t                                              6
u+ = u- + u' x s                                              6
weighted displacement of two segments                         4
Jx and Jy split of two segments                               4
Jz split at each segment's midpoint, half of q w vz each       7
total                                                         55
============================================================  ==========

Jz is deposited at the midpoint of each segment because the midpoint of the whole path can lie in a third
cell, whose nodes neither segment's deposit reads.

The particle interval is I = ceil(55 / ``NUM_MULTIPLIERS``) cycles. The specification's throughput goal holds
the product of interval and multipliers to 60 or fewer slots, which all counts from 4 to 8 meet. The streams
set the tighter bound, as the section on stream capacity derives. At seven or eight multipliers the ingress
cannot feed eight tiles (Penafiel-PIC design review, DR-1), so ``NUM_MULTIPLIERS`` is held within 4 to 6. Six
is planned, and the first synthesis sets the final value in that range so that the placed tile comes nearest
28,000 cells.

=================  ========  =========  ====================================  ==========
NUM_MULTIPLIERS    interval  slots      ingress words a cycle at five blocks  accepted
=================  ========  =========  ====================================  ==========
4                  14        56         0.69                                  yes
5                  11        55         0.88                                  yes
6                  10        60         0.96                                  yes (plan)
7                  8         56         1.20                                  no
8                  7         56         1.38                                  no
=================  ========  =========  ====================================  ==========

The pipeline latency is about 70 cycles, with about seven particles in flight. The whole pipeline advances or
stalls together, and the multiplier schedule therefore does not change under a stall.

Deposit
~~~~~~~

The deposit takes one segment a cycle. A segment reads the four nodes of its cell, adds its contributions and
writes them back, in at most five cycles without contention. The two segments of a particle, and the last
segment of one particle and the first of the next, can meet on a node while its earlier update is in flight.
The adder then takes the in-flight sum instead of the bank's read data. That forwarding loop is one cycle long
and holds a 21-bit add and a select. When a particle stays in its cell, both segments lie in that cell and the
second always takes the forwarded sum.

Because current sums wrap modulo 2^21, the result does not depend on the order of updates. A 21-bit sum holds
only eight full-scale products. The least significant bit of a contribution is therefore set from the largest
particle count of a work unit, so that the sums of a full unit stay within 21 bits (Penafiel-PIC interface,
section Push arithmetic). ``tile_ctrl`` counts the particles of each unit and raises ``count_overflow`` when a
unit exceeds that count.

Credits and work units
~~~~~~~~~~~~~~~~~~~~~~

A particle buffer's credit is returned only when its pushed block has been read out completely, because the
next block is written into the same words. The field credit is returned once the last gather read of the unit
has been sent to the field memory. The banks of a finished unit are read out and cleared while the next field
tile loads, and the first deposit of the next unit waits for the clear to finish.

Each unit starts with the field load (257 words) and its first block (257 words) back to back, and a buffer is
pushed only once it is full. With the pipeline fill of about 70 cycles the tile idles about 580 cycles at each
unit boundary. The throughput figure is therefore the steady-state interval inside work units, and the
boundary cost is reported as a separate figure.

Top logic
---------

=====================================  ===============================================================
unit                                   function
=====================================  ===============================================================
``ingress_parser``                     registers the ingress beat, decodes headers, splits beats into
                                       128-bit words
``dispatcher``                         holds field and buffer credits for each tile, gives field tiles
                                       round robin to free tiles, sends blocks to the tile that holds
                                       their unit
``row_bus``                            one registered 128-bit word bus for each row, with a stage at
                                       each column in its corridor
``egress_merge``                       a chain of merge nodes along each row, one a column, with a
                                       skid buffer at each hop
``egress_packer``                      packs words into 256-bit beats, merges the two rows at item
                                       boundaries
``apb_regs``                           APB slave and registers in the ``pclk`` domain
``metal_revision``                     the low byte of ID in ``apb_regs``: a tie-high and a tie-low
                                       cell and eight buffers, one a bit
``bist_top``                           starts all tiles together, collects done and pass, reads each
                                       tile's first failing addresses
``cdc_handshake``, ``sync_cell``,      wrappers for crossings, synchronizers, reset synchronizers
``reset_sync``, ``clock_gate``         and clock gates
=====================================  ===============================================================

A tile accepts at most one 128-bit word a cycle and is sent only what its credits allow, so the row buses need
no ready. The egress link from a tile to its merge node is credit-based as well. Each merge node holds a FIFO
of eight words for its tile and returns one credit pulse for each word that leaves it. A ready registered at
both ends would arrive two cycles late and would lose words or halve the rate. The loop from a credit that a
tile spends to the credit coming back is seven cycles (three through the tile's buffer read, one into the
FIFO, one out of it, and one back through each end's register). The tile counts a returning credit in the
cycle in which it arrives, so the credit can be spent again in the eighth cycle. Seven credits therefore keep
one tile sending a word every cycle, and the eighth is one to spare. A credit counted one cycle late still
gives a word every cycle, with no credit to spare, and one counted two cycles late (a nine-cycle loop) gives
eight words in nine cycles. With four credits, one tile sent four words in seven cycles, and the whole egress,
which carries one item at a time, fell to about half a word a cycle against the 0.88 that eight tiles at ten
cycles need.

ID gives the release (Penafiel-PIC interface, section Identity), and its low byte is the engine's metal
revision. Each bit of that byte is a buffer whose input is wired to the tie-high or the tie-low cell. After a
metal-only change of either level the byte is moved by rewiring buffer inputs in the engine's metal, with no
new cells. Synthesis and the layout flow keep the ten cells (``u_apb.u_metal_revision.u_tie_high``,
``u_tie_low`` and ``u_bit0`` to ``u_bit7``) and their nets as written, and the layout places them together,
fixed, near the ID read logic.

BIST results reach the top over one 9-bit result bus in each row, which carries the pass flag and the first
failing address of the selected tile and macro. The top keeps the results for APB reads. APB reads of
core-domain registers cross through ``cdc_handshake`` and take wait states.

Stream capacity
~~~~~~~~~~~~~~~

Because a tile takes one word a cycle and the words of one item are never interleaved with another, the engine
moves at most one 128-bit word a cycle in each direction. A work unit of K full blocks brings 257 (K + 1)
words into its tile, one field tile and K blocks of a header and 256 records each. The tile pushes its 256 K
particles in 256 K I cycles. With eight tiles busy the ingress must carry

    8 x 257 (K + 1) / (256 K I) words a cycle,

which is 8 x 257 (K + 1) / (2560 K) at I = 10. That is at most one word a cycle only for K of five or more
(0.96 at K = 5, 1.20 at K = 4), so a work unit holds at least five full blocks. At I = 8 or less the demand
exceeds one word a cycle for any K, because 8 x 257 / (256 I) is then above one. The egress carries 257 K +
129 words a unit, the pushed blocks and a current tile of a header and 128 words, which is 0.88 words a cycle
at K = 5 and I = 10.

Units sent one after another serialize behind each tile's third block and run at about a fifth of the rate.
That order is legal but slow, and the sender rules of Penafiel-PIC interface (section Sender rules) avoid it.

Floorplan
---------

Push tile outline
~~~~~~~~~~~~~~~~~

The tile outline is sized for the specification's 52% utilization, counted as cells, taps and macros over the
core area.

================================================================  ==========
item                                                              area (um2)
================================================================  ==========
28,000 cells at about 0.14 um2                                    3,920
scan, clock tree, hold and repair, 20% of the cells               784
three 256x128 macros, 16.72 x 84.00 um                            4,213
four 64x64 macros, 8.36 x 28.00 um                                936
about 3,300 tap and end cells of 0.108 x 0.27 um                  96
total                                                             9,950
================================================================  ==========

The tap count was taken from a trial floorplan with the macros at the places given below and the kit's tap
rule (a tap every 25 um in a checkerboard, and one at each end of a row segment). At 52% the core is 9,950 /
0.52 = 19,135 um2, a square of 138.3 um. The outline is rounded to 512 rows of 0.27 um, which is 138.24 um and
also 2,560 placement sites. The estimate then gives 52.1%. The first synthesis replaces the cell estimate, and
``NUM_MULTIPLIERS`` is chosen to bring the placed tile near the planned size.

The floorplan script now derives the outline from the synthesized netlist, with every flip-flop counted as
its scan cell, and from the growth that layout adds to the cells. The clock tree, hold buffers and timing
repair added 9.9% to the cell area from the scan netlist to the routed tile (run ``tile-route-1``), which at
first read 54.3% routed against an outline derived for 52% before that growth. The outline is therefore sized
for the routed tile, with ``TILE_LAYOUT_GROWTH`` at 10%.

=====================================================  ===================
item (frozen RTL, ``NUM_MULTIPLIERS`` = 6)             figure
=====================================================  ===================
synthesized cells                                      23,247
cell area as synthesized, flip-flops as scan cells     3,903.8 um2
cell area routed (tile sign-off, ``cell_area_um2``)    4,245.8 um2
macro area, three 256x128 and four 64x64               5,149.8 um2
tap and end cells                                      about 3,100
core at 52% of the routed tile                         135.216 x 135.810 um (18,364 um2)
tile outline (die of the tile)                         136.080 x 136.350 um (18,555 um2)
routed utilization (``make checks-targets``)           51.7%
=====================================================  ===================

The core edges stay on the grid of rows and M4 tracks that the memories need, and one row height and one M5
step of margin keep the rails and straps off the tile's edge.

From release 1.2 on, the outline is held at release 1.1's 136.080 x 136.350 um (``TILE_OUTLINE``), because
the engine's floorplan and its integration place the tile by it. The gated collars synthesize 5 um2 smaller,
which the derivation would have turned into one M5 step less of width. The held outline routes the gated
tile at 52.0% (``make checks-targets``).

Macro placement
~~~~~~~~~~~~~~~

Both macros have all their pins on M4 along one long side, the west side in R0, which limits them to R0, MY,
MX and R180. Two 256x128 macros cannot lie along one edge of the tile. The three therefore stand upright
along the inner (north) edge, flush with it. The field memory takes the north-west corner with its pins
towards the gather channel, and the two particle buffers face each other across the centre channel, which
also takes the clock pin. The four banks stand as two back-to-back pairs with their pins out, halfway up the
band below the memories, and the deposit logic fills the channel between the pairs and the band west of them.
A macro that touches no core edge keeps taps in the short rows beside it.

The coordinates below are those of the routed tile, in its own frame with the origin at its south-west corner
and the inner edge at the north (core top y = 136.08), as the tile is placed in the south row. They give the
lower-left corner of each macro's outline. ``flow/push_tile/macro_placement.tcl`` derives them from the core
by query.

======  =================  ===========  =======  ======  ================================================
m       macro              orientation  x (um)   y (um)  pins face
======  =================  ===========  =======  ======  ================================================
0       field memory       MY           0.432    52.08   east, gather channel (x 17.15 to 39.31)
1       particle buffer 0  MY           39.312   52.08   east, centre channel (x 56.03 to 80.35)
2       particle buffer 1  R0           80.352   52.08   west, centre channel
3       bank 0             R0           61.776   10.80   west
4       bank 1             MY           70.136   10.80   east, pair channel (x 78.50 to 102.82)
5       bank 2             R0           102.816  10.80   west, pair channel
6       bank 3             MY           111.176  10.80   east, east channel (x 119.54 to 135.65)
======  =================  ===========  =======  ======  ================================================

The centre channel is 24.3 um wide and holds the clock pin at x = 68.04, the middle of the inner edge. The
pair channel is 24.3 um and the east channel 16.1 um, so every pin edge faces at least 12 um of logic.

``gather`` sits at the south end of the centre channel, ``deposit`` south-west beside the banks, and the
multipliers in the middle of the datapath with their operand registers beside them. ``tile_ingress`` and
``tile_egress`` lie along the outer edge, next to the row-bus and egress pins.

The north row is the same tile placed MX, with its inner edge at its south. There a macro placed R0 in the
tile frame appears MX in the engine, and one placed MY appears R180.

Engine floorplan
~~~~~~~~~~~~~~~~

The keep-out for the process and thermal monitor is 30 x 30 um at the south-west corner with a 2 um halo, so
nothing below M8 lies within 32 um of the corner. The top band is 30 + 2 + 12 = 44 um wide, which leaves a
passage of 12 um between the halo and the first tile column. The south corridor joins the band through that
passage.

The passage carries the south row's row bus, egress chain, BIST bus, credits, status and scan chains, about
330 wires on the vertical layers M3, M5 and M7. Its 12 um hold 333 + 250 + 187 = 770 tracks, or 578 after the
router's 25% layer adjustment. The passage is filled to 57%.

The corridors carry the same wires east to west. M2 serves the cells in the corridor and is not counted.
An 18 um corridor holds 375 M4 and 281 M6 tracks, 492 after the adjustment, and the 330 wires fill two thirds
of it.
Each corridor also holds the row-bus stages and merge nodes of its row. The specification's 12 um limit
applies to the channels between tiles, not to the corridors along the die edge.

The rows are 8 um apart and the columns 6 um apart. The central channel carries the clock trunk, and the
column gaps carry no signals.

The extents follow from the routed tile's outline of 136.080 x 136.350 um, with the band, the gaps and the
rows snapped to the placement sites, the M5 tracks and the rows.

=================  =====================================================
region             extent (um, origin at the die's south-west corner)
=================  =====================================================
keep-out           x 0 to 30, y 0 to 30, halo to 32
top band           x 0 to 44.064, y 32 to 316.98
passage            x 32 to 44.064, y 0 to 32
south corridor     x 44.064 to 606.96, y 0 to 18.09
south row          y 18.09 to 154.44
central channel    y 154.44 to 162.54
north row          y 162.54 to 298.89
north corridor     x 44.064 to 606.96, y 298.89 to 316.98
tile columns       x = 44.064 + 142.128 c for c = 0 to 3, 6.048 um apart
die                606.960 x 316.980 (192,394 um2)
=================  =====================================================

The south row is placed R0, with its data pins on its south edge, and the north row MX, with them on its north
edge, so each row's buses run in the corridor along the die edge. Each tile's clock pin lies at the centre of
its inner edge, on the central channel.

Pins
~~~~

All 673 engine ports lie on the west edge above the keep-out, 288 um of edge. From south to north they are
placed in these groups.

=====  ================================================================================
order  group
=====  ================================================================================
1      ``test_mode``, ``test_scan_en`` and the scan ports of chains 0 to 15 (south row)
2      ingress stream (259 ports)
3      ``clk`` and ``rst_n``, with ``clk`` at the middle of the edge (y = 160.24)
4      egress stream (259 ports)
5      APB ports with ``pclk`` and ``presetn``
6      scan ports of chains 16 to 33 (north row and top)
=====  ================================================================================

A push tile has 296 ports. Its clock pin is alone on the inner edge, and all others lie on the outer edge,
facing the corridor.

Routing layers
~~~~~~~~~~~~~~

Push tiles route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power. No top signal crosses the
keep-out and its halo.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

=========  =======================================  ===========================================
clock      period                                   domain
=========  =======================================  ===========================================
``clk``    1.0 ns in ``func`` and ``bist``,         push tiles and the top datapath
           10 ns in ``shift``
``pclk``   10 ns in all modes                       APB register block, top only
=========  =======================================  ===========================================

``clk`` and ``pclk`` are asynchronous in ``func`` and ``bist``. Crossings go through a wrapper
(``cdc_handshake`` or ``sync_cell``) and are bounded at 1.0 ns by a maximum delay. In ``shift`` the tester
drives both clocks at 10 ns in phase, they are timed together, and a lockup latch separates them where a scan
chain passes from one to the other. Setup uncertainty is 30 ps and hold uncertainty 8 ps in all modes.

Resets
~~~~~~

=============  ======  =========
reset          active  domain
=============  ======  =========
``rst_n``      low     ``clk``
``presetn``    low     ``pclk``
=============  ======  =========

Each reset's assertion and its release pass a two-stage synchronizer (``reset_sync``) in the reset's domain.
Outputs therefore change only at a clock edge and are timed to their ports. Functional flip-flops use a
synchronous reset from that synchronizer, because no ASAP7 scan flop has an asynchronous reset. All valid,
ready, credit and APB ready outputs are forced low by their domain's synchronized reset, so no port accepts a
transfer while the logic behind it is in reset. The ``clock_gate`` wrapper ORs the synchronized reset into the
enable, so that a register behind a closed gate still sees clock edges during reset. In ``shift`` and capture
(``test_mode`` high) the synchronizer is bypassed and the tester drives the reset directly.

The synchronized core reset reaches each tile through a register in the corridor at its column and is
registered again at the tile's pin. A tile therefore enters and leaves reset two cycles after the top, which
is less than the latency from ``ing_ready`` to the first row-bus word.

The minimum lengths are given in Penafiel-PIC interface (section Resets). That of ``rst_n``, 64 ``clk``
cycles, is set by the APB side. The core reset reaches the ``pclk`` domain through a synchronizer, and an APB
handshake that was in flight must be abandoned and settle, which takes six ``pclk`` cycles (60 ``clk``
cycles). The core-side synchronizer and one clear of each pipeline register add three cycles, and the tiles
clear within that time. The minimum of ``presetn``, 8 ``pclk`` cycles, covers its synchronizer, one clear and
the return of the core side's acknowledge of an abandoned access.

Modes
~~~~~

========  ===============================  =====================================  ===========================================
mode      clocks                           held by case analysis                  what it times
========  ===============================  =====================================  ===========================================
func      ``clk`` 1.0 ns, ``pclk`` 10 ns   ``test_mode`` 0, ``test_scan_en`` 0    datapath, streams, APB, crossings, and both
                                                                                  collar paths with the select switching
bist      ``clk`` 1.0 ns, ``pclk`` 10 ns   ``test_mode`` 0, ``test_scan_en`` 0,   BIST controllers, collars and macros at speed
                                           collar selects set to BIST
shift     ``clk`` 10 ns, ``pclk`` 10 ns    ``test_mode`` 1                        the 34 scan chains, ``test_scan_en`` to
                                                                                  every scan cell with the scan chains'
                                                                                  budget, and every path through the scan
                                                                                  cells' data inputs at 10 ns
========  ===============================  =====================================  ===========================================

The collar select is a register output, and ASAP7 flip-flops give only an inverted output. The collar wrapper
therefore instantiates a buffer cell after the select register and keeps it by name (dont_touch), and ``bist``
sets its case analysis on that buffer's output with the RTL's polarity. That pin is visible in the push tile's
sign-off run and in the flat run across both levels. The top's run sees the tiles through their timing views,
so its ``bist`` mode holds only the top's test inputs.

Clock plan and timing budgets
-----------------------------

Budgets
~~~~~~~

Port budgets at both levels count from the mean clock arrival at the port registers, so the insertion delay of
the tree is not charged to them (Penafiel-PIC design review, DR-10 and DR-13).

==============================  ========================  ==================================================
budget                          value                     basis
==============================  ========================  ==================================================
``clk`` period                  1,000 ps                  specification (10 ns in ``shift``)
uncertainty                     30 ps setup, 8 ps hold    specification
stream ports, outside           400 ps                    specification (adjacent router)
stream ports, inside            570 ps                    1,000 - 400 - 30
APB ports, outside              5 ns of 10 ns             specification
test ports, outside             4 ns of 10 ns             specification, ``shift``
tile ports, outside             600 ps                    60% of the period
tile ports, inside              370 ps                    40% of the period less the setup uncertainty
crossings, asynchronous inputs  1.0 ns maximum delay      specification
port register spread            30 ps about the mean      the band and corridor branches evened out
tile insertion delay            275 ps, slow corner       the routed tile's slow timing view (first
                                                          estimate 235 ps)
macro clock advance             60 ps                     50 ps macro hold plus 8 ps hold uncertainty
SRAM read path                  about 300 ps              of 1,030 ps available
forwarding loop                 about 500 ps              of 970 ps available
==============================  ========================  ==================================================

Tile inputs are registered at the pin and tile outputs come from flip-flops. The 370 ps inside the tile
therefore hold a clock-to-output or a setup time and a short wire. The 600 ps outside hold the corridor
register, its wire to the tile pin and the buffers between them.

Clock trees
~~~~~~~~~~~

The top clock trunk runs from ``clk`` at the middle of the west edge along the central channel. A balanced tap
at the middle of each column (x = 112.1, 254.2, 396.4 and 538.5) drives the two tile clock pins of that column and
a column node beside it, which branches over the tiles on M7 to the corridor registers. The band's registers
hang on a band node at the trunk's root, balanced to the corridor registers. Each tile's tree starts at its
clock pin.

The top's registers are about 650 ps deep at the slow corner, because they clock together with the tiles'
port registers behind the tiles' own trees. That depth is built from delay cells, and the delay cells stand as
high in the tree as they can. Below each node hang separate branches for the registers behind clock gates and
for the plain registers, of the ports and the rest of the band, or of the south and north corridor of a
column, because the tree builder does not balance gated against plain branches. The delay that all branches
below a node need stands ahead of that node, and each branch keeps only its own remainder of a few cells. A
path between two branches of one node therefore shares the whole deep part of its clock path, and the 5%
derate of the non-common part stays small. A tile and the corridor registers of its column share only the
path down to the tap. Below it the tile has its own tree and the corridor registers their node, branch and
M7 run, each about 275 ps at the slow corner, so that boundary is timed with both sides' derated arrivals,
by the engine's sign-off through the tile's views and by the flat run through every copy. The branches are
evened out after the tree is built and again on the global routes, at the slow and the fast corner together.
The balancing delay mixes two cells, an RVT buffer that keeps about 0.48 of its slow-corner delay at the fast
corner and an SLVT buffer that keeps about 0.63, because the tile's own tree keeps about 0.57 and the
wire-heavy column branches more. The branches' own trees are built from the buffers of the tile's tree.
From the clock tree on, the wire estimates follow the extraction rules that sign-off uses. Hold is repaired
once, after the second evening out, at both corners with the tile's fast view and with the scan enable free,
so that the repair also sees every shift path. The repair aims at 15 ps and pads only the ends under it,
because the global-route estimate read hold at most 13.3 ps better than sign-off on a word between two
columns' merge nodes. Shift paths within one leaf
are repaired to 12 ps, because their clock paths part only on the leaf net and their estimate stays within
about 5 ps of extraction.

The top's tree reaches each tile's clock pin earlier than the corridor registers by the tile's insertion
delay, as the tile's timing view of each corner gives it. The tile's port registers and the corridor registers are then
clocked together, and the 60/40 split holds on both sides of the boundary.

Each macro's clock pin is taken from a point of the tree 60 ps earlier than its input registers. The macro
needs 50 ps of hold at its inputs and the hold uncertainty adds 8 ps. The 5% derates take a few picoseconds
from the advance on the macro's own clock branch, so the clock-to-output time of the input register and the
collar mux supply the rest, and the tile's hold repair covers any shortfall. The input path has
1,000 - 30 - 60 - 50 = 860 ps, and the read path gains the 60 ps.

The macro's clock gate stands on that earlier branch, between the tree and the macro's clock pin. The gate
therefore takes its clock the advance plus its own delay, about 90 ps at the slow corner, ahead of the input
registers, and the advance of 60 ps is measured at the macro's pin. The tree builder is given the advance as
the latency of the macro's pin and builds the gate's branch to it. The tile's clock report gives the advance
at every macro pin at the slow, typical and fast corner. The gate latches its enable while the clock is low.
The enable therefore has 1,000 - 30 - 20 - 1.05 x 90 = 855 ps from its register, against a path of a
register and the collar mux.

Clock gates are ``ICG`` cells behind ``clock_gate``, with the test enable driven by ``test_mode``. The
tile holds one gate for the pipeline and eleven for the macros' clock pins, one for each of the three
256x128 macros and two for each of the four 64x64 macros.

SRAM read path
~~~~~~~~~~~~~~

The read path runs from the macro's clock pin through its clock-to-output time and a short wire into the read
register beside the pins. The kit's typical view gives 218 ps from clock to read data. With the 10% derate for
an instance that has only a typical view this is 240 ps, and the wire and the register's setup add about 60
ps, about 300 ps in all. The path has 1,000 - 30 + 60 = 1,030 ps. The read register sits next to the pins to
keep the load on the read data low, because the view's output slew rises to 227 ps at 0.5 pF. No slow or fast
view of the macros exists. The typical figure stands for all corners and is an estimate.

Forwarding loop
~~~~~~~~~~~~~~~

The deposit's forwarding loop is a 21-bit add and a select between one register and the next. It is estimated
at about 500 ps of the 970 ps left after uncertainty. It is the tile's critical loop, and its registers are
placed together beside the banks.

Power plan
----------

Each push tile has M1 and M2 rails, M5 and M6 straps, and M6 supply pins along its whole width. Its macro
grids join the macros' M4 pins from M5. The top has M9 and M8 straps over the whole die and M7 straps over the
tiles that land on their M6 pins. The band and the corridors take their rails from the same straps. The top
grid is fed from a bump array over the engine, VDD and VSS each on a 50 um pitch, and that array is given to
sign-off as the supply sources.

The specification allows 3% of static drop on each rail, and the drops of the two levels add. The tile's grid
carries only the tile's current over short distances, while the top's grid carries the whole engine's current
from the bumps through the thin M9 and M8 straps. The limit is therefore divided as 1% inside the tile (7 mV
at the typical corner's 0.7 V) and 2% in the top grid (14 mV).

Drop is computed with the specification's macro power of 8 mW for each 256x128 and 3 mW for each 64x64 macro,
36 mW for each tile and 288 mW for the engine's macros. The whole engine was estimated at about 0.4 W. The
workload's activity gives 58.9 mW for each routed tile and 0.49 W for the engine in release 1.2, about
2.6 W/mm2 (81.5 mW and 0.68 W in release 1.1, before the macros' clocks were gated).

======  =====================  =====================  ==================================================
layer   width (um)             pitch of a net (um)    role
======  =====================  =====================  ==================================================
M7      0.544                  5.4                    straps over the tiles, landing on their M6 pins
M8      2.0                    6.0                    straps over the whole die
M9      2.0                    6.0                    straps over the whole die, fed at the bumps
======  =====================  =====================  ==================================================

The first grid had M7 straps at a 10.8 um pitch and 1.6 um M8 and M9 straps at 8 um, and dropped 2.24% on VDD
and 2.57% on VSS at the workload's power. Repeating the drop analysis on that layout with rebuilt grids put
the loss in the M7 straps and their vias to the tiles' pins: halving the M7 pitch gave 1.31% and 2.01%, and
the wider M8 and M9 straps as well 1.13% and 1.32%. Each bump feeds every strap of its net under its 16 um
pad at four points.

Test
----

BIST
~~~~

Each tile's ``mbist_ctrl`` runs March C- on its seven macros in turn, one operation a cycle, and all tiles run
in parallel. March C- is six elements, ten operations a word.

=======  ==========  =============
element  order       operations
=======  ==========  =============
1        any         w0
2        up          r0, w1
3        up          r1, w0
4        down        r0, w1
5        down        r1, w0
6        any         r0
=======  ==========  =============

Both ports of the two-port banks are tested, with writes through the write port and reads through the read
port. One tile takes 3 x 256 x 10 + 4 x 64 x 10 = 10,240 cycles, plus at most 40 cycles of set-up a macro,
10,520 cycles in all, against the specification's 12,000.

The result of each macro is a pass flag and the first failing address. The top collects them over the row
result buses and keeps them for APB reads, and it counts the cycles of the run. The registers and the rules
for starting BIST are given in Penafiel-PIC interface (sections Registers and BIST start). A start is refused
while any tile holds a work unit or any word is in the top, and ingress is stopped before that check. A start
therefore cannot destroy a loaded field tile.

Scan
~~~~

Each push tile has four scan chains and the top has two, 34 in all, each balanced within 5% of its level's
mean length. Chain 4t + c is chain c of tile t, and chains 32 and 33 belong to the top. Each chain reaches a
west-edge port pair (``test_scan_in`` and ``test_scan_out``). The chains of the south row reach the band
through the passage and those of the north row through the north corridor.

Flip-flops are swapped for ``SDFH`` scan cells after the floorplan and stitched by location after the first
global placement. The top's two chains are stitched again on the global routes, once the tree is built and its
branches are evened out, because only the built tree tells which registers share a leaf. Each chain then
follows the tree and enters every subtree once, with the registers of one leaf together in nearest-neighbour
order. Below a branch buffer the nearest subtree comes next. Above it the subtree whose clock arrives latest
at the fast corner comes first, so the core registers of a chain start in the east column and end in the band,
and a shift path between branches runs from the later clock to the earlier one. 14,718 of the top's 15,607
shift paths join two registers of one leaf, which share their whole clock path for hold. ``SDFH`` has only an
inverted output. A bit is therefore inverted at each flop of a chain, and the shift test expects each chain's
polarity from its length. The collars, the BIST state and the synchronizers are on the chains, but no chain
ends on a synchronizer's first stage. A lockup latch is placed wherever a top chain passes between ``clk`` and
``pclk`` registers.

Test modes
~~~~~~~~~~

==============  ===============  ==================  ==========================  =====================================
use             ``test_mode``    ``test_scan_en``    clocks                      timing mode
==============  ===============  ==================  ==========================  =====================================
functional      0                0                   ``clk`` 1.0 GHz,            func
                                                     ``pclk`` 100 MHz
BIST            0                0                   as functional               bist (started over APB)
scan shift      1                1                   both 100 MHz, in phase      shift
==============  ===============  ==================  ==========================  =====================================

In scan use ``test_mode`` drives the test enable of the clock gates and bypasses the reset synchronizers.

Spare cells and metal revision
------------------------------

From release 1.4 both levels carry spare cells, so that a later change can be made in metal alone with every
cell of the base layers where it was. The low byte of ``ID`` is set by cells that such a change can rewire.
The figures of this section come from release 1.3's layouts at commit ``6069a03`` (the final DEF of each
level, and the slow-corner SPEF and the power table of the tile's sign-off run), from the kit's SS Liberty
(0.63 V, 100 C) and TT Liberty, and from the platform's wire RC. Figures marked as estimates have not been
measured on a layout with spares.

Spare groups
~~~~~~~~~~~~

The spares stand in groups on a grid over each level's standard-cell area. A group contains the cells listed
in ``flow/push_tile/spares.json`` or ``flow/pic_engine/spares.json`` and one ``TIEHIx1`` and one ``TIELOx1`` of
its own. Every input of the group is tied to the group's tie-low net and every output is left without a net.
The tie-high's output also stays open until a change needs a constant one.

=================  ====================================================
object             name
=================  ====================================================
spare cell         ``spare_<GG>_<name>_<k>``
tie cells          ``spare_<GG>_tie_high``, ``spare_<GG>_tie_low``
tie-low net        ``spare_<GG>_low``
=================  ====================================================

``GG`` is the group's index in two digits from 00, ``name`` is the cell's name in ``spares.json`` and ``k``
counts that cell's copies in the group from 0. Besides the mix, ``spares.json`` holds the grid pitch
(``pitch_um``), the largest allowed distance from any register of the level to its nearest group
(``register_distance_um``), the tie masters and the group count (``groups``), which the placement run fills in.

The mix follows the functions of each level's own logic. The final DEF of release 1.3 was counted by master,
leaving out fill, decap, taps, tie cells, the clock tree (its buffers and the ``ICG`` gates), hold buffers,
repair and port buffers and the scan lockup latch. That leaves 22,975 logic cells in the tile and 31,546 in
the top. The share in the table is that of the logic cells whose function, the master without its drive
strength and threshold voltage, the spare provides. Every spare is an RVT cell (``_ASAP7_75t_R``), the
threshold of most cells at both levels.

==============  ============  ==========  ==========  ==========  ==========
name            master        tile count  tile share  top count   top share
==============  ============  ==========  ==========  ==========  ==========
``register``    ``SDFHx1``    1           23.1%       1           49.5%
``inv``         ``INVx1``     2           22.1%       2           18.7%
``strong_buf``  ``BUFx4``     1           0.0%        1           0.0%
``nand2``       ``NAND2x1``   1           0.9%        1           0.3%
``nor2``        ``NOR2x1``    1           1.6%        1           0.7%
``and2``        ``AND2x2``    1           2.0%        1           1.2%
``or2``         ``OR2x2``     1           2.2%        1           3.3%
``ao21``        ``AO21x1``    1           2.1%        1           2.2%
``oa21``        ``OA21x2``    1           1.1%        1           0.2%
``xor2``        ``XOR2x2``    1           2.2%        1           0.1%
``ao32``        ``AO32x1``    1           11.8%       1           5.7%
``oai22``       ``OAI22x1``   1           4.5%        none        0.1%
``full_adder``  ``FAx1``      1           9.0%        none        0.0%
``oa332``       ``OA332x1``   none        2.1%        1           9.2%
ties            ``TIEHIx1``,  2                       2
                ``TIELOx1``
total                         16          82.6%       15          91.1%
==============  ============  ==========  ==========  ==========  ==========

The top's inverter share counts its ``INVxp33`` cells, and its NAND2 and NOR2 shares the ``xp67`` cells. The
multipliers and adders make the full adder the tile's fourth function, and ``OA332`` is the top's third. The
functions left out (``AO332``, ``OA332``, ``MAJ``, ``AO221`` in the tile, ``AND4`` and ``OA331`` in the top) are
each under 3% of the logic and are built from two or three cells of the mix. The strong buffer is there to
drive a long or widely loaded net, not for a function of the logic.

A group absorbs one register and up to four gates of its cone, each gate on a different cell of the group,
with an inverter to restore the register's polarity where the change needs it. ``SDFH`` has only an inverted
output, and the tile has one inverter for each register (5,069 against 5,296). The registers' cones are small.
The tile has 2.4 gates besides inverters for each register (12,610 for 5,296) and the top 0.64 (10,030 for
15,609), so four gates cover the tile's mean with margin. A cone that needs two gates of one function takes
the second from a neighbouring group or builds it from ``nand2``, ``nor2`` and ``inv``. Besides its register,
inverters and buffer, a group holds ten gates in the tile and nine in the top.

Reach of a metal-only path
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change reroutes a net of the cone to the nearest group, passes it through spare gates and routes
the result back to the register that it feeds. The detour therefore holds two wire legs of about the
register's distance to the group, one driven by the existing cell of the cone and one by a spare gate. The
constraints set no maximum transition, so the slew limit is the kit's 320 ps at every input. The detour is
given 300 ps at the slow corner with the 5% late derate. That is under a third of the 970 ps that the period
leaves after the setup uncertainty, so a change can still tap a net of the cone that arrives about 610 ps into
the cycle.

The legs are computed with the platform's signal wire RC of 32.3 ohm and 0.173 fF per um of route. A gate's
delay and output slew come from the SS tables at its total load (the wire and a 0.6 fF input). The wire adds
its Elmore delay, and the slew at the far end is the root sum of squares of the driver's slew and ln 9 times
that delay. The detour below is an ``AO32x1`` of the cone driving the first leg, a spare ``NAND2x1`` beside a
spare ``AO21x1`` in the group, and the ``AO21x1`` driving the second leg into an ``SDFHx1``.

============  ==========  ==============  ==============  ==========================================
legs (um)     detour      slew at the     setup of the    register to register, from a spare
              (ps)        register (ps)   register (ps)   register's clock (ps, setup included)
============  ==========  ==============  ==============  ==========================================
40            231         112             50              330
50            272         137             55              369
58            300         157             59              401
80            378         214             65              486
100           455         266             72              568
120           536         321             78              656
============  ==========  ==============  ==============  ==========================================

The budget sets the reach at 58 um of route. The slew limit alone would allow about 120 um for every x1 cell
of the mix, including the register's output, and 213 um for ``BUFx4``. The largest register distance is set at
50 um of Manhattan distance at both levels, which leaves 15% for a route that cannot run straight through a
finished layout. The extraction bears this out. On the 318 two-pin nets of 30 um to 200 um in the tile's
slow-corner SPEF, the wire has 25 ohm and 0.163 fF per um of Manhattan distance, and with those values the
detour over 50 um legs is 259 ps. The top routes on the same layers and M7, whose resistance is lower, so the
same reach holds there.

Grid and count
~~~~~~~~~~~~~~

For a square grid of pitch P with its points at the centres of equal cells, no point of the area is more than
P from the nearest group in Manhattan distance. Each area is divided into a whole number of grid cells, and
the pitch is the largest for which the bound stays within 50 um.

The tile's standard-cell area is its core less the macros and their 2 um halo. A grid point that falls on a
macro or its halo is moved out of it the shorter way, which is at most half the macro's width and the halo,
10.4 um for a 256x128 macro and for a back-to-back pair of banks. The bound is therefore P + 10.4 um. A pitch
of 34 um divides the core into 4 x 4 cells of 33.8 um, so the bound is 44.2 um. A 3 x 3 grid (45.1 um) would
bound the distance at 55.5 um and measured 52.0 um on release 1.3's registers, over the limit. Ten of the
sixteen points fall on a macro or its halo and are moved, and none is dropped, so that the registers along the
macros' pin edges keep a group near them. The area alone, 13,214 um2 of rows outside the macros, would give
about twelve groups at this pitch.

The top's cells stand in the band, the passage beside the keep-out and the two corridors. The central
channel and the column gaps hold only the 38 buffers of the clock trunk and no register, so they take no
group. The band above the keep-out (44.06 x 284.98 um) is wide enough for one column of groups at a 40 um
pitch and each corridor (562.90 x 18.09 um) for one row. Worked out by hand, that gives 35 groups, with a band
register at most 22.0 + 20.4 = 42.4 um and a corridor register 9.0 + 20.1 = 29.2 um from a group.

The placement script lays its grid over the whole core and does not place groups by hand, so the counts are
those of its grid. The grid is centred on the core at the pitch, and each grid cell takes one group, on its
grid point where cells can stand there, and else at the middle of the cell's standard-cell area where that
area is at least a quarter of the cell. Groups keep 5 um from every macro's pin edges and, in the top, 10 um
from the columns of the tap windows, where the corridor clock branches crowd the routing (``runs/spares-1.rst``).
In the tile this gives the 16 groups worked out above, six on their points and ten moved off the macros. In the
top it gives 41: two columns of seven in the band (one on the points at x 3.5 um, one moved into the band's
east half), thirteen in each corridor and one each in the passage and at the band's north end.

==========================================  ======================  ======================
figure                                      push tile               top
==========================================  ======================  ======================
pitch (``pitch_um``)                        34 um                   40 um
groups, by hand                             16                      35
groups, from the placement grid             16                      41
groups, estimated from the area             about 12                about 21
largest distance allowed                    50 um                   50 um
bound of the grid by hand                   44.2 um                 42.6 um
largest over the standard-cell area         37.1 um                 42.6 um
registers, largest (release 1.3, by hand)   34.3 um                 42.1 um
registers, 99th percentile (same)           31.6 um                 37.4 um
registers, mean (same)                      15.9 um                 16.6 um
registers, largest (release 1.4 layouts)    33.8 um                 35.0 um
==========================================  ======================  ======================

The figures by hand were measured from every register of release 1.3's final DEF (at its cell origin) to the
nearest point of each grid, with the points moved off the macros as above, and from every point of the
standard-cell area on a 0.5 um raster. The last row is the spare check on the final layouts of ``make
signoff`` at ``a46dbca``, from each register's centre to the centre of its nearest group
(``u_egress.out_data[73]`` in the tile, ``u_core_regs.outside_count_q[11]`` in the top). ``groups`` in
``spares.json`` holds the placement grid's count, which the placement script and the spare check enforce.

Placement and rules
~~~~~~~~~~~~~~~~~~~

Each level's flow places its groups with a script after the power grid and the scan swap, before global
placement and thus before the clock tree. The script reads ``spares.json`` and finds the standard-cell area by
query: the core and its rows, less the macros and their halos in the tile, and less the tile instances, the
keep-out with its halo, the central channel and the column gaps in the top. It lays out the grid in each
rectangle, moves the points that fall on a macro, and places each group's cells in the free sites nearest its
point, clear of the taps. The cells are placed FIXED. After global placement the placement checks measure
every register's distance to its nearest group against ``register_distance_um``.

These rules hold for every spare:

- Every input, including a spare register's ``D``, ``SI``, ``SE`` and ``CLK``, is on the group's own tie-low
  net, and no output has a net.
- A spare register is off the clock tree, because no clock reaches its tied ``CLK``, and off the scan chains,
  because the scan swap and the stitch leave out instances named ``spare_*``.
- Every spare cell, tie cell and tie-low net is marked dont_touch when it is placed, so that the repair of
  design rules, timing and hold, buffering, resizing and restructuring leave them as they are.
- The spare registers' clock pins are tied. Sign-off's checks of constrained endpoints and of clocks pass
  with them, and no check leaves them out by name (Penafiel-PIC design review, DR-35).

Cost
~~~~

Utilization, the SLVT share, IR drop and tap distance are measured with the spares in. The figures below are
estimates from the counts above, the Liberty areas and the TT leakage that the sign-off power uses, against
release 1.3's sign-off figures.

==================================  ==================================  ==================================
item                                push tile                           top
==================================  ==================================  ==================================
spare cells, ties included          256                                 615
cell area                           28.9 um2 (1.81 um2 a group)         66.4 um2 (1.62 um2 a group)
utilization                         52.04% to 52.19% of the held        cells in the band and corridors
                                    outline (target 52% within 2        26.4% to 26.6%
                                    points)
leakage at TT                       34 nW (2.1 nW a group)              78 nW (1.9 nW a group), 350 nW in
                                                                        the engine with eight tiles
power at the workload               58.9 mW, unchanged at 0.1 mW        491.4 mW, unchanged at 0.1 mW
SLVT share                          9.8% to 9.7%                        5.7% to 5.6%
static IR drop                      unchanged (0.35%)                   unchanged (0.97%)
tap distance                        unchanged                           unchanged
routing                             about 30 um of tie net a group,     about 1.1 mm, 0.15% of 700.6 mm
                                    0.5 mm, 0.2% of 239.4 mm
==================================  ==================================  ==================================

The leakage is the average over input states in the TT Liberty. Sign-off's power table of the tile gives RVT
cells of these kinds 30 pW to 270 pW each, which agrees. The sign-off power adds every instance's leakage, so
the spares are counted in the power figure, where they are too small to show. They switch nothing, so the
static drop changes only with their leakage. The groups take free sites after the taps are placed, so no tap
moves. A group's tie-low net joins about 35 inputs within a few microns, mostly on M1 and M2, and the
lengths above assume about 30 um for it. With the metal revision's ten cells, the engine's placed cells grow
by 8 x 256 + 615 + 10 = 2,673.

The ``make signoff`` run on a clean checkout of ``a46dbca`` measured the levels with the spares in. Its
figures stand beside release 1.3's (``runs/release-1-4.rst``):

==================================  ==================================  ==================================
item                                push tile                           engine
==================================  ==================================  ==================================
utilization                         52.04% (release 1.3: 52.04%), the   no target (sign-off's figure for
                                    256 spares 0.16 points of it        the top's rows: 82.0%)
power at the workload               58.4 mW (58.9 mW)                   486.4 mW (491.4 mW)
static IR drop                      0.35%, 2.4 mV (0.35%)               0.83%, 5.8 mV (0.97%)
SLVT share                          9.2% (9.8%)                         5.7% top, 8.5% as placed (5.7%,
                                                                        9.1%)
placed cells                        27,404 (27,528)                     47,022 top, 266,254 as placed
worst register distance to a group  33.8 um                             35.0 um
==================================  ==================================  ==================================

The power and drop differ from release 1.3's by placement and repair, not by the spares, whose leakage is
below 0.1 mW at both levels. The tap check of sign-off's ``placement`` passed at both levels.

Metal revision
~~~~~~~~~~~~~~

``ID`` (address 0x000 of the APB registers, Penafiel-PIC interface, section Registers) keeps 0x504943 in its
upper 24 bits. Its low byte comes from the module ``metal_revision`` (``rtl/metal_revision.v``), instantiated in
``apb_regs`` as ``u_metal_revision``. It contains exactly ten cells.

===============================================  ===========  =========================================
instance in the layout                           master       use
===============================================  ===========  =========================================
``u_apb.u_metal_revision.u_tie_high``            ``TIEHIx1``  drives the high net
``u_apb.u_metal_revision.u_tie_low``             ``TIELOx1``  drives the low net
``u_apb.u_metal_revision.u_bit0`` to ``u_bit7``  ``BUFx2``    bit n of the low byte, its input on the
                                                              high or the low net
===============================================  ===========  =========================================

Release 1.4 reads 0x50494303, so ``u_bit0`` and ``u_bit1`` take the high net and ``u_bit2`` to ``u_bit7`` the low
net. Synthesis keeps the ten cells and their nets as they are (dont_touch), so the byte is not folded into a
constant and the eight outputs reach the ID read data register through the read multiplexer. The synthesized
netlist carries no dont_touch, so the top's floorplan hook marks the ten cells and the two tie nets by name
before the floorplan step repairs tie fanout, which would otherwise give each buffer a tie cell of its own.
The ten cells are placed together and fixed next to the ID read logic, which sits at the ``apb_prdata[7:0]``
pins on the west edge (y 272.9 um to 275.7 um in release 1.3's layout). The step that places the spare groups
finds those pins by query and places the cells a few microns east of them.

A metal-only change moves the input of each buffer whose bit changes from one tie net to the other, and adds
one to the low byte, so that 0x03 becomes 0x04 by moving the inputs of bits 0, 1 and 2. The tile has no
``ID`` of its own and is released inside the engine, so a metal-only change of the tile alone also steps the
engine's revision, in the same set of metal masks. The benches read ``ID`` on the RTL and on the final
netlists, which shows a buffer on the wrong net. A byte folded into constants reads the same, and so does a bit
whose read logic takes a tie net in place of its buffer. The final netlist is therefore checked for the ten
instances by name and for a load on each buffer's output, and ``make checks-revision`` reads ``ID`` over APB
on the engine's final netlist and on a copy of it in which every buffer's input is moved to the other tie net,
with no cell added or removed. The netlist must read 0x504943 with the revision byte (0x50494303) and the copy
0x504943 with the byte's complement (0x504943fc). A bit that does not follow its buffer keeps its value in the
copy.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change is an ECO script on the base's routed database, which make runs on a fresh build of the
base, as it ran release 1.3's ECO stages in ``flow/eco/``. The script reads the final database, reconnects
pins of spare cells and of the revision buffers, and routes the touched nets again. Every cell of the base
keeps its master and its place, and the fill stays where it is.

Every spare cell, tie cell and revision cell is dont_touch, and so is every tie net, and the database refuses
to connect or disconnect a pin of a dont_touch instance or net. The script therefore clears the flag on a cell
or net just before it edits that pin and sets it again just after. It lists every dont_touch cell and net of
the base before the edits and fails unless the same lists stand after them. The change's record names each
spare that it uses, with its logic, group and distance, and ``make checks-spares`` holds a used spare to that
record and every other spare to the rules of a free one. The spare map marks the used spares.

Each net whose pins changed loses its wire and is routed again, first on the global routes, incrementally,
and then by the detailed router around the wires that stay. The ECO stages of release 1.3 also add port
buffers, tie cells and hold cells, repair the new nets, repair antennas with diodes and place the fill again.
A metal-only change does none of these, because each adds or moves a cell. A constant comes from the tie cells
of the nearest spare group, a hold margin from spare buffers or inverters put into the path, and an antenna
fault is mended in the routing.

The same script steps the revision. It moves the input of each ``u_bit`` buffer whose bit differs between the
old byte and the new one. Together with the script, the commit of the change carries a patch in ``eco/`` that
moves the same inputs in ``rtl/metal_revision.v`` and sets ``ID_VALUE`` in ``tb/pic_engine_tb.sv`` and
``scripts/bist_netlist_tb.sv`` to the new word. It also sets ``CHECKS_REVISION`` to the new byte for the
checks of the changed engine and adds the release's row to the table of the Penafiel-PIC interface, section
Identity. make applies the patch to a copy, so the base still builds from its own sources while equivalence,
the bench and ``make checks-revision`` expect the new byte.

The change is judged by a sign-off configuration of its own, with the engine's limits and a design file that
names the patched copy of the RTL. Its ``[frozen]`` table starts from the base's final layout and keeps these
items:

=====================================  ==============================================================
item                                   what stays as in the base
=====================================  ==============================================================
``base_layers``                        every cell in its place, fill included
``placement``                          no cell moved or removed
``clock_tree``                         the tree's cells, places and sinks
``ports``, ``pins``, ``pin_order``     the ports, their shapes, edges and order
``outline``                            die and core
=====================================  ==============================================================

``netlist`` and ``logic`` are not kept, because the change rewires the logic on purpose. With the base layers
kept, the figures ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` read zero, and
``nets_rerouted`` counts the touched nets.

Figures and limits
------------------

==========================  ===============================================  ==============================================
item                        plan                                             measured by
==========================  ===============================================  ==============================================
placed cells                28,000 a tile, 12,000 top (the specification's   placement figures
                            estimates)
synthesized cells           about 31,000 top                                 synthesis report
size check                  planned size 28,000 a tile, 31,000 top           sign-off ``size`` (at most 1.5 times,
                                                                             42,000 and 46,500)
tile utilization            52% (cells, taps and macros over the core)       floorplan check script
tile channels               at most 12 um                                    floorplan check script
SLVT cells                  at most 35% of cells                             own script
particle interval           interval x multipliers at most 60                ``FIGURE particle_interval``,
                                                                             ``FIGURE multipliers``,
                                                                             ``FIGURE unit_gap_cycles``
full BIST                   at most 12,000 ``clk`` cycles                    ``FIGURE bist_cycles``
static IR drop              1% tile, 2% top                                  sign-off ``ir``
==========================  ===============================================  ==============================================

``particle_interval`` is the steady-state interval inside work units. Each bench prints the three throughput
figures from its ``workload`` run and ``bist_cycles`` from every run that completes a BIST. Sign-off takes a
figure from the workload run, or else from the first run that prints it, which for ``bist_cycles`` is
``bist`` on ``tile_short`` in the tile bench and ``bist`` with ``stuck_macro=u_ram`` in the top bench.

RTL freeze
----------

The RTL is frozen as of commit ``695e919``, the last change to ``rtl/``, after both levels had been routed,
taken to GDS and judged by whole sign-off runs in all three modes. From then on a change to ``rtl/`` needs a
reason from a report, a review or a failing test, named in its commit. The frozen RTL gives these figures, from
which the outline can join the limits as a goal:

=============================================  ==========================================================
item                                           figure
=============================================  ==========================================================
push tile, synthesized cells                   23,247
push tile, cell area                           3,903.8 um2 synthesized (flip-flops as scan cells),
                                               4,245.8 um2 routed
push tile, macro area                          5,149.8 um2 (three 256x128 and four 64x64)
push tile outline at 52% routed utilization    136.080 x 136.350 um, core 135.216 x 135.810 um
engine top, synthesized cells                  30,886
engine die                                     606.960 x 316.980 um
=============================================  ==========================================================

The one change to ``rtl/`` since the freeze is ``9013a9f``, which gates each macro's clock in its collar. Its
reason is the power record of release 1.1 (``runs/power-1.rst``), and its review is DR-24 to DR-28. The tile
then has 23,081 synthesized cells and 4,312.2 um2 of routed cell area in the held outline.

Release 1.0
-----------

Release 1.0 is commit ``aa5f214``. On fresh clones of it with an empty ``build/``, ``make signoff`` and then
``make release`` rebuilt both levels from their sources to GDS and ended in SIGNOFF PASS at both levels, the
second under the sign-off command's release bars, and every script of the project passed in both. The run
record is ``runs/release-1.rst``, and these are its figures against the specification's targets:

==============================================  ===================================================
target                                          release 1.0
==============================================  ===================================================
1.0 GHz at SS with OCV, hold at FF, every mode  tile setup +23.3 ps, hold +4.8 ps; engine setup
                                                +20.4 ps, hold +10.2 ps
the same, flat across both levels               setup +6.0 ps at SS, hold +9.3 ps at FF
particle interval x multipliers at most 60      10 x 6 = 60
full BIST within 12,000 cycles                  10,362 (engine, RTL and final netlists), 10,247
                                                (tile)
tile utilization 52%                            51.7%
channels between tiles at most 12 um            6.05 um between columns, 8.10 um central
SLVT at most 35% of cells                       7.3% tile, 5.0% top, 6.8% engine as placed
static IR drop within 3% a rail                 tile 0.71%, engine 1.05%
scan chains balanced within 5%                  0.00% tile, 0.01% top; all 34 shifted through
placed cells (estimates 28,000 and 12,000)      27,083 a tile, 49,955 top with 4,329 hold cells
==============================================  ===================================================

Release 1.1
-----------

Release 1.1 is commit ``eba3888``. It holds the engine layout whose hold repair pads only the ends that miss
its 20 ps margin, the hand-off SDCs written from the final layout and read back, the layout pictures with
every macro named, the locked cell counts as planned sizes and the tile runs that check ``idle`` after each
reset. The RTL is that of release 1.0. On fresh clones of it with an empty ``build/``, ``make signoff`` and
then ``make release`` ended in SIGNOFF PASS at both levels, and every script of the project passed in both.
The run record is ``runs/release-1-1.rst``, and these are its figures against the specification's targets:

==============================================  ===================================================
target                                          release 1.1
==============================================  ===================================================
1.0 GHz at SS with OCV, hold at FF, every mode  tile setup +23.3 ps, hold +4.8 ps; engine setup
                                                +20.7 ps, hold +12.6 ps
the same, flat across both levels               setup +6.0 ps at SS, hold +9.3 ps at FF
particle interval x multipliers at most 60      10 x 6 = 60
full BIST within 12,000 cycles                  10,362 (engine, RTL and final netlists), 10,247
                                                (tile)
tile utilization 52%                            51.7%
channels between tiles at most 12 um            6.05 um between columns, 8.10 um central
SLVT at most 35% of cells                       7.3% tile, 5.1% top, 6.9% engine as placed
static IR drop within 3% a rail                 tile 0.71%, engine 1.05%
scan chains balanced within 5%                  0.00% tile, 0.01% top; all 34 shifted through
placed cells (estimates 28,000 and 12,000)      27,083 a tile, 48,546 top with 2,920 hold cells
==============================================  ===================================================

Release 1.2
-----------

Release 1.2 is commit ``c296e04``. It gates each macro's clock in its collar (``runs/tile-gates-1.rst``), holds
the tile's outline at release 1.1's, splits the core reset by corridor ahead of repair, evens out the engine's
clock branches at both corners, times the flow's port budgets from each corner's reference, restitches the
top's scan chains on the built tree, and repairs hold to 15 ps, and 12 ps on shift paths within one clock leaf
(``runs/top-hold-3.rst``, ``runs/top-scan-hold-1.rst``). ``make signoff`` on a fresh clone of ``b752a5d``,
which differs from ``c296e04`` only in the sign-off record that it wrote and in documents, and ``make release``
on a fresh clone of ``c296e04`` ended in SIGNOFF PASS at both levels, and every script of the project passed
in both. The run record is ``runs/release-1-2.rst``, the power and added-cell record ``runs/power-2.rst``,
and these are the figures of the ``make signoff`` run against the specification's targets and the project's
goals:

==============================================  ===================================================
target                                          release 1.2
==============================================  ===================================================
1.0 GHz at SS with OCV, hold at FF, every mode  tile setup +41.3 ps, hold +10.0 ps; engine setup
                                                +36.3 ps, hold +9.3 ps
the same, flat across both levels               setup +17.9 ps at SS, hold +8.2 ps at FF
particle interval x multipliers at most 60      10 x 6 = 60
full BIST within 12,000 cycles                  10,362 (engine, RTL and final netlists), 10,247
                                                (tile)
tile utilization 52%                            52.0%
channels between tiles at most 12 um            6.05 um between columns, 8.10 um central
SLVT at most 35% of cells                       9.8% tile, 5.7% top, 9.1% engine as placed
static IR drop within 3% a rail                 tile 0.35%, engine 0.97%
scan chains balanced within 5%                  0.00% tile, 0.01% top; all 34 shifted through
placed cells (estimates 28,000 and 12,000)      27,528 a tile, 46,485 top with 1,164 hold cells
power at the workload (project goals)           tile 58.9 mW (at most 77.4), engine 491.3 mW (at
                                                most 638)
engine hold cells (project goal at most 1,500)  1,164
==============================================  ===================================================

Release 1.3
-----------

Release 1.3 is the engine of release 1.2 with the UNITS_DONE change made as an ECO on its routed database
(section Release 1.3 change, ``runs/eco-1.rst``). The tile is release 1.2's. ``make signoff`` on a clean
checkout of ``6edd74c`` rebuilt the tile, the frozen engine and the ECO to GDS and ended in SIGNOFF PASS for
``push_tile``, ``pic_engine`` and ``pic_engine_eco1``, with every script of the project passing on the tile
and the ECO'd engine and the units proof passing. ``6069a03`` adds the sign-off record that this run wrote.
Release 1.3 is commit ``6069a03``: ``make release`` on a clean checkout of it ended in SIGNOFF PASS for the
three configurations under the release bars, with every script passing (``runs/release-1-3.rst``). These
are the ECO'd engine's figures from the ``make signoff`` run:

==============================================  ===================================================
target                                          release 1.3
==============================================  ===================================================
1.0 GHz at SS with OCV, hold at FF, every mode  tile setup +41.3 ps, hold +10.0 ps; ECO'd engine
                                                setup +35.9 ps, hold +9.3 ps
the same, flat across both levels               setup +17.9 ps at SS, hold +8.2 ps at FF
particle interval x multipliers at most 60      10 x 6 = 60
full BIST within 12,000 cycles                  10,362 (ECO'd engine, RTL and final netlists),
                                                10,247 (tile)
SLVT at most 35% of cells                       9.8% tile, 5.7% top, 9.1% engine as placed
static IR drop within 3% a rail                 tile 0.35%, ECO'd engine 0.97%
scan chains balanced within 5%                  0.00% tile, 0.40% top; all 34 shifted through
power at the workload (project goals)           tile 58.9 mW (at most 77.4), engine 491.4 mW (at
                                                most 638)
engine hold cells (project goal at most 1,500)  1,168
ECO goals: cells moved, added, nets rerouted    0 (at most 0), 450 (at most 854), 894 (at most 960)
==============================================  ===================================================

Release 1.3 change
------------------

Release 1.3 adds the register UNITS_DONE and the ID 0x50494302 (Penafiel-PIC interface, section Registers) as
a functional ECO of the engine's top logic on release 1.2's routed database. The RTL, the flow and the
constraints of release 1.2 stay as they are, so that make still rebuilds its database. The change is the
patch ``eco/eco1_rtl.patch``, with its tests in ``eco/eco1_bench.patch``, which make applies to a copy of
``rtl/``, the model, the benches and the cases. The tiles,
their databases and their views are those of release 1.2.

The count starts at the egress port. Beside the port registers in ``egress_packer``, and on their clock
branch, two flags follow the items (``open`` from a taken beat until a taken last beat, and ``current``,
loaded from bits 1:0 of a header beat), and a pulse register is set at the transfer of a current tile's last
beat. The pulse goes to ``core_regs``, where a 32-bit count register adds it in the next cycle and a clear
register holds STATUS_CLEAR bit 8 for one cycle, like the sticky bits' clear. Only the count's low six bits
add in the cycle of a count. Its middle and upper parts take a carry at most every 64th count and never in
the cycle after a clear, so their increments and all-ones flags are registered a cycle ahead, as for
OUTSIDE_COUNT. A read of UNITS_DONE is marked by a flag beside the response register, and the count is
joined to the response word after that register, so that the read multiplexer of release 1.2 stays as it
is. The count is read through the existing register crossing, so no new crossing is added. The crossing's request word grows from 12 to 13 bits
to carry write data bit 8, which the APB block keeps beside its other write data bits. These are the new
registers:

=============================================  =====  =====  ==================================================
register                                       clock  reset  use
=============================================  =====  =====  ==================================================
``u_packer.egress_open_q``                     clk    yes    an item has started and its last beat has not
                                                             been taken
``u_packer.egress_current_q``                  clk    yes    the open item is a current tile
``u_packer.unit_closed_q``                     clk    yes    pulse at the transfer of a current tile's last
                                                             beat
``u_core_regs.units_clear_q``                  clk    yes    clear of UNITS_DONE, one cycle after the request
``u_core_regs.units_done_q[31:0]``             clk    yes    the count
``u_core_regs.units_middle_plus_q[11:0]``      clk    no     bits 17:6 of the count plus one
``u_core_regs.units_middle_full_q``            clk    no     bits 17:6 of the count all ones
``u_core_regs.units_upper_plus_q[13:0]``       clk    no     bits 31:18 of the count plus one
``u_core_regs.units_upper_full_q``             clk    no     bits 31:18 of the count all ones
``u_core_regs.units_read_q``                   clk    no     the response is a read of UNITS_DONE, loaded
                                                             with the response register
``u_apb.pwdata_bit8_q``                        pclk   no     write data bit 8, like the other data bits
``u_register_cdc.src_request_word_q[12]``      pclk   no     request word bit, held by the request flag
``u_register_cdc.dst_request[12]``             clk    no     request word bit, taken once the flag is
                                                             synchronized
=============================================  =====  =====  ==================================================

The data bits of the request word have no reset, as before, since the request flag qualifies them. Each new
register joins a scan chain next to a register of its own clock leaf, so the two ``pclk`` registers go into
the ``pclk`` part of chain 33, ahead of its lockup latch.

The ECO stage takes the patched RTL through release 1.2's synthesis settings, copies the fan-in cones of the
new and changed registers from that netlist into the routed database, removes the cells that only the old
cones used, and places the new cells in the free sites with every other cell held in place. The new
registers become scan cells in a top chain. Each takes the clock leaf of a register of its own module and
clock, and a register that samples a port takes that of a register sampling the same port, so that the port
registers keep their common clock arrival. Setup and hold are repaired with new or resized cells only, and the changed nets are routed
again incrementally before fill, extraction and the hand-off views. Its sign-off configuration
``signoff/pic_engine_eco1.toml`` holds the engine's limits, starts its frozen comparison from release 1.2's
routed engine, and sets the ECO's own goals for moved cells, added cells and rerouted nets.

Release 1.4
-----------

Release 1.4 is the next full-layer base, from which later changes can be made in metal alone. Its RTL holds
release 1.3's function, with the metal revision in the low byte of ``ID`` (0x50494303), and both levels carry
spare groups (section Spare cells and metal revision). Both levels were built again from their sources.
``make signoff`` on a clean checkout of ``a46dbca`` rebuilt both levels to GDS in 54 minutes and ended in
SIGNOFF PASS for ``push_tile`` and ``pic_engine``, with every script of the project passing and the units
proof passing (``runs/release-1-4.rst``). ``961427d`` adds the sign-off record that this run wrote. Release 1.4
is commit ``961427d``: ``make release`` on a clean checkout of it ended in SIGNOFF PASS for both levels under the
release bars, with every script passing. These are the ``make signoff`` run's figures:

==============================================  ===================================================
target                                          release 1.4
==============================================  ===================================================
1.0 GHz at SS with OCV, hold at FF, every mode  tile setup +24.8 ps, hold +9.0 ps; engine setup
                                                +28.7 ps, hold +9.8 ps
the same, flat across both levels               setup +13.4 ps at SS, hold +7.6 ps at FF
particle interval x multipliers at most 60      10 x 6 = 60
full BIST within 12,000 cycles                  10,362 (engine, RTL and final netlists), 10,247
                                                (tile)
push tile utilization 52%, outline held         52.0% (the spares 0.16 points of it)
SLVT at most 35% of cells                       9.2% tile, 5.7% top, 8.5% engine as placed
static IR drop within 3% a rail                 tile 0.35%, engine 0.83%
scan chains balanced within 5%                  0.00% tile, 0.01% top; all 34 shifted through
power at the workload (project goals)           tile 58.4 mW (at most 77.4), engine 486.4 mW (at
                                                most 638)
engine hold cells (project goal at most 1,500)  1,398
spares, by the plan's count and rules           256 in 16 groups (tile), 615 in 41 groups (top),
                                                every register within 35.0 um of a group (at most
                                                50 um)
==============================================  ===================================================

Setup slack fell from release 1.3's +41.3 ps (tile) and +35.9 ps (engine) and stays positive. The tile's
worst path is a multiplier path from register to register, whose slack spread over +14 to +49 ps in the final
report across placements with and without spares (``runs/spares-1.rst``), and the engine's hold cells rose
from 1,168 to 1,398, within the goal.

Release 1.5 change
------------------

Release 1.5 makes STATUS_CLEAR bit 0 clear OVERFLOW_TILES (Penafiel-PIC interface, section Overflow tiles) and
reads ``ID`` 0x50494304. It is the first metal-only change of release 1.4's engine (section Metal-only
changes): every cell of release 1.4 keeps its master and its place, and the change is made with the top's
spare cells and the metal above them. ``rtl/`` and the flow of both levels stay as released in 1.4, and
``constraints/`` changes only where the sign-off mode ``shift`` times ``test_scan_en`` (section Modes) and in
the layout constraints' comments, so that make rebuilds release 1.4's databases. The change is the patch set ``eco/eco2_*.patch``, which
make applies to a copy of ``rtl/``, the benches, the model and the cases.

Logic
~~~~~

In the RTL the clear is one more bit of ``clear_bits`` in ``core_regs``, loaded from request data bit 0 by a
write of STATUS_CLEAR and cleared by the local reset, like bits 3:1. Each bit of ``overflow_tiles_q`` then
takes ``(overflow_tiles_q & ~clear_bits[0]) | overflow_pulse_q``, so that a pulse in the cycle of the clear is
kept. Request data bit 0 already reaches the core on ``request[0]`` for BIST_CTRL, so the crossing is the same.

Release 1.4's final netlist holds both terms that the new register needs. Each of ``clear_bits[3:1]`` takes
``NOR2(~request[i], n)``, where ``n`` (net ``_20041_``, an ``OR3x1``) is the complement of the STATUS_CLEAR
write decode and the local reset together, and ``~request[0]`` is the ``QN`` output of
``u_register_cdc.dst_request[0]``. Each ``overflow_tiles_q[t]`` takes ``AOI21(~q, ~pulse, ~reset)`` (``_35179_``
to ``_35186_``), whose ``A1`` input is the register's own ``QN``. The new function needs only that ``A1`` takes
``~q | clear`` in place of ``~q``. The change therefore maps onto the top's spare kinds as follows:

==========================  =====================================  ==============================================
logic                       spare kind                             connection
==========================  =====================================  ==============================================
decode of the clear         ``nor2`` (``NOR2x1``)                  ``~request[0]`` and ``n``, as for bits 3:1
register ``clear_bits[0]``  ``register`` (``SDFHx1``)              ``D`` from the decode, ``CLK`` on the clock leaf
                                                                   of ``clear_bits[2:1]``, ``SE`` and ``SI`` on the
                                                                   group's tie-low net
clear polarity              ``inv`` (``INVx1``)                    ``QN`` of the register in, ``clear`` out to the
                                                                   eight slices
bit slice t                 ``or2``, ``ao21``, ``ao32`` or         ``~q | clear`` into ``A1`` of the slice's
                            ``oa332``                              ``AOI21``
==========================  =====================================  ==============================================

An ``AO21`` gives the OR with ``~q`` on both inputs of its AND term, an ``AO32`` with ``~q`` on its AND3 term and
``clear`` on its AND2 term, and an ``OA332`` with both signals on each of its three OR terms and the third
inputs left on the tie-low net. The group's tie-high cell could widen these gates instead, but its output has
no net in release 1.4, and a cell whose only pin takes its first net counts as an added cell in the netlist
comparison of sign-off. The slices therefore repeat an input, and the tie-high outputs stay open. Each group
has one of each of the four kinds, so two groups hold the eight slices. The register stores ``clear_bits[0]``
itself, as the other registers do, and keeps its spare name ``spare_25_register_0``. Equivalence pairs it with
the RTL's register across names. Its reset is the local reset through the decode, as for bits 3:1, and it has
no asynchronous reset, like every register of the top.

Spares and distances
~~~~~~~~~~~~~~~~~~~~

The core registers stand at the west edge of the band (x 17 um to 39 um, y 275 um to 282 um in release 1.4's
layout). The nearest groups are 25 (centre at x 33.5 um, y 258.4 um) and 27 (x 39.8 um, y 301.1 um). The plan's
register distance of 50 um is measured from the group's centre to the register's, in x plus y, and for the
decode, the register and the inverter it is the largest over ``clear_bits[3:1]``. The change's layout took:

==================================  ===========  ==================================  ==============
spare                               group        joins                               distance
==================================  ===========  ==================================  ==============
``nor2``, ``register``, ``inv``     25           ``clear_bits[3:1]``                 32.4 um
``or2``, ``ao21``, ``ao32``,        25           ``overflow_tiles_q`` 0, 2, 6, 7     24.2 to 26.6 um
``oa332``
``or2``, ``ao21``, ``ao32``,        27           ``overflow_tiles_q`` 1, 3, 4, 5     22.2 to 24.0 um
``oa332``
==================================  ===========  ==================================  ==============

The ECO script finds these groups by query. It takes, for each piece of logic, the nearest free spare of a
kind that can carry it, and fails if that spare lies farther than 50 um from the registers that the logic
joins, or if a new net spans more than the 58 um reach of a metal-only path (section Reach of a metal-only
path), by the half perimeter of its pins. The longest new net is ``clear``, from the inverter in group 25 to
the slices in both groups, which spans 50.8 um over 15 pins.

Clock, scan and timing
~~~~~~~~~~~~~~~~~~~~~~

The new register's ``CLK`` pin moves from the group's tie-low net to ``clknet_leaf_13_clk_band_plain``, the leaf
that clocks ``clear_bits[2:1]``. It repeats their paths, from the request word and into the sticky bits, so on
their leaf it launches and captures at their times. The leaf buffer stands at x 20.4 um, y 275.3 um, and the
register adds about 29 um of wire to a leaf of 28 sinks, which makes the whole leaf arrive a few picoseconds
later. The change adds no other clock sink. The clock report of the change gives the register's latency and
its skew against ``clear_bits[3:1]`` at both corners, and the latency of every sink of the leaf against release
1.4's.

``SE`` and ``SI`` stay on the group's tie-low net, so the register takes ``D`` in every mode and is on no scan
chain. The chains of release 1.4 stay as they are, and the register's faults are covered only by the benches,
which is listed as a weakness of test.

The new paths are short. The decode path starts at ``u_register_cdc.dst_request[0]`` on the request word's
clock leaf and passes one gate and about 40 um of wire, like the path of bit 1 with more wire. The clear path
passes the inverter, about 45 um of wire, a slice and the ``AOI21``, and each register's own loop gains a
slice. Hold at FF therefore grows on every changed path, and setup at SS is expected with several hundred
picoseconds to spare. Any repair must use further spares and metal alone.

Nets and revision
~~~~~~~~~~~~~~~~~

The change connects the decode to ``~request[0]`` and ``n``, the register's clock pin to its leaf, the
register to the inverter, the inverter to the eight slices, each register's ``QN`` to its slice in place of
its ``AOI21`` and each slice to that ``AOI21``. It takes the used inputs off the tie-low nets of both groups.
This touches 24 nets (11 of them new), and the revision step touches two more, its high and low tie nets:
``u_bit0`` and ``u_bit1`` move from the high tie net to the low one, and ``u_bit2`` from
the low one to the high, so that the byte goes from 0x03 to 0x04. Each touched net loses its wire and is
routed again on M2 to M7. The router may also move the wires of nets beside them, and ``nets_rerouted`` counts
every net whose wires changed, against the change's limit of 200. The power layers M8 and M9 and the vias
that reach them are not touched, and no cell is added, removed, moved or resized.

Release 1.5
-----------

Release 1.5 is commit ``bb2ac17``. With mode ``shift`` timing ``test_scan_en`` (section Modes), ``make
signoff`` on a clean checkout of ``0ee98ef`` ended in SIGNOFF PASS for ``push_tile``, ``pic_engine`` (release
1.4, rebuilt exactly) and ``pic_engine_eco2``, with every script of the project and both proofs passing, and
``make release`` on a clean checkout of ``bb2ac17`` passed all three under the release bars
(``runs/scan-enable-1.rst``, ``runs/release-1-5.rst``). These are the ``make signoff`` run's figures of the
changed engine; the tile's are release 1.4's:

==============================================  ===================================================
target                                          release 1.5
==============================================  ===================================================
1.0 GHz at SS with OCV, hold at FF, every mode  engine setup +31.9 ps, hold +9.8 ps
scan enable in ``shift`` at the 4 ns budget     setup +2,569.3 ps at SS, hold +15.6 ps at FF
the same, flat across both levels               setup +13.4 ps at SS, hold +7.6 ps at FF
full BIST within 12,000 cycles                  10,362 (engine, RTL and final netlists)
static IR drop within 3% a rail                 engine 0.83%
power at the workload (project goal)            engine 486.5 mW (at most 638)
engine hold cells (project goal at most 1,500)  1,398
cells added, removed, resized or moved          0, 0, 0, 0
nets rerouted (the change's limit 200)          27
``ID``                                          0x50494304
==============================================  ===================================================

Verification
------------

The specification and a bit-accurate reference model come before the RTL. The model follows Penafiel-PIC
interface and generates each bench's stimulus and expected results into ``tests/cases/``, where they are
committed with the generator.

Each level has a self-checking bench written from the interface manual, independently of the RTL. The tile
bench (``tb/push_tile_tb.sv``) drives the tile's ports directly, as the row bus, the merge node and
``bist_top`` would. The top bench (``tb/pic_engine_tb.sv``) drives the streams and APB, with a sender that
keeps to the sender rules unless a run breaks one on purpose. It checks the items of each tile in order and
allows any order between tiles. Each bench has a watchdog, and all runs pass on the RTL and, in sign-off, on
the synthesized and final netlists from random and all-ones start states.

The runs of each bench together take less than 40 s, because sign-off repeats them for each netlist and each
mutant. Mutants are drawn as soon as the benches pass, and each survivor is answered with a better test. Line
and branch coverage is measured from RTL freeze on. Scripts of the project add a scan shift simulation through
all 34 chains, a short four-state simulation in which no control output is unknown after reset, and the flat
timing run across both levels.

The design review is kept in Penafiel-PIC design review, which names the run that covers each case.

Test plan
~~~~~~~~~

A run is named by its ``test`` and ``case`` plusargs. A tile run can list several tests, separated by commas,
which run in turn with a reset between them. The design files list each run with the rest of its plusargs,
which set the merge drain or ``egr_ready`` rate, the ingress gaps, the seed and any planted macro fault.

Every tile run holds the tile to these rules from its first reset on:

* the tile returns no more credits than it was given items and sends no egress word without a merge credit
  (eight words),
* ``idle`` is low from the second rising edge of ``clk`` after ``rst_n`` falls and high at the second after
  it rises, low while a work unit is held, and high again once a case has left,
* outputs change only at a rising edge of ``clk`` and pulse no more after the third cycle of reset,
* egress words equal the model's in order (the header's tile field aside), each node of a current word
  judged on its own, and the ``outside`` and ``count_overflow`` pulses of a whole case match the model's
  counts.

Every top run starts with both resets at their minimum lengths and an ID read, and then holds the engine to
these rules:

* ``ing_ready`` and ``egr_valid`` change only at a rising edge of ``clk``, and an egress beat is neither
  changed nor withdrawn before it is taken,
* ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` change only at a rising edge of ``pclk`` while
  ``test_mode`` is low,
* ``ing_ready`` is low in the cycle after each payload beat of an item except the last,
* ``ing_ready`` and ``egr_valid`` are low from the third rising edge of ``clk`` after ``rst_n`` falls until
  the third after it rises,
* the egress beats of each tile equal the model's in order, in any order between tiles, each node of a
  current beat judged on its own,
* a run that carries traffic ends with STATUS, OUTSIDE_COUNT, OVERFLOW_TILES and ID read against the case.

The top's ``workload``, ``traffic``, ``egress_hold`` and ``reset_apb`` runs also read registers beside the
streams. ID and unlisted addresses must read correctly, writes to unlisted addresses must not set
``apb_pslverr``, and a STATUS read must not set it either, must not show ``bist_running`` and must show
``engine_busy`` while a unit is open. The currents of units of more than 2,048 particles are judged like any
others, because the sums wrap modulo 2^21 and their result does not depend on the order of the updates.

The top's ``workload`` and ``traffic`` runs hold ``cycles_per_particle`` to a floor that the case itself sets.
The bench walks the case's items in order and takes the least time that the stated limits allow: one word a
cycle into the tiles, one particle an interval in each tile once the particle has arrived, a block sent only
into a buffer whose previous block has been pushed, and a current tile of 129 words after the last push of
its unit. The interval is that of six multipliers, the most that the plan allows, which give the shortest
interval. Every latency is left out, so the real figure is always higher. The interface states no latency,
so no ceiling is judged.

.. list-table::
   :header-rows: 1
   :widths: 8 18 60 14

   * - bench
     - run
     - checks
     - review cases
   * - tile
     - ``workload`` on ``tile_basic``
     - Two units of six full blocks with the merge node draining every cycle. ``particle_interval`` must lie
       from ceil(55 / ``multipliers``) to less than half a cycle above it, and ``unit_gap_cycles`` and
       ``multipliers`` are printed. The words of every item must leave on consecutive cycles. The bench
       returns each credit in the cycle after its word leaves the queue, as the merge node does, so the
       loop is seven cycles and eight credits cover it.
     - DR-4, DR-19
   * - tile
     - ``traffic`` on ``tile_corner``
     - Moves across cell corners and edges in every direction, among them (2.9, 5.5) to (3.5, 6.1), moves
       of zero, the largest legal moves, and particles on nodes whose fields reach every bin of the seed
       table, with a slow drain and ingress gaps.
     - DR-3
   * - tile
     - ``traffic`` on ``tile_outside``
     - Records on either side of each limit of the not-pushed rule, and blocks in which most records break
       the sender rules. A record that is not pushed must come out with its error bit and add no current, and
       ``outside`` must pulse as often as the model counts such records.
     - none
   * - tile
     - ``traffic`` on ``tile_onecell``
     - A full block in one cell, whose currents need the forwarded sum on every node, and two units above
       2,048 particles, which must give exactly two ``count_overflow`` pulses. The sums of the second pass
       2^20 and wrap, and every node must equal the model's.
     - DR-6
   * - tile
     - ``traffic`` on ``tile_short``
     - Blocks of 1 to 255 records, units of one block and of one record, error bits set on input that must
       pass through, and unused field-word bits that must be ignored, with a slow drain and ingress gaps.
     - none
   * - tile
     - ``stall`` on ``tile_basic``
     - The merge node stops draining for spans of 1,000 to 4,000 cycles between spans of 500 to 4,500, and
       every word must still come out right and within its credits.
     - DR-5
   * - tile
     - ``bist`` on ``tile_short``
     - ``bist_done`` falls at the start and rises at most 12,000 cycles after the edge that took
       ``bist_start``, every macro passes with a first failing address of zero, and ``bist_cycles`` is
       printed. The case then runs on memories that hold BIST patterns, ``bist_done`` stays high through it,
       and a second BIST passes within the same limit.
     - none
   * - tile
     - ``bist`` with ``stuck_macro=u_field.u_ram``
     - Bit 127 of address 255 of the field memory stuck at 1. Macro 0 must fail with first failing address
       255, and the other six must pass.
     - none
   * - tile
     - ``bist`` with ``stuck_macro=u_pbuf_1.u_ram``
     - Bit 100 of address 200 of particle buffer 1 stuck at 0. Macro 2 must fail at address 200, and the other
       six must pass.
     - none
   * - tile
     - ``bist`` with ``stuck_macro=u_bank_2.u_ram``
     - Bit 5 of address 37 of current bank 2 stuck at 1. Macro 5 must fail at address 37, and the other six
       must pass.
     - none
   * - tile
     - ``reset`` on ``tile_short``
     - ``rst_n`` for 64 cycles at five points of the traffic, falling and rising between edges of ``clk``. The
       words before each reset are checked, and after the last one the whole case, sent from the first cycle
       after the reset, must match the model. After every reset the case starts again in the first cycle,
       and ``idle`` must still be high at the second edge after ``rst_n`` rises. Last, a BIST start in the
       first cycle after a further reset, with the case still in the memories, must run within 12,000
       cycles and every macro must pass.
     - none
   * - tile
     - ``gated_reset`` on ``tile_short``
     - ``rst_n`` while pushed blocks wait behind a stalled egress with ``idle`` low, and again in the middle
       of the first long block with the egress stalled. The whole case must then match the model, so a valid
       bit kept through reset shows as a wrong current.
     - DR-8
   * - tile
     - ``read_at_clear`` on ``tile_short``, after ``gated_reset`` in its run
     - A block header sent without a credit, with ``last`` set, for the buffer whose block is being pushed,
       so that the unit's current tile leaves twice. The next field tile is sent during the second read-out,
       so that the banks' clear overtakes the read at a group whose nodes all hold current. The second
       read-out must equal the first up to that group and be zero after it, and the word read at the edge
       that clears it must be the old word, as the project's model of the macro gives (silicon may give
       either, Penafiel-PIC interface, section Push tile ports).
     - none
   * - top
     - ``workload`` on ``top_workload``
     - 32 units of five full blocks in rounds of eight, each field tile after the first eight sent only once
       the unit eight places before it has closed. All eight tiles must push, ``particle_interval`` must lie
       from ceil(55 / ``multipliers``) to less than half a cycle above it, ``unit_gap_cycles`` is printed, and
       ``cycles_per_particle`` is printed and must not fall below its floor of 1.35. Its activity gives the
       power figure.
     - DR-1, DR-4, DR-16, DR-17
   * - top
     - ``traffic`` on ``top_fewblocks``
     - One unit of two full blocks in each tile, with ``egr_ready`` at random and ingress gaps.
       ``cycles_per_particle`` is printed and must not fall below its floor of 2.22.
     - DR-1
   * - top
     - ``traffic`` on ``top_sequential``
     - Two units of five full blocks sent one after the other. ``cycles_per_particle`` is printed and must
       not fall below its floor of 8.35. The floor is high because the second unit queues behind the first
       unit's last block, which waits for a buffer until three blocks of the first unit have been pushed.
     - DR-2
   * - top
     - ``ninth`` on ``top_ninth``
     - Nine field tiles and the first blocks of eight units. Once no beat has been taken for 3,000 cycles, no
       egress beat may have left and STATUS must show ``field_waiting`` and ``engine_busy``. ``rst_n`` then
       recovers the engine. Eight units of five blocks follow, and a ninth field tile is offered right after
       their last blocks, before any of them has closed. STATUS is read while it waits, and at least one read
       must show ``field_waiting``. The field tile must be taken whole within 400 cycles after the first unit
       closes, ``field_waiting`` must then read clear, and all nine units must match the model.
     - DR-2, DR-16
   * - top
     - ``framing`` on ``top_framing``
     - Headers of kinds 2 and 3, a block for a unit that is not open, ``ing_last`` set inside a block and
       clear at a block's end, records that break the not-pushed rule and a unit above 2,048 particles, all
       dropped or flagged as the model gives. The currents of that unit must equal the model's sums. Each
       sticky STATUS bit is then cleared alone (bit 3 with OUTSIDE_COUNT, bit 1 leaving OVERFLOW_TILES),
       other bits of STATUS_CLEAR change nothing, and unlisted addresses read zero and ignore writes.
     - DR-6
   * - top
     - ``bist`` with ``stuck_macro=u_ram``
     - A stuck bit at address 21 of all 56 macros. During the run STATUS shows ``bist_running`` and a second
       start is refused with ``apb_pslverr``. After it ``bist_done`` is set without ``bist_pass``, BIST_CYCLES
       lies from 1 to 12,000, and every result fails at address 21. A second run clears the results at its
       start and reports them again.
     - none
   * - top
     - ``bist`` with ``stuck_macro=u_tile_3.u_pbuf_1.u_ram``
     - A stuck bit at address 200 of particle buffer 1 in tile 3 alone, with the same checks, one failing
       result and 55 passing ones.
     - none
   * - top
     - ``bist_busy`` on ``top_fewblocks``
     - Starts refused with ``apb_pslverr``, and ``bist_running`` clear after them, with a field tile alone in
       the engine, with finished work held behind ``egr_ready`` low, and with each tile in turn holding only
       its field tile (``engine_busy`` set, and clear once every unit has left). A start on the idle engine
       then runs with the case offered throughout. ``ing_ready`` stays low for the length of the run, a
       second start is refused, every macro passes, and the case completes afterwards. Last, the header of a
       block for a unit that is not open is offered at successive cycles of a start. A start may be refused
       only if the header was taken before it, the header must otherwise wait until BIST ends, and the sweep
       must reach both outcomes.
     - DR-7, DR-14
   * - top
     - ``egress_hold`` on ``top_fewblocks``
     - ``egr_ready`` low for 20,000 cycles while every tile fills its merge queue, with no beat taken, then
       ``egr_ready`` at 40% until half the beats have left, and high from then on until every beat has left
       and matched the model. The W tile words of the I items still to leave when ``egr_ready`` stays high
       must leave within W + 7 I cycles. Items are not interleaved and eight credits let a tile send a word
       every cycle, so the words need W cycles, and each item is allowed one credit loop of seven cycles to
       start. Four credits (four words in seven cycles) need 1.75 W and a nine-cycle loop (eight words in
       nine) 1.125 W, so both fail while the items average more than 56 words. The run leaves about 2,570
       words in 13 items.
     - DR-5, DR-19
   * - top
     - ``reset_core`` on ``top_fewblocks``
     - ``rst_n`` alone at minimum length halfway through the egress, with a beat held by ``egr_ready`` low.
       The case is offered again from the first cycle after the reset and must complete, and a core register
       read right after it must complete, with zero data if refused. ``rst_n`` is then asserted in each
       ``clk`` cycle of a STATUS read. Every read must complete, a refused one with zero data, one that ends
       more than 50 ns after ``rst_n`` fell must be refused, and STATUS and ID must read correctly after it.
     - DR-15
   * - top
     - ``reset_apb`` on ``top_fewblocks``
     - ``presetn`` alone at minimum length during an access in mid-traffic, with ``pclk`` drifting against
       ``clk``. An ID read in the first ``pclk`` cycle after it is answered, STATUS shows ``engine_busy``, and
       the traffic completes. A BIST start written before ``presetn`` still runs and passes. ``presetn`` is
       then asserted in each ``clk`` cycle of a STATUS read and of a BIST start that the core refuses while a
       tile holds a field tile, and nothing may start.
     - DR-15
   * - top
     - ``reset_both`` on ``top_fewblocks``
     - Both resets together at minimum length halfway through the egress, with a beat held, the case offered
       again from the first cycle after ``rst_n`` rises and an ID read right after. Both resets are then
       asserted in each ``clk`` cycle of a STATUS read, and last held while ``test_mode`` falls, after which
       the case runs again. The run ends with ``test_mode`` high and the stream rules off. Both resets are
       pulsed, and STATUS and ID must then read correctly. ``presetn`` falls in the setup phase and in each
       cycle of the access phase of an ID read, and ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` must
       be low from the first rising edge of ``pclk`` after it falls. A reset that acts two edges late fails
       this check, because the read before leaves the ID on ``apb_prdata`` and a read in its access phase
       would be answered first. An ID read follows each. ``rst_n`` alone must hold ``ing_ready`` and
       ``egr_valid`` low from the first rising edge of ``clk``, and ``ing_ready`` must rise again within
       eight cycles after it. This last part also runs alone as ``reset_bypass``.
     - DR-15
   * - top, release 1.3
     - ``units`` on ``top_units``, after ``traffic`` on ``top_sequential`` in its run
     - The case one unit at a time, with the egress stopped by ``egr_ready`` at a beat of each current tile
       before its last (the header, beat 1, 37 or 63), at its last beat, and at the last beat of each block
       whose first payload word has 2 in bits 1:0. UNITS_DONE must not move for a block or for a beat before
       the last, and must count the current tile once its last beat has been taken. Each last beat is
       released seven cycles later into a UNITS_DONE read than the one before, and the reads must fall
       before, inside and after their access and keep its rules. ``rst_n`` then cuts a current tile short at
       beat 20, UNITS_DONE must read 0, and five passes of the case must leave 80, so the count carries into
       bit 6.
     - DR-30, DR-31, DR-34
   * - top, release 1.3
     - ``units_clear`` on ``top_units``, after ``framing`` on ``top_framing`` in its run
     - A clear on the idle engine must leave 0. The last beat of a current tile is then released in each
       cycle from ``apb_psel`` of a clear of UNITS_DONE until 12 cycles after the clear ends. A beat taken
       before the clear starts must be removed and one taken after it ends counted, and the beats taken
       during the clear must give both outcomes.
     - DR-32
   * - top, release 1.3
     - ``units_reset`` on ``top_units``, after ``reset_core`` on ``top_fewblocks`` in its run
     - ``presetn`` alone must leave UNITS_DONE as it was, read in the first cycle after it, and a clear in
       the first cycle after a second ``presetn`` must leave 0. A last beat taken while ``presetn`` is
       asserted must be counted. ``rst_n`` is held until a read and a clear of UNITS_DONE have completed with
       ``apb_pslverr``, the read with zero data, and a clear follows in the first cycle after it. Both resets,
       and then ``rst_n`` alone, at their minimum lengths after a count of 1 and with a clear in the first
       cycle after them, must leave 0, and the next current tile must count 1.
     - DR-34
   * - top, release 1.3
     - ``reset_apb_clear`` on ``top_units``, after ``reset_apb`` on ``top_fewblocks`` in its run
     - ``presetn`` in each ``clk`` cycle of a clear of UNITS_DONE, with ``pclk`` at 9.97 ns. UNITS_DONE must
       then read 0 or the count before the clear, 0 where the clear completed, and the sweep must reach both
       outcomes.
     - DR-33
   * - proof, release 1.3
     - ``make eco1-proof``, the units proof
     - ``units_count`` proves by induction on ``core_regs`` that the count is zero from the core reset, one
       more in the cycle after each pulse and held at 0xffffffff, that a clear acts one cycle after its
       request and keeps a pulse of that cycle, and that a read of UNITS_DONE answers with the count.
       ``units_monitor`` proves on ``egress_packer`` that the pulse follows the transfer of a current tile's
       last beat at the next edge and nothing else, with ``egr_ready`` and ``rst_n`` free in every cycle.
     - DR-31, DR-34
   * - top, release 1.5
     - ``overflow_clear`` on ``top_overflow``, after ``egress_hold`` on ``top_fewblocks`` in its run
     - Every tile passes 2,048 particles in a unit and every sticky STATUS bit is set. STATUS_CLEAR bit 1 alone
       must leave OVERFLOW_TILES, bit 0 alone must clear it and leave STATUS bit 1, and a write of 0xf must
       clear the three sticky bits and OVERFLOW_TILES. Overflows a few microseconds before and after a clear
       must be removed and kept.
     - DR-57, DR-59
   * - top, release 1.5
     - ``overflow_clear_meet`` on ``top_overflow``, after ``traffic`` on ``top_fewblocks`` in its run
     - The header that takes a unit past 2,048 particles is offered at chosen cycles from ``apb_psel`` of a
       clear of bits 1 and 0 until 12 cycles after it ends, for a tile already marked and for another one.
       STATUS bit 1 and the tile's bit must agree at every offset, an earlier tile's bit must be clear
       wherever the clear acted, and the search by halves must see, for half the tiles, a pulse removed and
       one kept a cycle apart.
     - DR-46, DR-59
   * - top, release 1.5
     - ``overflow_clear_reset`` on ``top_overflow``, after ``reset_core`` and ``units_reset`` in its run
     - ``presetn`` alone in mid-traffic leaves the bits, which also take a pulse while it is asserted, and a
       clear in the first cycle after it acts. ``rst_n`` is held until a read and a clear of OVERFLOW_TILES
       have completed with ``apb_pslverr``, the clear with no effect. Both resets and then ``rst_n`` alone, at
       their minimum lengths with every tile marked, each with a clear in the first cycle after it, must
       leave 0, and the case must then set every bit again.
     - DR-47, DR-48
   * - top, release 1.5
     - ``overflow_clear_presetn`` on ``top_overflow``, after ``reset_apb`` and ``reset_apb_clear`` in its run
     - ``presetn`` at 41 points of a clear with bits set, in every cycle up to the fourth clear that acts and
       in every eighth after it, with ``pclk`` at 9.97 ns. OVERFLOW_TILES must read 0 or the bits before the
       clear, 0 where the clear completed, and the sweep must reach both outcomes.
     - DR-48
   * - proof, release 1.5
     - ``make eco2-proof``, the clear of OVERFLOW_TILES
     - ``overflow_clear`` proves by induction on ``core_regs`` that the core reset clears OVERFLOW_TILES and
       STATUS bit 1 and that a clear during it does nothing, that a clear acts one cycle after its request
       and keeps the bits of every pulse of that cycle and no other, and that bits 0 and 1 of STATUS_CLEAR
       leave each other's register as it is. The target also runs the units proofs on the patched copy.
     - DR-58

Release 1.5's bench is the patch ``eco/eco2_bench.patch`` of this bench, with the model's clear in
``eco/eco2_model.patch`` and the case ``top_overflow`` in ``eco/eco2_cases.patch``. It expects the ID
0x50494304. Its ``framing`` writes 0xfffffef0 where release 1.4's writes 0xfffffef1 as the bits without a
flag, and then clears bit 0 alone, which must clear OVERFLOW_TILES and leave ``outside_seen`` with its count.
``top_overflow`` holds 16 units in two rounds of eight, each of which passes 2,048 particles at the header
of its ninth block, and the ninth blocks go in tile order in the first round and in reverse in the second,
so that one tile overflows twice in a row at the boundary. The bench holds such a header and offers it at a
chosen cycle from the ports alone, so the same runs serve the netlists.

Release 1.3's bench is the patch ``eco/eco1_bench.patch`` of this bench, the model and the cases. It expects
the ID 0x50494302, and every top run reads UNITS_DONE as 0 after its first resets. A run that carries traffic
ends with UNITS_DONE equal to the current tiles that have left since the last reset, which is the model's
``units_done`` for a whole case. The reset runs read it after each reset of their sweeps, where it must be 0
after ``rst_n`` and unchanged after ``presetn`` alone. ``framing`` clears bit 8 alone and with the other bits of
STATUS_CLEAR, and writes UNITS_DONE, which is read-only. Reads of UNITS_DONE beside the streams are judged by
the window rules of the interface manual. A run can list several tests and cases, separated by commas, which
run in turn with both resets between them.

Sign-off repeats every run on the netlists from random and all-ones start states, which covers the first reset
from a random state. Cases DR-9 to DR-13 are covered by timing, layout and floorplan checks, as the design
review lists.

Control mutant 94 of the engine's draw survives both benches and is listed as a survivor. It holds
``bist_we`` at 1 where the two-port collar of current bank 3 in tile 1 registers its BIST write enable
(``bist_wen_q <= bist_ce & bist_we`` in ``mem_collar_tp``), and every BIST read of that bank then also writes
the word it reads. No input at the engine's ports can show this. During a read the controller sends the value
that the read expects, and March C- has already written that value to the word, which the extra write
therefore leaves as it was. The macro returns the old content on a read of the word written at the same edge,
and a planted stuck bit acts on the read data, so the results, BIST_CYCLES and the streams do not change.
Outside BIST ``bist_ce`` is low and the collar passes the functional write enable. The same holds at the
tile's ports, and no tile run catches the mutant either. All twelve tile runs pass on a copy of the RTL with
this change in all four two-port collars. Only the macro's write enable pin shows it, and the tile's own draw
does not contain it.

Control mutant 98 of the tile's draw survives the tile bench and is listed as a survivor. It drops
``!pipe_busy`` from the term that registers ``idle`` in ``tile_ctrl``, which leaves ``!pipe_busy_d``, so
``idle`` can change only in the first cycle in which the pipeline is busy, and only while no work unit is
held and the ingress and egress are empty. No legal input at the tile's ports reaches that state. The
pipeline starts only on a block start, which needs the banks open, and the banks open only after the unit's
field tile has arrived. That unit is held until its current tile has left, after its last block and the 129
words of its current tile have been read out, which is well after its last particle has left the pipeline.
A field tile is sent only for the tile's one field credit, which returns at the last gather read of the
previous unit, and the new unit's blocks wait until the previous unit has left. A tile therefore holds at
most two units, and ``units_held`` never wraps. When the last unit is released the pipeline is already empty, so
a BIST start checked against ``idle`` then is accepted or refused the same with or without the change. All
twelve tile runs pass on a copy of the RTL with the change, and the state in which it acts occurs in no cycle
of them. Only a sender that sends four field tiles without credits wraps the counter, and ``idle`` then
differs in the first busy cycle.

Mutant 14 of the tile's draw inverts the clock at the clock pin of the write gate of current bank 0
(``clock_gate``), so the bank writes at the falling edge half a cycle before the rising edge at which it
would, with the same address, data and enable. Only a read of that word at the rising edge can tell, which
returns the new word in place of the old one. The deposit reads a word at the edge that writes it only where
it takes the forwarded sum in place of the read data, BIST makes one access a cycle, and a legal sender has
the banks cleared only after the previous current tile has left, so no legal input shows the change. A sender
that breaks the credit rule can make the clear meet a read-out, as the interface manual describes in section
Push tile ports, and the ``read_at_clear`` test catches the mutant that way. The tile's draw is therefore 30
of 30, as it was before the macros' clocks were gated.
