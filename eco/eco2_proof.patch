--- a/tb/formal/overflow_clear.sby
+++ b/tb/formal/overflow_clear.sby
@@ -0,0 +1,21 @@
+[tasks]
+prove
+cover
+
+[options]
+prove: mode prove
+prove: depth 8
+cover: mode cover
+cover: depth 12
+timeout 900
+
+[engines]
+smtbmc z3
+
+[script]
+read_slang core_regs.v overflow_clear_proof.sv --top overflow_clear_proof
+prep -top overflow_clear_proof
+
+[files]
+../../rtl/core_regs.v
+overflow_clear_proof.sv
--- a/tb/formal/overflow_clear_proof.sv
+++ b/tb/formal/overflow_clear_proof.sv
@@ -0,0 +1,153 @@
+module overflow_clear_proof (
+    input wire        clk,
+    input wire        reset_n,
+    input wire        request_valid,
+    input wire [12:0] request,
+    input wire        bist_start_response,
+    input wire        bist_start_refused,
+    input wire        field_waiting,
+    input wire        parser_framing_error,
+    input wire        dispatch_framing_error,
+    input wire [7:0]  tile_count_overflow,
+    input wire [7:0]  tile_outside,
+    input wire        bist_running,
+    input wire        bist_done,
+    input wire        bist_pass,
+    input wire [15:0] bist_cycles,
+    input wire        engine_busy,
+    input wire        unit_closed,
+    input wire [8:0]  result_word
+);
+
+    wire        response_valid;
+    wire [32:0] response_word;
+    wire        bist_start_request;
+    wire [5:0]  result_index;
+
+    core_regs u_core_regs (
+        .clk                    (clk),
+        .reset_n                (reset_n),
+        .request_valid          (request_valid),
+        .request                (request),
+        .response_valid         (response_valid),
+        .response_word          (response_word),
+        .bist_start_request     (bist_start_request),
+        .bist_start_response    (bist_start_response),
+        .bist_start_refused     (bist_start_refused),
+        .field_waiting          (field_waiting),
+        .parser_framing_error   (parser_framing_error),
+        .dispatch_framing_error (dispatch_framing_error),
+        .tile_count_overflow    (tile_count_overflow),
+        .tile_outside           (tile_outside),
+        .bist_running           (bist_running),
+        .bist_done              (bist_done),
+        .bist_pass              (bist_pass),
+        .bist_cycles            (bist_cycles),
+        .engine_busy            (engine_busy),
+        .unit_closed            (unit_closed),
+        .result_index           (result_index),
+        .result_word            (result_word)
+    );
+
+    // requests of the register map
+    wire clear_request;
+    wire read_request;
+
+    assign clear_request = request_valid & request[11] & (request[10:4] == 7'd3);
+    assign read_request = request_valid & ~request[11] & (request[10:4] == 7'd5);
+
+    // the clears as the interface manual gives them: bit 0 of the request clears OVERFLOW_TILES and bit 1
+    // STATUS bit 1, each one cycle after its request, and a request while the core is in reset is dropped.
+    // The core takes reset_n and the tile pulses through registers of its own, as every core register does.
+    reg       started_q = 1'b0;
+    reg       settled_q = 1'b0;
+    reg       reset_q;
+    reg       tiles_clear_q;
+    reg       status_clear_q;
+    reg [7:0] pulse_q;
+    reg       read_due_q;
+
+    always @(posedge clk) begin
+        started_q <= 1'b1;
+        settled_q <= started_q;
+        reset_q <= reset_n;
+        read_due_q <= read_request & ~bist_start_response;
+        tiles_clear_q <= reset_q & clear_request & request[0];
+        status_clear_q <= reset_q & clear_request & request[1];
+        pulse_q <= reset_q ? tile_count_overflow : 8'd0;
+    end
+
+    // the cycle before, for the named cases
+    reg       previous_q = 1'b0;
+    reg       previous_reset_q;
+    reg       previous_tiles_clear_q;
+    reg       previous_status_clear_q;
+    reg [7:0] previous_pulse_q;
+    reg [7:0] previous_tiles_q;
+    reg       previous_seen_q;
+
+    always @(posedge clk) begin
+        previous_q <= settled_q;
+        previous_reset_q <= reset_q;
+        previous_tiles_clear_q <= tiles_clear_q;
+        previous_status_clear_q <= status_clear_q;
+        previous_pulse_q <= pulse_q;
+        previous_tiles_q <= u_core_regs.overflow_tiles_q;
+        previous_seen_q <= u_core_regs.overflow_seen_q;
+    end
+
+    wire [7:0] tiles;
+    wire       seen;
+    wire       running;
+
+    assign tiles = u_core_regs.overflow_tiles_q;
+    assign seen = u_core_regs.overflow_seen_q;
+    assign running = previous_q && previous_reset_q;
+
+    always @(posedge clk) begin
+        if (started_q) begin
+            assert (u_core_regs.reset_n_q == reset_q);
+        end
+
+        // the core reset clears both, and a clear requested inside it does nothing afterwards
+        if (previous_q && !previous_reset_q) begin
+            assert (tiles == 8'd0);
+            assert (!seen);
+        end
+
+        // a clear meeting pulses leaves the bit of every pulse of that cycle and no other
+        if (running && previous_tiles_clear_q) begin
+            assert (tiles == previous_pulse_q);
+        end
+
+        // without a clear of bit 0 each pulse sets its bit and every bit holds, whatever bit 1 does
+        if (running && !previous_tiles_clear_q) begin
+            assert (tiles == (previous_tiles_q | previous_pulse_q));
+        end
+
+        // STATUS bit 1 takes the same pulses by the same rule under bit 1 alone, whatever bit 0 does
+        if (running && previous_status_clear_q) begin
+            assert (seen == (|previous_pulse_q));
+        end
+        if (running && !previous_status_clear_q) begin
+            assert (seen == (previous_seen_q | (|previous_pulse_q)));
+        end
+
+        // a read of OVERFLOW_TILES answers with the register of the cycle of its request
+        if (previous_q && read_due_q && response_valid) begin
+            assert (response_word == {25'd0, previous_tiles_q});
+        end
+    end
+
+    // the cases are reached
+    always @(posedge clk) begin
+        cover (running && previous_tiles_clear_q && (previous_tiles_q & previous_pulse_q) != 8'd0);
+        cover (running && previous_tiles_clear_q && previous_pulse_q != 8'd0
+               && (previous_tiles_q & ~previous_pulse_q) != 8'd0);
+        cover (running && previous_tiles_clear_q && previous_pulse_q[0] && previous_pulse_q[5]);
+        cover (running && previous_status_clear_q && !previous_tiles_clear_q && previous_tiles_q != 8'd0 && !seen);
+        cover (running && previous_tiles_clear_q && !previous_status_clear_q && previous_seen_q && tiles == 8'd0);
+        cover (previous_q && read_due_q && response_valid && response_word[7:0] == 8'ha5);
+    end
+
+endmodule
