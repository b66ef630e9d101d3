--- a/model/README.rst
+++ b/model/README.rst
@@ -18,10 +18,13 @@
                its unit, the outside count, and ``count_overflow`` once for each unit over 2,048 particles
 engine         ingress items framed by their headers, ``framing_error``, field tiles to free tiles in round
                robin from tile 0, blocks to the tile that holds their unit, ``field_waiting``, the egress
-               items of each tile with their ``tile`` field, OUTSIDE_COUNT, OVERFLOW_TILES and UNITS_DONE
+               items of each tile with their ``tile`` field, OUTSIDE_COUNT, OVERFLOW_TILES, UNITS_DONE and
+               the sticky STATUS bits, and a write to STATUS_CLEAR between runs
 =============  ==========================================================================================
 
-Credits, stalls, the order of egress items between tiles, APB, BIST and the resets are not modelled.
+Credits, stalls, the order of egress items between tiles, APB, BIST and the resets are not modelled. A write to
+STATUS_CLEAR acts on the status of a whole run, so the model gives what a clear leaves but not how it meets
+an event. From release 1.5 its bit 0 clears OVERFLOW_TILES.
 
 Every product goes through ``mul``, which raises an error when an operand lies outside 18 bits signed. The
 generator runs every case with this check and prints the number of multiplies and the range of their
@@ -70,6 +73,10 @@
 UNITS_DONE                                       the current tiles that leave, and not a dropped
                                                  current header or a block whose first word has 2
                                                  in bits 1:0, held at 0xffffffff
+STATUS_CLEAR                                     bit 0 clears OVERFLOW_TILES and leaves STATUS bit 1,
+                                                 bit 1 the reverse, 0xfffffef0 changes nothing, and
+                                                 0xf clears the sticky bits, OUTSIDE_COUNT and
+                                                 OVERFLOW_TILES but not UNITS_DONE
 ===============================================  ======================================================
 
 The model needs Python 3.11 and, for the self-checks only, numpy.
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -657,6 +657,38 @@
     write_engine_case("top_units", stream, engine)
 
 
+def top_overflow():
+    rng = random.Random(1212)
+    units = workload_units(rng, 2 * pm.TILES, 8, [0xB0 + index for index in range(2 * pm.TILES)])
+
+    # each unit passes 2,048 particles at the header of a ninth block of two records, sent after the eighth
+    # blocks of its round, in tile order in the first round and in reverse order in the second. Every
+    # sixteenth record of the first block of unit 0xB0 is not pushed, and a header of kind 3 leads the case,
+    # so that all three sticky STATUS bits are set.
+    for index, (unit, field_tile, blocks) in enumerate(units):
+        blocks.append([random_record(rng, cells(0.5)) for _ in range(2)])
+        if index == 0:
+            blocks[0] = [outside_variant(rng, record) if position % 16 == 5 else record
+                         for position, record in enumerate(blocks[0])]
+    stream = Stream()
+    stream.add_beats([(Header(pm.KIND_RESERVED, unit=0xB0).pack(), 1)])
+    for start in (0, pm.TILES):
+        round_units = units[start:start + pm.TILES]
+        for offset, (unit, field_tile, blocks) in enumerate(round_units):
+            previous = units[start + offset - pm.TILES][0] if start else None
+            stream.add(pm.field_item(unit, field_tile), wait_for_unit=previous)
+            stream.add(pm.block_item(unit, blocks[0], False))
+        for index in range(1, 9):
+            order = round_units[::-1] if index == 8 and start else round_units
+            for unit, _, blocks in order:
+                stream.add(pm.block_item(unit, blocks[index], index == 8))
+    engine = run_engine(stream)
+    check_assignment(engine, [index % pm.TILES for index in range(2 * pm.TILES)])
+    assert engine.status.overflow_tiles == 0xFF
+    assert engine.status.framing_error and engine.status.outside_count > 0
+    assert all(tile.counters.overflow_units == 2 for tile in engine.tiles)
+    write_engine_case("top_overflow", stream, engine)
+
 CASES = {
     "tile_basic": tile_basic,
     "tile_corner": tile_corner,
@@ -669,6 +701,7 @@
     "top_ninth": top_ninth,
     "top_framing": top_framing,
     "top_units": top_units,
+    "top_overflow": top_overflow,
 }
 
 
--- a/model/pic_model.py
+++ b/model/pic_model.py
@@ -490,6 +490,23 @@
     overflow_tiles: int = 0
     particles: int = 0
     units_done: int = 0
+    count_overflow: int = 0
+    outside_seen: int = 0
+
+    def write_status_clear(self, value):
+        """A write to STATUS_CLEAR between runs. Bit 0 clears OVERFLOW_TILES (release 1.5 on), bits 3:1 the
+        sticky STATUS bits, bit 3 also OUTSIDE_COUNT, and bit 8 UNITS_DONE. The other bits do nothing."""
+        if value & 0x001:
+            self.overflow_tiles = 0
+        if value & 0x002:
+            self.count_overflow = 0
+        if value & 0x004:
+            self.framing_error = 0
+        if value & 0x008:
+            self.outside_seen = 0
+            self.outside_count = 0
+        if value & 0x100:
+            self.units_done = 0
 
 
 class EngineModel:
@@ -527,8 +544,10 @@
             self.status.particles += tile.counters.particles
             if tile.counters.overflow_units:
                 self.status.overflow_tiles |= 1 << tile.index
+                self.status.count_overflow = 1
             self.status.units_done += tile.counters.current_tiles
         self.status.units_done = min(self.status.units_done, UNITS_DONE_MAX)
+        self.status.outside_seen = int(self.status.outside_count > 0)
         return self.status
 
     @staticmethod
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,6 +5,7 @@
 import os
 import random
 import sys
+from dataclasses import replace
 
 import numpy as np
 
@@ -281,6 +282,40 @@
     assert engine.status.units_done == pm.UNITS_DONE_MAX
 
 
+def test_status_clear_bit_0_clears_overflow_tiles():
+    field_tile = FieldTile([Node()] * 256)
+    still = Record(CELL + 1, CELL + 1, 0, 0, 0, 0)
+    outside = Record(15 * CELL, CELL, 0, 0, 0, 0)
+    beats = []
+    for unit, tile in ((0x31, 0), (0x32, 1), (0x33, 2)):
+        blocks = [[still] * 256] * 8 + [[still, outside]] if tile != 1 else [[still] * 5]
+        for item in [pm.field_item(unit, field_tile)] + [pm.block_item(unit, records, index == len(blocks) - 1)
+                                                         for index, records in enumerate(blocks)]:
+            beats += pm.item_beats(item)
+    beats += [(pm.Header(pm.KIND_RESERVED, unit=0x31).pack(), 1)]
+    engine = pm.EngineModel()
+    status = engine.run(beats)
+    assert (status.overflow_tiles, status.count_overflow, status.framing_error) == (0x05, 1, 1)
+    assert (status.outside_count, status.outside_seen, status.units_done) == (2, 1, 3)
+
+    # bit 0 alone, then bit 1 alone, each leaving the other's register as it was
+    alone = replace(status)
+    alone.write_status_clear(0x1)
+    assert (alone.overflow_tiles, alone.count_overflow) == (0, 1)
+    alone = replace(status)
+    alone.write_status_clear(0x2)
+    assert (alone.overflow_tiles, alone.count_overflow) == (0x05, 0)
+
+    # the bits without a flag, and 0xf for every sticky bit and OVERFLOW_TILES
+    flagless = replace(status)
+    flagless.write_status_clear(0xFFFFFEF0)
+    assert flagless == status
+    every = replace(status)
+    every.write_status_clear(0xF)
+    assert (every.overflow_tiles, every.count_overflow, every.framing_error) == (0, 0, 0)
+    assert (every.outside_count, every.outside_seen, every.units_done) == (0, 0, 3)
+
+
 def main():
     tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
     failed = 0
