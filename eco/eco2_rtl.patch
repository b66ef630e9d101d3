--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -57,18 +57,19 @@
 
     wire bist_write;
     wire clear_write;
-    reg  [3:1] clear_bits;
+    reg  [3:0] clear_bits;
 
     assign bist_write = request_valid & request_write & (request_index == INDEX_BIST_CTRL) & request_data[0];
     assign bist_start_request = bist_write;
     assign clear_write = request_valid & request_write & (request_index == INDEX_STATUS_CLEAR);
 
-    // a clear takes effect one cycle after the request, long before the access completes
+    // a clear takes effect one cycle after the request, long before the access completes. Bit 0
+    // clears OVERFLOW_TILES
     always @(posedge clk) begin
         if (!reset_n_q) begin
-            clear_bits <= 3'd0;
+            clear_bits <= 4'd0;
         end else begin
-            clear_bits <= clear_write ? request_data[3:1] : 3'd0;
+            clear_bits <= clear_write ? request_data : 4'd0;
         end
     end
 
@@ -178,7 +179,7 @@
             overflow_seen_q <= (overflow_seen_q & ~clear_bits[1]) | (|overflow_pulse_q);
             framing_seen_q <= (framing_seen_q & ~clear_bits[2]) | parser_framing_error | dispatch_framing_error;
             outside_seen_q <= (outside_seen_q & ~clear_bits[3]) | (outside_add_q != 4'd0);
-            overflow_tiles_q <= overflow_tiles_q | overflow_pulse_q;
+            overflow_tiles_q <= (overflow_tiles_q & ~{8{clear_bits[0]}}) | overflow_pulse_q;
             if (clear_bits[3]) begin
                 outside_count_q <= {28'd0, outside_add_q};
             end else if (outside_low_sum[5] && outside_upper_full_q) begin
--- a/rtl/metal_revision.v
+++ b/rtl/metal_revision.v
@@ -16,17 +16,17 @@
     // a bit is set by the tie net that its buffer reads, so that a change of metal alone moves
     // it. Synthesis and layout keep the ten cells and their nets.
     BUFx2_ASAP7_75t_R u_bit0 (
-        .A (tie_high),
+        .A (tie_low),
         .Y (revision[0])
     );
 
     BUFx2_ASAP7_75t_R u_bit1 (
-        .A (tie_high),
+        .A (tie_low),
         .Y (revision[1])
     );
 
     BUFx2_ASAP7_75t_R u_bit2 (
-        .A (tie_low),
+        .A (tie_high),
         .Y (revision[2])
     );
 
