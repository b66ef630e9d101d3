--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -12,14 +12,14 @@
     output reg         apb_pslverr,
 
     output reg         core_start,
-    output wire [11:0] core_request,
+    output wire [12:0] core_request,
     input  wire        core_busy,
     input  wire        core_done,
     input  wire        core_error,
     input  wire [32:0] core_response
 );
 
-    localparam [31:0] ID_VALUE = 32'h50494301;
+    localparam [31:0] ID_VALUE = 32'h50494302;
 
     localparam STATE_IDLE     = 2'd0;
     localparam STATE_LAUNCH   = 2'd1;
@@ -32,6 +32,7 @@
     reg        pwrite_q;
     reg [11:2] paddr_q;
     reg [3:0]  pwdata_q;
+    reg        pwdata_bit8_q;
 
     always @(posedge pclk) begin
         if (!reset_n) begin
@@ -47,6 +48,7 @@
         pwrite_q <= apb_pwrite;
         paddr_q <= apb_paddr[11:2];
         pwdata_q <= apb_pwdata[3:0];
+        pwdata_bit8_q <= apb_pwdata[8];
     end
 
     // address decode
@@ -56,8 +58,8 @@
 
     assign word_address = paddr_q[11:2];
     assign address_id = (word_address == 10'd0);
-    assign address_core = (word_address[9:7] == 3'd0) & (word_address[6] | ((word_address[5:0] >= 6'd1) & (word_address[5:0] <= 6'd6)));
-    assign core_request = {pwrite_q, word_address[6:0], pwdata_q[3:0]};
+    assign address_core = (word_address[9:7] == 3'd0) & (word_address[6] | ((word_address[5:0] >= 6'd1) & (word_address[5:0] <= 6'd7)));
+    assign core_request = {pwdata_bit8_q, pwrite_q, word_address[6:0], pwdata_q[3:0]};
 
     // access sequence
     reg [1:0] state_q;
--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -3,9 +3,9 @@
     input  wire        reset_n,
 
     input  wire        request_valid,
-    input  wire [11:0] request,
+    input  wire [12:0] request,
     output reg         response_valid,
-    output reg  [32:0] response,
+    output wire [32:0] response_word,
 
     output wire        bist_start_request,
     input  wire        bist_start_response,
@@ -22,6 +22,7 @@
     input  wire        bist_pass,
     input  wire [15:0] bist_cycles,
     input  wire        engine_busy,
+    input  wire        unit_closed,
 
     output wire [5:0]  result_index,
     input  wire [8:0]  result_word
@@ -40,12 +41,15 @@
     localparam INDEX_OUTSIDE_COUNT  = 7'd4;
     localparam INDEX_OVERFLOW_TILES = 7'd5;
     localparam INDEX_BIST_CYCLES    = 7'd6;
+    localparam INDEX_UNITS_DONE     = 7'd7;
 
     // request fields
     wire       request_write;
     wire [6:0] request_index;
     wire [3:0] request_data;
+    wire       request_clear_units;
 
+    assign request_clear_units = request[12];
     assign request_write = request[11];
     assign request_index = request[10:4];
     assign request_data = request[3:0];
@@ -68,6 +72,46 @@
         end
     end
 
+    // units closed
+    // only the low six bits add in the cycle of a count. The middle and upper parts take a carry
+    // at most every 64th count, and never in the cycle after a clear, so their increments and
+    // all-ones flags are prepared a cycle ahead. A count that meets a clear is kept
+    reg        units_clear_q;
+    reg [31:0] units_done_q;
+    reg [11:0] units_middle_plus_q;
+    reg        units_middle_full_q;
+    reg [13:0] units_upper_plus_q;
+    reg        units_upper_full_q;
+
+    always @(posedge clk) begin
+        if (!reset_n_q) begin
+            units_clear_q <= 1'b0;
+        end else begin
+            units_clear_q <= clear_write & request_clear_units;
+        end
+    end
+
+    always @(posedge clk) begin
+        units_middle_plus_q <= units_done_q[17:6] + 12'd1;
+        units_middle_full_q <= &units_done_q[17:6];
+        units_upper_plus_q <= units_done_q[31:18] + 14'd1;
+        units_upper_full_q <= &units_done_q[31:18];
+    end
+
+    always @(posedge clk) begin
+        if (!reset_n_q) begin
+            units_done_q <= 32'd0;
+        end else if (units_clear_q) begin
+            units_done_q <= {31'd0, unit_closed};
+        end else if (unit_closed && (units_done_q[5:0] != 6'h3f)) begin
+            units_done_q[5:0] <= units_done_q[5:0] + 6'd1;
+        end else if (unit_closed && !units_middle_full_q) begin
+            units_done_q[17:0] <= {units_middle_plus_q, 6'd0};
+        end else if (unit_closed && !units_upper_full_q) begin
+            units_done_q <= {units_upper_plus_q, 18'd0};
+        end
+    end
+
     // tile pulses
     reg [7:0] overflow_pulse_q;
     reg [7:0] outside_pulse_q;
@@ -176,6 +220,21 @@
         end
     end
 
+    // UNITS_DONE joins the read data after the response register, which keeps the read
+    // multiplexer of release 1.2, so a read of it returns the count of the cycle after the request
+    reg [32:0] response;
+    reg        units_read_q;
+
+    assign response_word = {response[32], response[31:0] | (units_read_q ? units_done_q : 32'd0)};
+
+    always @(posedge clk) begin
+        if (bist_start_response) begin
+            units_read_q <= 1'b0;
+        end else if (request_valid) begin
+            units_read_q <= ~request_write & (request_index == INDEX_UNITS_DONE);
+        end
+    end
+
     always @(posedge clk) begin
         if (bist_start_response) begin
             response <= {bist_start_refused, 32'd0};
--- a/rtl/egress_packer.v
+++ b/rtl/egress_packer.v
@@ -14,6 +14,8 @@
     output reg  [255:0] egr_data,
     output reg          egr_last,
 
+    output wire         unit_closed,
+
     output reg          busy
 );
 
@@ -246,4 +248,30 @@
         end
     end
 
+    // current tiles that leave, from the kind in each item's header beat
+    reg egress_open_q;
+    reg egress_current_q;
+    reg unit_closed_q;
+
+    wire egress_current_header;
+
+    assign egress_current_header = (egr_data[1:0] == 2'd2);
+    assign unit_closed = unit_closed_q;
+
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            egress_open_q <= 1'b0;
+            egress_current_q <= 1'b0;
+            unit_closed_q <= 1'b0;
+        end else begin
+            if (beat_taken) begin
+                egress_open_q <= ~egr_last;
+            end
+            if (beat_taken && !egress_open_q) begin
+                egress_current_q <= egress_current_header;
+            end
+            unit_closed_q <= beat_taken & egr_last & (egress_open_q ? egress_current_q : egress_current_header);
+        end
+    end
+
 endmodule
--- a/rtl/pic_engine.v
+++ b/rtl/pic_engine.v
@@ -610,6 +610,7 @@
     );
 
     wire packer_busy;
+    wire unit_closed;
 
     egress_packer u_packer (
         .clk          (clk),
@@ -624,18 +625,19 @@
         .egr_ready    (egr_ready),
         .egr_data     (egr_data),
         .egr_last     (egr_last),
+        .unit_closed  (unit_closed),
         .busy         (packer_busy)
     );
 
     // registers and BIST
     wire        core_start;
-    wire [11:0] core_request;
+    wire [12:0] core_request;
     wire        core_busy;
     wire        core_done;
     wire        core_error;
     wire [32:0] core_response;
     wire        core_request_valid;
-    wire [11:0] core_request_word;
+    wire [12:0] core_request_word;
     wire        core_response_valid;
     wire [32:0] core_response_word;
 
@@ -659,7 +661,7 @@
     );
 
     cdc_handshake #(
-        .REQUEST_WIDTH  (12),
+        .REQUEST_WIDTH  (13),
         .RESPONSE_WIDTH (33)
     ) u_register_cdc (
         .src_clk            (pclk),
@@ -695,7 +697,7 @@
         .request_valid          (core_request_valid),
         .request                (core_request_word),
         .response_valid         (core_response_valid),
-        .response               (core_response_word),
+        .response_word          (core_response_word),
         .bist_start_request     (bist_start_request),
         .bist_start_response    (bist_start_response),
         .bist_start_refused     (bist_start_refused),
@@ -709,6 +711,7 @@
         .bist_pass              (bist_pass),
         .bist_cycles            (bist_cycles),
         .engine_busy            (engine_busy),
+        .unit_closed            (unit_closed),
         .result_index           (result_index),
         .result_word            (result_word)
     );
