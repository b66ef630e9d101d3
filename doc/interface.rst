Penafiel-PIC interface
======================

This manual gives everything that can be seen at the ports and registers of the two levels, the engine
(``pic_engine``) and the push tile (``push_tile``). Bit 0 is the least significant bit of every field.

Engine ports
------------

All ports lie on the west edge of the engine.

================  =====  ======  ===========================================================
port              dir    width   use
================  =====  ======  ===========================================================
clk               in     1       core clock, 1.0 GHz
rst_n             in     1       core reset, active low, asynchronous to ``clk``
pclk              in     1       APB clock, 100 MHz, asynchronous to ``clk``
presetn           in     1       APB reset, active low, asynchronous to ``pclk``
ing_valid         in     1       ingress beat offered
ing_ready         out    1       ingress beat taken when both are high at a rising edge of ``clk``
ing_data          in     256     ingress beat
ing_last          in     1       last beat of an item
egr_valid         out    1       egress beat offered
egr_ready         in     1       egress beat taken when both are high
egr_data          out    256     egress beat
egr_last          out    1       last beat of an item
apb_psel          in     1       APB select
apb_penable       in     1       APB enable
apb_pwrite        in     1       APB write
apb_paddr         in     12      APB byte address, bits 1:0 ignored
apb_pwdata        in     32      APB write data
apb_prdata        out    32      APB read data
apb_pready        out    1       APB ready
apb_pslverr       out    1       APB error, valid with ``apb_pready``
test_mode         in     1       0 in functional use and BIST
test_scan_en      in     1       scan shift enable
test_scan_in      in     34      scan chain inputs; chain 4t+c is chain c of tile t, 32 and 33 are the top's
test_scan_out     out    34      scan chain outputs
================  =====  ======  ===========================================================

Every output comes from a flip-flop, and every input is registered at the port registers before it is used.
Both streams follow the usual valid and ready rules. Once ``ing_valid`` is high, the sender holds it and
``ing_data`` and ``ing_last`` unchanged until the beat is taken, and the engine does the same with
``egr_valid``, ``egr_data`` and ``egr_last``.

Stream items
------------

Both streams carry items. An item is one header beat followed by its payload beats, and ``*_last`` is set on
its last beat. Beats of different items are never interleaved. The header occupies bits 127:0 of the header
beat, and bits 255:128 of the header beat are sent as zero and ignored.

Header
~~~~~~

=========  ============  ====================================================================
bits       field         meaning
=========  ============  ====================================================================
1:0        kind          0 field tile, 1 particle block, 2 current tile (egress only), 3 reserved
2          last          particle block: last block of its work unit; current tile: 1
7:3        zero
15:8       unit          work-unit number
23:16      count         particle block: number of records minus one (1 to 256 records);
                         other kinds: zero
26:24      zero
29:27      tile          egress only: push tile that produced the item (0 to 7); zero on ingress
127:30     zero
=========  ============  ====================================================================

A push tile has no port that gives its position, so it sends ``tile`` as zero, and the engine sets the
field as the item leaves on the egress stream.

An ingress header of kind 2 or 3 is taken as an item of one beat. It is dropped and sets ``framing_error``.
The length of an ingress item is given by its header, not by ``ing_last``. When ``ing_last`` does not agree
with the header's length, ``framing_error`` is set and the header's length is used. ``framing_error`` is set
within ten cycles after the engine takes the beat at fault, or, behind a block that waits for its tile's
buffer, once that block has gone to its tile.

Field tile (kind 0)
~~~~~~~~~~~~~~~~~~~

128 payload beats, two nodes a beat. Node n = 16 y + x (x, y from 0 to 15) is in beat n / 2, in bits
127:0 for even n and 255:128 for odd n. A node word is 128 bits:

========  ======  =====================================================
bits      field   format
========  ======  =====================================================
17:0      ex      signed, 14 fraction bits (half acceleration in cells per step)
35:18     ey      as ex
53:36     ez      as ex
71:54     bx      signed, 16 fraction bits (rotation vector t)
89:72     by      as bx
107:90    bz      as bx
127:108   zero    ignored
========  ======  =====================================================

On the row bus of a push tile the field tile is 256 words after its header, node n in word n.

Particle block (kind 1)
~~~~~~~~~~~~~~~~~~~~~~~

count + 1 records, two a beat: record r is in beat r / 2, bits 127:0 for even r and 255:128 for odd r. For
an odd number of records the upper half of the last beat is zero and ignored. A record is 128 bits:

=========  =======  ======================================================
bits       field    format
=========  =======  ======================================================
17:0       x        unsigned, 4 integer and 14 fraction bits, in cells
35:18      y        as x
53:36      ux       signed, 14 fraction bits, cells per step
71:54      uy       as ux
89:72      uz       as ux
107:90     w        signed, 17 fraction bits (charge times weight)
123:108    id       identifier, passed through
126:124    flags    passed through
127        error    set by the tile on a particle that was not pushed
=========  =======  ======================================================

On the row bus and at a push tile's egress the block is count + 1 words after its header, record r in word r.

Current tile (kind 2, egress only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

64 payload beats, one 2x2 node group a beat. Group g = 8 gy + gx (gx, gy from 0 to 7) holds nodes
(2 gx + a, 2 gy + b) for a, b in 0 and 1, and is beat g. The node with a = 0, b = 0 is in bits 63:0, a = 1, b = 0
in 127:64, a = 0, b = 1 in 191:128 and a = 1, b = 1 in 255:192. A node is 64 bits: jx in 20:0, jy in 41:21,
jz in 62:42 (each a signed sum modulo 2^21, 8 fraction bits), and bit 63 is zero. At a push tile's egress
a group is two words, bits 127:0 of its beat first and bits 255:128 second.

Sender rules
------------

The sender must keep to these rules. The engine does not check them.

* A work unit is one field tile followed by its particle blocks, the last of which has ``last`` set. A unit is
  open from its field tile until its current tile has left on the egress stream.
* At most eight work units are open at once. A ninth field tile waits in the engine for a free tile, and the
  blocks that would free one queue behind it, so the engine deadlocks and only ``rst_n`` recovers it. The
  status bit ``field_waiting`` is set while a field tile waits for a free tile.
* The particle blocks of the open units are sent in round robin, one block a unit. While a unit waits for its
  current tile, the sender goes on with the blocks of the other units.
* A work unit holds at least five full blocks (1,280 particles) and at most 2,048 particles. A unit with more
  sets ``count_overflow``, and its current sums may have wrapped. They are still the push arithmetic's sums
  modulo 2^21.
* The unit numbers of the open units differ. A block whose unit is not open in any tile is dropped and sets
  ``framing_error``.
* A particle must lie in cells 1 to 13 before the push, and move less than one cell in each axis.

Units sent one after another are legal, but the tiles then run at about a fifth of their rate.

Engine behaviour
----------------

The engine moves at most one 128-bit word a cycle in each direction, so ``ing_ready`` is high at most every
second cycle while the payload of an item is taken. A field tile is given to a free tile in round robin, from
tile 0 to 7 after reset. A block goes to the tile that holds its unit.

Each tile pushes its blocks in the order in which they arrive. Every block comes out of its tile, pushed, in
the same record order, with the header of its input (kind 1, same unit, count and last, and ``tile``). After
the last block of a unit, the tile sends its current tile (kind 2, count 0, last 1). The items of one tile
leave in that order. The order between items of different tiles is free.

The ten-cycle interval holds inside work units. With eight units of five full blocks open, the engine gives
about 0.6 particles a cycle, because each tile idles between its units and a block whose tile has no free
buffer holds the ingress until that buffer frees.

Push arithmetic
---------------

The push is specified here bit for bit. ``a >>> n`` is an arithmetic shift right (rounding toward minus
infinity), ``wrap18(v)`` keeps the low 18 bits of v as a signed number, and ``mul(a, b, n)`` is
``(a * b) >>> n`` of two signed 18-bit operands. No step saturates.

Gather, for each of the six components c, with the four nodes of the particle's cell (i, j) = (x >> 14, y >> 14),
and fx = x & 0x3fff, fy = y & 0x3fff::

    d0 = (c[i+1][j] - c[i][j]) >>> 1
    d1 = (c[i+1][j+1] - c[i][j+1]) >>> 1
    a0 = wrap18(c[i][j] + mul(d0, fx, 13))
    a1 = wrap18(c[i][j+1] + mul(d1, fx, 13))
    d2 = (a1 - a0) >>> 1
    cp = wrap18(a0 + mul(d2, fy, 13))

Boris rotation, with e = (exp, eyp, ezp) and t = (bxp, byp, bzp) from the gather::

    um = wrap18(u + e)                                  for each component
    q  = mul(tx, tx, 16) + mul(ty, ty, 16) + mul(tz, tz, 16)
    a  = 65536 + q                                      1 + t^2, 16 fraction bits
    ex = 1 if a >= 262144 else 0
    m  = a >> (2 ex)
    k  = (m - 65536) >> 12                              0 to 47
    y0 = SEED[k] >> ex
    p1 = mul(y0, y0, 16)
    p2 = mul(a >> 3, p1, 13)
    h  = (196608 - p2) >>> 1
    r  = mul(y0, h, 16)
    r2 = mul(r, r, 16)
    s  = mul(r2, t, 15)                                 for each component
    v  = wrap18(um + cross(um, t))                      cross(p, q)x = mul(py, qz, 16) - mul(pz, qy, 16)
    up = wrap18(um + cross(v, s))
    un = wrap18(up + e)

``SEED[k]`` is round(65536 / sqrt(1 + (k + 0.5) / 16)) for k from 0 to 47. Every component of t lies in
-2 to 2, so a is at most 13 (851,968) and k at most 47.

Mover, on 19-bit signed values::

    x2 = x + uxn          y2 = y + uyn

The particle is not pushed when x or y is 15 cells or more (245760), when x2 or y2 lies outside 0 to
245759, or when any of uxn, uyn, uzn lies outside -16384 to 16383. Such a record leaves with its error bit
set and every other field unchanged, deposits nothing, and counts in ``outside_count``. Otherwise the record
leaves with x2, y2, uxn, uyn, uzn in place of its x, y and u, and w, id, flags and error unchanged.

Zigzag split, with (i1, j1) the cell of (x, y) and (i2, j2) that of (x2, y2)::

    xr = (x + x2) >> 1 if i1 == i2 else max(i1, i2) << 14      yr likewise
    segment 1 from (x, y) to (xr, yr) in cell (i1, j1)
    segment 2 from (xr, yr) to (x2, y2) in cell (i2, j2)
    fz = mul(w, uzn, 24)

For each segment from (xa, ya) to (xb, yb) in cell (i, j)::

    fx  = mul(w, xb - xa, 23)        fy = mul(w, yb - ya, 23)
    wx  = ((xa + xb) >> 1) - (i << 14)
    wy  = ((ya + yb) >> 1) - (j << 14)
    jxh = mul(fx, wy, 14)            jxl = fx - jxh
    jyh = mul(fy, wx, 14)            jyl = fy - jyh
    zh  = mul(fz, wy, 14)            zl  = fz - zh
    z11 = mul(zh, wx, 14)            z01 = zh - z11
    z10 = mul(zl, wx, 14)            z00 = zl - z10

and the segment adds, modulo 2^21, to the nodes of its cell:

==============  ======  ======  ======
node            jx      jy      jz
==============  ======  ======  ======
(i, j)          jxl     jyl     z00
(i + 1, j)      0       jyh     z10
(i, j + 1)      jxh     0       z01
(i + 1, j + 1)  0       0       z11
==============  ======  ======  ======

Each unit starts from a current tile of zeros. The sums wrap modulo 2^21, so their result does not depend on
the order of the updates. A particle adds at most 258 in magnitude to each component of a node, so the sums
of a unit of up to 2,048 particles stay within -2^20 to 2^20 - 1 and never wrap.

For a pushed particle every operand of ``mul`` lies within 18 bits signed, and the push takes exactly 55
multiplies: 18 in the gather, 22 in the rotation and 15 in the split. The products of a particle that is not
pushed are discarded, so their operands need not fit.

Registers
---------

The APB block answers every address. Addresses that are not listed read as zero, and writes to them are
ignored, without an error. Registers marked core are held in the ``clk`` domain: an access to them takes
wait states, and while ``rst_n`` is asserted it completes with ``apb_pslverr`` set, reads returning zero.
Reads of BIST_CTRL and STATUS_CLEAR return zero, and writes to read-only registers are ignored without an
error. Bits that a register does not list read as zero and are ignored when written. A core register access
completes within ten ``pclk`` cycles of its setup phase, and one that the APB block answers alone within
three.

=======  ================  ======  ========  ====================================================
offset   name              access  domain    content
=======  ================  ======  ========  ====================================================
0x000    ID                RO      APB       the release (see Identity below)
0x004    BIST_CTRL         WO      core      bit 0: 1 starts BIST on every tile
0x008    STATUS            RO      core      see below
0x00C    STATUS_CLEAR      W1C     core      bit 0: 1 clears OVERFLOW_TILES (release 1.5 on); bits 3:1:
                                             1 clears that sticky STATUS bit; bit 8: 1 clears UNITS_DONE
                                             (release 1.3 on)
0x010    OUTSIDE_COUNT     RO      core      particles not pushed since reset or the last clear of
                                             bit 3 (saturates at 0xffffffff)
0x014    OVERFLOW_TILES    RO      core      bit t: tile t has had a unit with over 2,048 particles since
                                             ``rst_n`` or the last clear of bit 0 (release 1.5 on)
0x018    BIST_CYCLES       RO      core      clk cycles of the last BIST run, start to done; during a
                                             run, the cycles so far; zero after ``rst_n``
0x01C    UNITS_DONE        RO      core      work units closed since ``rst_n`` or the last clear of
                                             bit 8 (saturates at 0xffffffff); from release 1.3, and
                                             zero before
0x100    BIST_RESULT[n]    RO      core      n = 8 t + m at 0x100 + 4 n: bit 8 fail, bits 7:0 first
                                             failing address of macro m of tile t; zero from an
                                             accepted BIST start until ``bist_done``, and for m = 7
=======  ================  ======  ========  ====================================================

STATUS bits: 0 ``field_waiting`` (live), 1 ``count_overflow`` (sticky), 2 ``framing_error`` (sticky),
3 ``outside_seen`` (sticky), 4 ``bist_running`` (live), 5 ``bist_done`` (live, set from the end of a BIST run
until the next start), 6 ``bist_pass`` (valid with ``bist_done``), 7 ``engine_busy`` (live, set while the engine is busy as section BIST start defines it; a BIST run does not
set it). STATUS bit 8
reads zero, and STATUS_CLEAR bit 8 clears UNITS_DONE (release 1.3 on).

Identity
~~~~~~~~

ID tells which release of the engine answers. Its upper 24 bits are set at each full-layer base, and its low
byte is the engine's metal revision. Every change of the engine's hand-off that is made in metal alone moves
the low byte, whether it is made in the top logic or in the push tile, because the tile is released only
inside the engine. The upper 24 bits stay as they are through such changes.

==========  ==========
release     ID
==========  ==========
1.0 to 1.2  0x50494301
1.3         0x50494302
1.4         0x50494303
1.5         0x50494304
==========  ==========

Units closed
~~~~~~~~~~~~

UNITS_DONE counts the current tiles (kind 2) that have left the engine. It counts once for each, at the
transfer of the item's last beat on the egress port, and holds the new count from the next rising edge of
``clk`` after that transfer. The engine tells an item's kind from its header beat. A header beat is the first
beat taken after ``rst_n`` or after a beat with ``egr_last`` set, and bits 1:0 of its ``egr_data`` give the
kind. Field tiles and particle blocks are not counted, and a current tile cut short by ``rst_n`` is not
counted. The register stays at 0xffffffff once it gets there.

A write of 1 to STATUS_CLEAR bit 8 sets UNITS_DONE to zero. Within the core the clear acts one ``clk`` cycle
after the request arrives, as for the sticky STATUS bits, and a count in that same cycle is kept, so the
register then reads 1. At the ports this gives the following rules, where an access starts with the rising
edge of ``pclk`` that samples ``apb_psel`` high and ends with the one that samples ``apb_pready`` high:

* A read returns every count whose last beat was taken before the read started, and none whose last beat was
  taken after it ended. A last beat taken while the read is in progress may or may not be included.
* A clear removes every count whose last beat was taken before the clear started. One taken after it ended
  is counted. One taken while the clear is in progress may be removed or counted.

``rst_n`` alone sets UNITS_DONE to zero, and it counts again from the first current tile that leaves after
the reset. ``presetn`` alone does not change it, and the count goes on while the APB block is in reset. A
read or a clear while ``rst_n`` is asserted completes with ``apb_pslverr`` set, as for every core register,
and a clear then has no effect. A clear that ``presetn`` abandons may or may not take effect.

Overflow tiles
~~~~~~~~~~~~~~

A tile pulses ``count_overflow`` once a unit, when it takes the header of the block that brings the unit past
2,048 particles. At the engine this lies after the ingress takes that header and before the pushed block
leaves on the egress. Bit t of OVERFLOW_TILES is set by the tile's ``count_overflow`` pulse, in the same
cycle as STATUS bit 1, and it stays set until it is cleared. Up to release 1.4 only ``rst_n`` clears it, so once STATUS bit 1 has been
cleared after a first overflow, a later overflow cannot be told to its tile. From release 1.5 a write of 1 to
STATUS_CLEAR bit 0 clears all eight bits. The two clears are independent: bit 0 leaves STATUS bit 1 as it is,
bit 1 leaves OVERFLOW_TILES as it is, and a write with both bits set clears both. Earlier releases ignore
STATUS_CLEAR bit 0, so software that writes 1 there, for example by writing 0xf to clear every sticky bit,
clears OVERFLOW_TILES from release 1.5 on.

Within the core the clear acts one ``clk`` cycle after the request arrives, as for the sticky STATUS bits,
and a pulse in that same cycle is kept, whether it comes from a tile that was already marked or from
another one. The register then reads with the bit of every pulse of that cycle set and every other bit
clear. At the ports
this gives the following rules, with an access as section Units closed defines it:

* A read returns every overflow whose pulse came before the read started, and none whose pulse came after it
  ended. A pulse that comes while the read is in progress may or may not be included.
* A clear removes every overflow whose pulse came before the clear started. One whose pulse comes after it
  ended is kept. One whose pulse comes while the clear is in progress may be removed or kept.

``rst_n`` alone clears OVERFLOW_TILES, and it records again from the first pulse after the reset. ``presetn``
alone does not change it, and it records pulses while the APB block is in reset. A read or a clear while
``rst_n`` is asserted completes with ``apb_pslverr`` set, as for every core register, and a clear then has no
effect. A clear that ``presetn`` abandons may or may not take effect.

Macro numbers m: 0 field memory, 1 particle buffer 0, 2 particle buffer 1, 3 to 6 current banks 0 to 3
(bank 2 py + px holds the nodes of x parity px and y parity py).

BIST start
~~~~~~~~~~

A write of 1 to BIST_CTRL bit 0 first stops ingress. Five ``clk`` cycles after the request reaches the
core, the engine is checked for work. It is
busy while any tile holds a work unit (from the first word of its field tile until the last word of its
current tile has left the tile), while any word is in the ingress parser, the dispatcher or a row bus, and
while any word is in the egress merge or the packer. A start while busy completes with ``apb_pslverr`` set,
starts nothing, and ingress resumes. Otherwise every tile runs March C- on its macros, no credit is granted
and ``ing_ready`` stays low until every tile is done and the engine has read the 56 results into
BIST_RESULT. BIST_CYCLES and ``bist_done`` count that read-out as part of the run. BIST destroys the contents of every macro. A start
while BIST runs completes with ``apb_pslverr`` set.

Resets
------

``rst_n`` resets everything in the ``clk`` domain, the tiles included, and ``presetn`` everything in the
``pclk`` domain. Each reset's assertion and its release pass a two-stage synchronizer in its own domain, so
every output changes only at a clock edge. The minimum length of ``rst_n`` is 64 ``clk`` cycles and that of
``presetn`` 8 ``pclk`` cycles. The clocks run during reset. With ``test_mode`` high, each reset passes around
its synchronizer instead and acts at the next rising edge of its clock, so that a tester drives the registers'
reset directly.

``rst_n`` alone drops every item in flight in the engine, clears every tile, its banks' state and the
dispatcher's credits to their start values, and clears STATUS, OUTSIDE_COUNT, OVERFLOW_TILES, UNITS_DONE and
the BIST results. ``ing_ready`` and ``egr_valid`` are low from the third rising edge of ``clk`` after ``rst_n`` falls
until the third after it rises. A synchronizer's first stage can take one cycle more to resolve, so in
silicon either edge can be one cycle later. An APB access to a core register that is in flight when ``rst_n`` is
asserted completes with ``apb_pslverr`` set, unless the core answered it before its reset took hold. Such
an access completes normally, within about 50 ns after ``rst_n`` falls, and one refused within 70 ns. A core
register access that starts less than 30 ns before ``rst_n`` rises may complete either way, and one that
starts later is answered. The sender starts again with new work units.

``presetn`` alone resets the APB block and abandons an access in flight. ``apb_pready``, ``apb_pslverr``
and ``apb_prdata`` are low while the APB block is in reset, so an access started then waits until the reset
has ended. The core keeps working. A BIST start or a clear whose access completed before ``presetn`` takes
effect. One whose access ``presetn`` abandons may or may not, since the request may already be on its way to
the core.

Where requests meet
-------------------

* Two updates of one current node, from the two segments of a particle or from successive particles, both
  take effect (the sums wrap, so their order is free).
* A block for a particle buffer is written only after the buffer's previous block has left the tile, so
  filling and draining one buffer never overlap.
* A field tile is written into a tile only after the last gather read of its previous unit, and the current
  banks are cleared for a unit only after the previous unit's current tile has left the tile.
* An APB access to a core register while ``rst_n`` is asserted completes with ``apb_pslverr``.
* A last beat of a current tile taken during a read or a clear of UNITS_DONE: the order is free, as section
  Units closed gives. Within the core a count and a clear in the same ``clk`` cycle leave 1.
* An overflow pulse during a read or a clear of OVERFLOW_TILES: the order is free, as section Overflow tiles
  gives. Within the core a clear and the pulses of the same ``clk`` cycle leave the bits of those pulses set.
* A BIST start or a STATUS_CLEAR write abandoned by ``presetn``: it may or may not take effect.
* A BIST start and an ingress beat in the same cycle: the start stops ingress before the busy check, so the
  beat is either taken before the check (and the start is refused) or not taken until BIST ends.

Push tile ports
---------------

=================  =====  =====  ================================================================
port               dir    width  use
=================  =====  =====  ================================================================
clk                in     1      core clock
rst_n              in     1      synchronized core reset from the engine, active low
in_valid           in     1      a word for this tile
in_kind            in     2      0 header, 1 field word, 2 particle word
in_data            in     128    word
in_last            in     1      last word of an item
credit_field       out    1      one-cycle pulse: the field memory can take a field tile
credit_block       out    1      one-cycle pulse: a particle buffer can take a block, in the cycle
                                 after the last word of that buffer's pushed block has left
out_valid          out    1      an egress word
out_kind           out    2      0 header, 1 particle word, 2 current word
out_data           out    128    word
out_last           out    1      last word of an item
out_credit         in     1      one-cycle pulse: the merge node has room for one more word
bist_start         in     1      one-cycle pulse: start March C- on the seven macros
bist_done          out    1      high from the end of a run until the next start
bist_sel           in     3      macro whose result is shown
bist_pass          out    1      the selected macro passed
bist_fail_addr     out    8      its first failing address (0 if it passed)
idle               out    1      no work unit held (from its first field word until its current tile
                                 has left), pipeline empty, no egress word waiting; falls within two
                                 cycles after the tile takes a field tile's header and rises within
                                 two after its current tile's last word has left
count_overflow     out    1      one-cycle pulse, once a unit, when the tile takes the header of the
                                 block that brings the unit past 2,048 particles
outside            out    1      one-cycle pulse: a particle was not pushed
test_mode          in     1      clock gate test enable, reset bypass
test_scan_en       in     1      scan shift enable
test_scan_in       in     4      scan chain inputs
test_scan_out      out    4      scan chain outputs
=================  =====  =====  ================================================================

``rst_n`` is registered at the tile's pin, so the tile enters and leaves reset at the second rising edge of
``clk`` after ``rst_n`` changes. ``idle`` is low from the second rising edge after ``rst_n`` falls and high at
the second after it rises, whatever arrives at the inputs meanwhile, because a tile holds nothing after
reset.

After reset the engine holds one field credit and two block credits for each tile. A tile takes at most one
word a cycle and is sent only whole items for which it has returned a credit: a field item (header and 256
words) for a field credit, and a block item (header and count + 1 words) for a block credit. The field
credit comes back once the last gather read of the unit is issued, and a block credit once that buffer's
pushed block has left the tile. The merge node holds eight words for each tile, so the tile starts with
eight egress credits and sends one word for each credit. The merge node returns a credit pulse in the cycle
after a word leaves its queue.

A sender that breaks the credit rule can make a read and a clear of the current banks meet. A block header
sent for the buffer whose block is being pushed replaces that block's header, and the block leaves with it.
With ``last`` set it closes the unit early, so the current tile leaves after that block and again after the
unit's own last block, and the field credit comes back for each. A field tile that arrives during the second
read-out clears the banks one 2x2 group a cycle, while the read-out takes two cycles a group, so the clear
overtakes the read. A current word read at the rising edge that clears it may read as before the clear or
as zero. Every word read after its clear is zero.
