--- a/tb/pic_engine_tb.sv
+++ b/tb/pic_engine_tb.sv
@@ -43,7 +43,7 @@
 localparam logic [11:0] BIST_CYCLES = 12'h018;
 localparam logic [11:0] UNITS_DONE = 12'h01C;
 localparam logic [11:0] BIST_RESULT = 12'h100;
-localparam logic [31:0] ID_VALUE = 32'h50494303;
+localparam logic [31:0] ID_VALUE = 32'h50494304;
 localparam logic [31:0] CLEAR_UNITS = 32'h00000100;
 
 // clocks
@@ -148,6 +148,12 @@
 bit beat_field_start [0:MAX_BEATS-1];
 int beat_unit [0:MAX_BEATS-1];
 
+// headers of the blocks with which their unit passes 2,048 particles, so that its tile raises count_overflow
+bit beat_overflow_header [0:MAX_BEATS-1];
+
+// the overflow headers in file order
+int overflow_order [$];
+
 // units whose block leaves with 2 in bits 1:0 of its first payload word, the kind bits of a current tile
 bit unit_marked [0:255];
 int case_current_tiles;
@@ -169,6 +175,7 @@
 task automatic load_case();
     string path;
     int beat;
+    int unit_records [0:255];
     path = {plusarg_text("case_dir", "tests/cases"), "/", case_name};
     for (int index = 0; index < 32; index++)
         counts[index] = 32'hffffffff;
@@ -194,11 +201,23 @@
     // the length of an item follows from its header, whatever ing_last says
     case_items = 0;
     beat = 0;
+    overflow_order.delete();
+    for (int unit = 0; unit < 256; unit++)
+        unit_records[unit] = 0;
     while (beat < ingress_beats) begin
         logic [255:0] header;
         int length;
+        bit overflow_header;
         header = ingress[beat][255:0];
         length = header[1:0] == 2'd0 ? 129 : header[1:0] == 2'd1 ? 1 + (header[23:16] + 2) / 2 : 1;
+        if (header[1:0] == 2'd0)
+            unit_records[header[15:8]] = 0;
+        overflow_header = header[1:0] == 2'd1 && unit_records[header[15:8]] <= 2048
+            && unit_records[header[15:8]] + header[23:16] + 1 > 2048;
+        if (header[1:0] == 2'd1)
+            unit_records[header[15:8]] += header[23:16] + 1;
+        if (overflow_header)
+            overflow_order.push_back(beat);
         if (case_items < MAX_CASE_ITEMS) begin
             case_item_first[case_items] = beat;
             case_item_beats[case_items] = length;
@@ -212,6 +231,7 @@
             beat_block_end[beat + index] = header[1:0] == 2'd1 && index == length - 1;
             beat_field_start[beat + index] = header[1:0] == 2'd0 && index == 0;
             beat_unit[beat + index] = header[15:8];
+            beat_overflow_header[beat + index] = overflow_header && index == 0;
         end
         beat += length;
     end
@@ -283,6 +303,12 @@
 int tile_block_index [0:TILES-1][0:MAX_TILE_BLOCKS-1];
 int tile_block_count [0:TILES-1][0:MAX_TILE_BLOCKS-1];
 int unit_blocks_out [0:255];
+int unit_blocks_done [0:255];
+
+// with overflow_hold, the sender stops at each overflow header and leaves it to the test, which offers it
+bit overflow_hold;
+int held_beat;
+int held_released;
 
 task automatic clear_traffic();
     traffic_epoch++;
@@ -297,9 +323,12 @@
         unit_closed[unit] = 1'b0;
         unit_blocks_in[unit] = 0;
         unit_blocks_out[unit] = 0;
+        unit_blocks_done[unit] = 0;
     end
     for (int tile = 0; tile < TILES; tile++)
         tile_blocks[tile] = 0;
+    held_beat = -1;
+    held_released = 0;
 endtask
 
 // sender: beats in file order, a gated beat only after its unit has closed
@@ -321,6 +350,12 @@
             if (unit_credits > 0 && epoch == traffic_epoch)
                 unit_credits--;
         end
+        if (overflow_hold && beat_overflow_header[beat]) begin
+            held_beat = beat;
+            while (held_beat >= 0 && epoch == traffic_epoch)
+                next_cycle();
+            continue;
+        end
         while (chance(ingress_gap_percent) && epoch == traffic_epoch) begin
             ing_valid = 1'b0;
             next_cycle();
@@ -531,6 +566,8 @@
     item_left--;
     if (item_left == 0) begin
         item_open = 1'b0;
+        if (item_kind == 1)
+            unit_blocks_done[item_unit]++;
         if (item_kind == 2) begin
             units_times.push_back($realtime);
             pass_closed++;
@@ -844,6 +881,7 @@
 // resets
 task automatic on_core_reset();
     traffic_epoch++;
+    held_beat = -1;
     ing_valid = 1'b0;
     ing_last = 1'b0;
     bist_done_expected = 1'b0;
@@ -1245,10 +1283,11 @@
     expect_read(OVERFLOW_TILES, counts[5], 32'hffffffff);
 
     // bits without a flag behind them change nothing, and UNITS_DONE is read-only
-    expect_write(STATUS_CLEAR, 32'hfffffef1, 1'b0);
+    expect_write(STATUS_CLEAR, 32'hfffffef0, 1'b0);
     expect_write(UNITS_DONE, 32'hffffffff, 1'b0);
     expect_read(STATUS, sticky, 32'h0000010e);
     expect_read(OUTSIDE_COUNT, counts[3], 32'hffffffff);
+    expect_read(OVERFLOW_TILES, counts[5], 32'hffffffff);
     expect_read(UNITS_DONE, counts[27], 32'hffffffff);
 
     // bit 8 alone clears UNITS_DONE and leaves outside_seen with its count
@@ -1258,10 +1297,16 @@
     expect_read(STATUS, sticky, 32'h0000010e);
     expect_read(OUTSIDE_COUNT, counts[3], 32'hffffffff);
 
+    // bit 0 alone clears OVERFLOW_TILES and leaves outside_seen with its count
+    expect_write(STATUS_CLEAR, 32'h1, 1'b0);
+    expect_read(OVERFLOW_TILES, 32'd0, 32'hffffffff);
+    expect_read(STATUS, sticky, 32'h0000010e);
+    expect_read(OUTSIDE_COUNT, counts[3], 32'hffffffff);
+
     expect_write(STATUS_CLEAR, 32'h8, 1'b0);
     expect_read(STATUS, 32'd0, 32'h0000000e);
     expect_read(OUTSIDE_COUNT, 32'd0, 32'hffffffff);
-    expect_read(OVERFLOW_TILES, counts[5], 32'hffffffff);
+    expect_read(OVERFLOW_TILES, 32'd0, 32'hffffffff);
     expect_read(12'h020, 32'd0, 32'hffffffff);
     expect_read(12'h200, 32'd0, 32'hffffffff);
     expect_read(12'hFFC, 32'd0, 32'hffffffff);
@@ -2199,6 +2244,462 @@
     check_end_registers();
 endtask
 
+// overflow headers. The sender stops at each one and the test offers it itself. The header reaches its tile
+// at once only while the buffer that it fills is free, which it is once the block two before it has left the
+// egress and its credit has come back.
+localparam int CREDIT_SETTLE = 40;
+
+// a pulse reaches OVERFLOW_TILES within about 20 cycles of its header
+localparam int PULSE_SETTLE = 200;
+
+longint held_taken_cycle;
+bit held_offered;
+
+task automatic wait_held();
+    int waited;
+    int unit;
+    waited = 0;
+    while (held_beat < 0 && waited < 100000) begin
+        next_cycle();
+        waited++;
+    end
+    if (held_beat < 0) begin
+        report_error("the sender did not come to an overflow header");
+        return;
+    end
+    unit = beat_unit[held_beat];
+    while (unit_blocks_done[unit] < unit_blocks_in[unit] - 1 && waited < 100000) begin
+        next_cycle();
+        waited++;
+    end
+    if (unit_blocks_done[unit] < unit_blocks_in[unit] - 1)
+        report_error($sformatf("the blocks of unit %0h before its overflow header did not leave", unit));
+    repeat (CREDIT_SETTLE) next_cycle();
+endtask
+
+function automatic int held_tile();
+    return held_beat < 0 ? -1 : unit_tile[beat_unit[held_beat]];
+endfunction
+
+task automatic offer_held();
+    bit taken;
+    offered_beat = held_beat;
+    ing_valid = 1'b1;
+    ing_data = ingress[held_beat][255:0];
+    ing_last = ingress[held_beat][256];
+    do begin
+        taken = ing_ready;
+        next_cycle();
+    end while (!taken);
+    held_taken_cycle = now_cycle();
+    ing_valid = 1'b0;
+    ing_last = 1'b0;
+    held_beat = -1;
+    held_released++;
+    held_offered = 1'b1;
+endtask
+
+task automatic release_held(output int tile);
+    wait_held();
+    tile = held_tile();
+    if (tile < 0)
+        return;
+    offer_held();
+    repeat (PULSE_SETTLE) next_cycle();
+endtask
+
+// the held header taken a number of clk cycles after the edge that first sees apb_psel high, or one cycle
+// later where ing_ready is low at that edge
+longint psel_cycle;
+
+task automatic offer_held_into_access(input int offset);
+    held_offered = 1'b0;
+    fork
+        begin
+            while (!apb_psel)
+                next_cycle();
+            psel_cycle = now_cycle();
+            repeat (offset - 1) next_cycle();
+            offer_held();
+        end
+    join_none
+endtask
+
+task automatic expect_overflow(input logic [7:0] tiles, input bit seen, input string where);
+    logic [31:0] value;
+    logic [31:0] status;
+    bit error;
+    apb_read(OVERFLOW_TILES, value, error);
+    if (error || value !== {24'd0, tiles})
+        report_error($sformatf("OVERFLOW_TILES %s read %h with pslverr %b, expected %h", where, value, error, tiles));
+    apb_read(STATUS, status, error);
+    if (error || status[1] !== seen)
+        report_error($sformatf("STATUS %s read %h with pslverr %b, expected count_overflow %b", where, status, error,
+            seen));
+endtask
+
+// DR-57, DR-59: every tile marked and then cleared by bit 0 alone, the second round's overflows two at a time
+// a few microseconds before and after clears of bit 0 alone, bit 1 alone and both, and last 0xf
+task automatic test_overflow_clear();
+    logic [31:0] clears [0:2];
+    logic [7:0] tiles;
+    bit seen;
+    int tile;
+    clears = '{32'h1, 32'h2, 32'h3};
+    overflow_hold = 1'b1;
+    start_case(0, ingress_beats);
+    tiles = 8'd0;
+    for (int index = 0; index < TILES; index++) begin
+        release_held(tile);
+        if (tile >= 0)
+            tiles[tile] = 1'b1;
+    end
+    if (tiles != 8'hff)
+        report_error($sformatf("the first round of the case marks tiles %h, not every tile", tiles));
+    expect_overflow(8'hff, 1'b1, "with every tile marked");
+
+    // the sticky bits, OUTSIDE_COUNT and UNITS_DONE stay as they were
+    expect_write(STATUS_CLEAR, 32'h1, 1'b0);
+    expect_read(OVERFLOW_TILES, 32'd0, 32'hffffffff);
+    expect_read(STATUS, 32'h0000000e, 32'h0000000e);
+    expect_read(OUTSIDE_COUNT, counts[3], 32'hffffffff);
+    expect_units("after a clear of OVERFLOW_TILES alone");
+
+    seen = 1'b1;
+    tiles = 8'd0;
+    for (int step = 0; step < 4; step++) begin
+        for (int pair = 0; pair < 2; pair++) begin
+            release_held(tile);
+            if (tile >= 0)
+                tiles[tile] = 1'b1;
+        end
+        seen = 1'b1;
+        repeat (2000) next_cycle();
+        expect_overflow(tiles, seen, $sformatf("with the overflows of step %0d", step));
+        if (step < 3) begin
+            expect_write(STATUS_CLEAR, clears[step], 1'b0);
+            if (clears[step][0])
+                tiles = 8'd0;
+            if (clears[step][1])
+                seen = 1'b0;
+            expect_overflow(tiles, seen, $sformatf("after a clear of %h", clears[step]));
+            repeat (2000) next_cycle();
+        end
+    end
+    wait_egress(200000);
+    repeat (20) next_cycle();
+    expect_read(STATUS, 32'h0000000e, 32'h000000ff);
+    expect_read(OVERFLOW_TILES, {24'd0, tiles}, 32'hffffffff);
+    expect_read(OUTSIDE_COUNT, counts[3], 32'hffffffff);
+    expect_case_units();
+
+    // every sticky bit with OUTSIDE_COUNT, and OVERFLOW_TILES, but not UNITS_DONE
+    expect_write(STATUS_CLEAR, 32'hf, 1'b0);
+    expect_read(STATUS, 32'd0, 32'h000000ff);
+    expect_read(OVERFLOW_TILES, 32'd0, 32'hffffffff);
+    expect_read(OUTSIDE_COUNT, 32'd0, 32'hffffffff);
+    expect_units("after a clear of 0xf");
+    expect_read(ID, ID_VALUE, 32'hffffffff);
+endtask
+
+// DR-46, DR-59: a clear of bits 0 and 1 against one overflow pulse, whose header is taken at a chosen offset
+// from the edge that first sees apb_psel. STATUS bit 1 and the tile's bit take the pulse by the same rule in
+// the same cycle, so they must read alike after every clear, and the bit of an earlier pulse must read clear.
+// The first offset that keeps a pulse differs by a cycle or two between tiles, so each tile has a bisection of
+// its own, seeded from the offsets of the others. ing_ready is high only every second cycle, so a header can
+// be taken a cycle after its target, and the sweep ends once half the tiles have removed and kept a pulse at
+// offsets one cycle apart. The last clear of a round keeps its pulse, so that the first clear of the next
+// round, whose tile is the same, meets a pulse of a tile whose bit is already set.
+localparam int MEET_PASSES = 2;
+localparam int MEET_MARGIN = 4;
+
+task automatic test_overflow_clear_meet();
+    int window;
+    int removed_at [0:TILES-1];
+    int kept_at [0:TILES-1];
+    bit upper_next [0:TILES-1];
+    int outcomes [0:3];
+    int earlier;
+    int adjacent;
+    logic [7:0] tiles;
+    bit converged;
+    bit error;
+    int passes;
+
+    // offsets run from apb_psel to 12 cycles after the clear ends
+    expect_write(STATUS_CLEAR, 32'h3, 1'b0);
+    window = int'((apb_finished - apb_started) / period_ns) + 12;
+    for (int tile = 0; tile < TILES; tile++) begin
+        removed_at[tile] = 0;
+        kept_at[tile] = window + 2;
+        upper_next[tile] = 1'b0;
+    end
+    outcomes = '{0, 0, 0, 0};
+    earlier = 0;
+    tiles = 8'd0;
+    converged = 1'b0;
+    overflow_hold = 1'b1;
+    for (passes = 0; passes < MEET_PASSES && !converged; passes++) begin
+        start_case(0, ingress_beats);
+        foreach (overflow_order[index]) begin
+            logic [31:0] status;
+            logic [31:0] value;
+            int tile;
+            int next_tile;
+            int low;
+            int high;
+            int target;
+            int offset;
+            bit same;
+            bit kept;
+            wait_held();
+            tile = held_tile();
+            if (tile < 0)
+                break;
+            if (converged) begin
+                offer_held();
+                continue;
+            end
+            next_tile = unit_tile[beat_unit[overflow_order[(index + 1) % overflow_order.size()]]];
+
+            // the bisection of the tile is seeded from the largest offset that removed and the smallest that
+            // kept on any tile, as long as its own offsets lie outside those bounds
+            low = removed_at[tile];
+            high = kept_at[tile];
+            for (int other = 0; other < TILES; other++) begin
+                if (removed_at[other] - MEET_MARGIN > low && removed_at[other] - MEET_MARGIN < kept_at[tile])
+                    low = removed_at[other] - MEET_MARGIN;
+                if (kept_at[other] + MEET_MARGIN < high && kept_at[other] + MEET_MARGIN > removed_at[tile])
+                    high = kept_at[other] + MEET_MARGIN;
+            end
+            same = tiles[tile];
+            if (next_tile == tile)
+                target = high <= window ? high : window;
+            else if (kept_at[tile] - removed_at[tile] == 2)
+                target = removed_at[tile] + 1;
+            else if (kept_at[tile] - removed_at[tile] == 1)
+                target = upper_next[tile] || same ? kept_at[tile] : removed_at[tile];
+            else
+                target = (low + high) / 2;
+            if (target < 1)
+                target = 1;
+            upper_next[tile] = !upper_next[tile];
+            if (tiles & ~(8'd1 << tile))
+                earlier++;
+
+            offer_held_into_access(target);
+            apb_write(STATUS_CLEAR, 32'h3, error);
+            if (error)
+                report_error("a clear of OVERFLOW_TILES against an overflow pulse set pslverr");
+            while (!held_offered)
+                next_cycle();
+            offset = int'(held_taken_cycle - psel_cycle);
+            repeat (PULSE_SETTLE) next_cycle();
+            apb_read(STATUS, status, error);
+            apb_read(OVERFLOW_TILES, value, error);
+            kept = value[tile];
+            if (value[7:0] & ~(8'd1 << tile))
+                report_error($sformatf("OVERFLOW_TILES read %h after a clear that met the pulse of tile %0d at offset %0d, so an earlier bit survived",
+                    value, tile, offset));
+            if (status[1] !== kept)
+                report_error($sformatf("tile %0d pulse at offset %0d of a clear: STATUS bit 1 reads %b and OVERFLOW_TILES %h",
+                    tile, offset, status[1], value));
+            if (kept && offset < kept_at[tile])
+                kept_at[tile] = offset;
+            if (!kept && offset > removed_at[tile])
+                removed_at[tile] = offset;
+            outcomes[2 * same + kept]++;
+            tiles = value[7:0];
+            adjacent = 0;
+            for (int other = 0; other < TILES; other++)
+                adjacent += kept_at[other] - removed_at[other] == 1;
+            converged = outcomes[0] > 0 && outcomes[1] > 0 && outcomes[3] > 0 && adjacent >= TILES / 2;
+        end
+        wait_egress(300000);
+    end
+    for (int tile = 0; tile < TILES; tile++)
+        $display("tile %0d: pulse removed by a clear at offset %0d, kept at offset %0d", tile, removed_at[tile],
+            kept_at[tile]);
+    $display("clears against an overflow pulse in %0d passes: %0d removed, %0d kept of other tiles, %0d removed, %0d kept of the tile already marked, %0d with another tile's earlier bit",
+        passes, outcomes[0], outcomes[1], outcomes[2], outcomes[3], earlier);
+    if (!converged)
+        report_error("the clears against an overflow pulse did not narrow half the tiles to one cycle, keep a pulse of a marked tile and reach both outcomes on another tile");
+    if (earlier == 0)
+        report_error("no clear against an overflow pulse met an earlier bit of another tile");
+endtask
+
+// DR-47, DR-48: OVERFLOW_TILES around each reset. presetn alone leaves the bits, which also take a pulse while
+// it is asserted, and a clear in the first cycle after it acts. rst_n clears them, a read and a clear while
+// it is asserted complete with pslverr, and a clear in the first cycle after each reset completes. The
+// overflows of the case then set their bits again.
+task automatic test_overflow_clear_reset();
+    int gap;
+    int tile;
+    logic [31:0] value;
+    bit error;
+    bit completed;
+    realtime fall;
+    gap = apb_gap_max;
+    overflow_hold = 1'b1;
+    start_case(0, ingress_beats);
+    for (int index = 0; index < TILES; index++)
+        release_held(tile);
+    expect_overflow(8'hff, 1'b1, "with every tile marked");
+
+    // presetn alone in mid-traffic, read in the first cycle after it, then a clear in the first cycle after
+    // a second one
+    pulse_resets(1'b0, 1'b1, 0.37);
+    apb_gap_max = 0;
+    expect_read(OVERFLOW_TILES, 32'h000000ff, 32'hffffffff);
+    pulse_resets(1'b0, 1'b1, 0.61);
+    expect_write(STATUS_CLEAR, 32'h1, 1'b0);
+    apb_gap_max = gap;
+    expect_overflow(8'd0, 1'b1, "after a clear in the first cycle after presetn");
+
+    // a pulse while presetn is asserted
+    wait_held();
+    tile = held_tile();
+    fork
+        begin
+            wait (!presetn);
+            repeat (20) next_cycle();
+            offer_held();
+        end
+    join_none
+    pulse_resets(1'b0, 1'b1, 0.37);
+    if (tile >= 0)
+        expect_read(OVERFLOW_TILES, 32'd1 << tile, 32'hffffffff);
+    for (int index = 1; index < TILES; index++)
+        release_held(tile);
+    wait_egress(300000);
+    check_end_registers();
+    expect_case_units();
+
+    // rst_n alone, held until a read and a clear of OVERFLOW_TILES have completed inside it
+    @(posedge clk);
+    #(0.37 * period_ns);
+    rst_n = 1'b0;
+    on_core_reset();
+    fall = $realtime;
+    #(RESET_NOTICE_NS);
+    apb_master::transfer(1'b0, OVERFLOW_TILES, 32'd0, value, error, completed);
+    if (!completed || !error || value !== 32'd0)
+        report_error($sformatf("OVERFLOW_TILES read while rst_n is asserted: completed %b pslverr %b data %h", completed,
+            error, value));
+    apb_master::transfer(1'b1, STATUS_CLEAR, 32'h1, value, error, completed);
+    if (!completed || !error)
+        report_error($sformatf("clear of OVERFLOW_TILES while rst_n is asserted: completed %b pslverr %b", completed,
+            error));
+    while ($realtime < fall + RESET_CYCLES * period_ns)
+        next_cycle();
+    #(0.27 * period_ns);
+    rst_n = 1'b1;
+    apb_gap_max = 0;
+    apb_master::transfer(1'b1, STATUS_CLEAR, 32'h1, value, error, completed);
+    if (!completed)
+        report_error("a clear of OVERFLOW_TILES in the first cycle after rst_n did not complete");
+    apb_gap_max = gap;
+    expect_overflow(8'd0, 1'b0, "after rst_n with a read and a clear inside it");
+
+    // both resets in mid-traffic with every tile marked, then rst_n alone, at their minimum lengths, each with
+    // a clear in the first cycle after it
+    next_cycle();
+    start_case(0, ingress_beats);
+    for (int index = 0; index < TILES; index++)
+        release_held(tile);
+    expect_overflow(8'hff, 1'b1, "with every tile marked again");
+    for (int both = 1; both >= 0; both--) begin
+        pulse_resets(1'b1, both, 0.37);
+        apb_gap_max = 0;
+        apb_master::transfer(1'b1, STATUS_CLEAR, 32'h1, value, error, completed);
+        if (!completed)
+            report_error("a clear of OVERFLOW_TILES in the first cycle after the resets did not complete");
+        apb_gap_max = gap;
+        expect_overflow(8'd0, 1'b0, both ? "after both resets" : "after rst_n");
+    end
+
+    // the case from the first cycle after the reset sets every bit again
+    overflow_hold = 1'b0;
+    next_cycle();
+    start_case(0, ingress_beats);
+    wait_egress(300000);
+    check_end_registers();
+    expect_case_units();
+endtask
+
+// DR-48: presetn in clk cycles of a clear of OVERFLOW_TILES with bits set. A clear that completed has acted,
+// one that presetn abandons may or may not have, and the bits are otherwise left as they were. Each clear
+// that acts uses up an overflow, so every cycle is taken up to the fourth clear that acts, and every eighth
+// from there to the end of the access.
+task automatic test_overflow_clear_presetn();
+    realtime length;
+    logic [31:0] value;
+    logic [7:0] tiles;
+    bit error;
+    bit completed;
+    int tile;
+    int acted;
+    int kept;
+    int points;
+    acted = 0;
+    kept = 0;
+    points = 0;
+    overflow_hold = 1'b1;
+    start_case(0, ingress_beats);
+    release_held(tile);
+    apb_master::transfer(1'b1, STATUS_CLEAR, 32'h1, value, error, completed);
+    if (!completed || error)
+        report_error($sformatf("clear of OVERFLOW_TILES: completed %b pslverr %b", completed, error));
+    length = apb_finished - apb_started;
+    tiles = 8'd0;
+    for (int offset = 0; offset < int'(length / period_ns) + 4; offset += acted < 4 ? 1 : 8) begin
+        if (tiles == 8'd0) begin
+            if (held_released == overflow_order.size()) begin
+                wait_egress(300000);
+                start_case(0, ingress_beats);
+            end
+            release_held(tile);
+            apb_read(OVERFLOW_TILES, value, error);
+            tiles = value[7:0];
+            if (error || tile < 0 || tiles !== 8'd1 << tile)
+                report_error($sformatf("OVERFLOW_TILES read %h with pslverr %b after the overflow of tile %0d", value, error,
+                    tile));
+        end
+        reset_done = 1'b0;
+        fork
+            begin
+                while (!apb_psel)
+                    next_cycle();
+                #(offset * period_ns + 0.37);
+                pulse_resets(1'b0, 1'b1, 0.37);
+                reset_done = 1'b1;
+            end
+        join_none
+        apb_master::transfer(1'b1, STATUS_CLEAR, 32'h1, value, error, completed);
+        wait (reset_done);
+        if (completed && error)
+            report_error($sformatf("clear of OVERFLOW_TILES with presetn %0d cycles after apb_psel completed with pslverr",
+                offset));
+        repeat (10) next_pclk();
+        apb_read(OVERFLOW_TILES, value, error);
+        if (error || (value !== 32'd0 && value !== {24'd0, tiles}) || (completed && value !== 32'd0))
+            report_error($sformatf("OVERFLOW_TILES read %h with pslverr %b after a clear that presetn met %0d cycles after apb_psel, completed %b, from %h",
+                value, error, offset, completed, tiles));
+        if (value == 32'd0)
+            acted++;
+        else
+            kept++;
+        tiles = value[7:0];
+        points++;
+    end
+    $display("presetn across %0d clears of OVERFLOW_TILES: %0d acted, %0d left the bits", points, acted, kept);
+    if (acted == 0 || kept == 0)
+        report_error("the sweep of presetn across a clear of OVERFLOW_TILES did not reach both outcomes");
+    while (held_released < overflow_order.size())
+        release_held(tile);
+    wait_egress(300000);
+endtask
+
 task automatic run_test(input string name);
     case (name)
         "workload": test_workload();
@@ -2216,6 +2717,10 @@
         "units": test_units();
         "units_clear": test_units_clear();
         "units_reset": test_units_reset();
+        "overflow_clear": test_overflow_clear();
+        "overflow_clear_meet": test_overflow_clear_meet();
+        "overflow_clear_reset": test_overflow_clear_reset();
+        "overflow_clear_presetn": test_overflow_clear_presetn();
         default: report_error({"unknown test ", name});
     endcase
 endtask
@@ -2319,6 +2824,8 @@
     step_stop_marked = 1'b0;
     step_held = 1'b0;
     step_release = 0;
+    overflow_hold = 1'b0;
+    held_beat = -1;
     stuck_text = plusarg_text("stuck_macro", "");
     stuck_address = plusarg_number("stuck_addr", 0);
     map_stuck_macros();
@@ -2335,6 +2842,7 @@
         apb_gap_max = plusarg_number("apb_gap", 3);
         egress_hold = 1'b0;
         step_on = 1'b0;
+        overflow_hold = 1'b0;
         unit_credits = -1;
         test_mode = 1'b0;
         load_case();
--- a/scripts/bist_netlist_tb.sv
+++ b/scripts/bist_netlist_tb.sv
@@ -18,7 +18,7 @@
 localparam logic [11:0] STATUS = 12'h008;
 localparam logic [11:0] BIST_CYCLES = 12'h018;
 localparam logic [11:0] BIST_RESULT = 12'h100;
-localparam logic [31:0] ID_VALUE = 32'h50494303;
+localparam logic [31:0] ID_VALUE = 32'h50494304;
 
 localparam int BIST_RUNNING = 4;
 localparam int BIST_DONE = 5;
