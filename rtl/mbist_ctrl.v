module mbist_ctrl (
    input clk,
    input rst_n,
    input bist_start,
    input [2:0] bist_sel,
    output reg bist_done,
    output reg bist_pass,
    output reg [7:0] bist_fail_addr,
    output reg bist_mode,
    output reg [6:0] bist_ce,
    output reg bist_we,
    output reg [7:0] bist_addr,
    output reg bist_data,
    input [6:0] bist_fail
);

reg start_q;
reg [2:0] sel_q;
reg sequencing;
reg [2:0] macro;
reg [2:0] element;
reg [7:0] address;
reg [7:0] remaining;
reg phase;
reg [2:0] drain_count;
reg [7:0] addr_d1;
reg [7:0] addr_d2;
reg [7:0] addr_d3;
reg [7:0] addr_d4;
reg [6:0] pass;
reg [55:0] fail_addr;
wire two_ops;
wire descending;
wire op_write;
wire op_data;
wire [7:0] last_address;
wire word_end;
wire element_end;
wire macro_end;
wire [2:0] next_element;
wire next_descending;
integer m;

// pin registers
always @(posedge clk) begin
    if (!rst_n) begin
        start_q <= 1'b0;
        sel_q <= 3'd0;
    end else begin
        start_q <= bist_start;
        sel_q <= bist_sel;
    end
end

// march c-: w0, up(r0 w1), up(r1 w0), down(r0 w1), down(r1 w0), r0
assign two_ops = (element != 3'd0) && (element != 3'd5);
assign descending = (element == 3'd3) || (element == 3'd4);
assign op_write = (element == 3'd0) || (two_ops && phase);
assign op_data = (element == 3'd1 || element == 3'd3) ? phase : (element == 3'd2 || element == 3'd4) ? ~phase : 1'b0;
assign last_address = (macro < 3'd3) ? 8'd255 : 8'd63;
assign word_end = !two_ops || phase;
assign element_end = word_end && (remaining == 8'd0);
assign macro_end = element_end && (element == 3'd5);
assign next_element = (element == 3'd5) ? 3'd0 : element + 3'd1;
assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);

// sequencer
always @(posedge clk) begin
    if (!rst_n) begin
        sequencing <= 1'b0;
        drain_count <= 3'd0;
        bist_mode <= 1'b0;
        bist_done <= 1'b0;
        bist_ce <= 7'd0;
        macro <= 3'd0;
        element <= 3'd0;
        address <= 8'd0;
        remaining <= 8'd255;
        phase <= 1'b0;
    end else if (start_q) begin
        sequencing <= 1'b1;
        drain_count <= 3'd0;
        bist_mode <= 1'b1;
        bist_done <= 1'b0;
        bist_ce <= 7'd0;
        macro <= 3'd0;
        element <= 3'd0;
        address <= 8'd0;
        remaining <= 8'd255;
        phase <= 1'b0;
    end else if (sequencing) begin
        bist_ce <= 7'd1 << macro;
        if (two_ops)
            phase <= ~phase;
        if (word_end) begin
            if (element_end) begin
                element <= next_element;
                address <= next_descending ? last_address : 8'd0;
                remaining <= last_address;
                if (macro_end) begin
                    macro <= macro + 3'd1;
                    remaining <= (macro < 3'd2) ? 8'd255 : 8'd63;
                    if (macro == 3'd6) begin
                        sequencing <= 1'b0;
                        drain_count <= 3'd6;
                    end
                end
            end else begin
                remaining <= remaining - 8'd1;
                if (descending)
                    address <= address - 8'd1;
                else
                    address <= address + 8'd1;
            end
        end
    end else begin
        bist_ce <= 7'd0;
        if (drain_count != 3'd0)
            drain_count <= drain_count - 3'd1;
        if (drain_count == 3'd1) begin
            bist_mode <= 1'b0;
            bist_done <= 1'b1;
        end
    end
end

always @(posedge clk) begin
    bist_we <= op_write;
    bist_addr <= address;
    bist_data <= op_data;
end

// the collar reports a mismatch four cycles after the read leaves here
always @(posedge clk) begin
    addr_d1 <= bist_addr;
    addr_d2 <= addr_d1;
    addr_d3 <= addr_d2;
    addr_d4 <= addr_d3;
end

// results, first failing read of each macro
always @(posedge clk) begin
    if (!rst_n) begin
        pass <= 7'd0;
        fail_addr <= 56'd0;
    end else if (start_q) begin
        pass <= 7'h7f;
        fail_addr <= 56'd0;
    end else begin
        for (m = 0; m < 7; m = m + 1) begin
            if (bist_fail[m] && pass[m]) begin
                pass[m] <= 1'b0;
                fail_addr[8*m +: 8] <= addr_d4;
            end
        end
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        bist_pass <= 1'b0;
        bist_fail_addr <= 8'd0;
    end else begin
        case (sel_q)
            3'd0: bist_pass <= pass[0];
            3'd1: bist_pass <= pass[1];
            3'd2: bist_pass <= pass[2];
            3'd3: bist_pass <= pass[3];
            3'd4: bist_pass <= pass[4];
            3'd5: bist_pass <= pass[5];
            3'd6: bist_pass <= pass[6];
            default: bist_pass <= 1'b0;
        endcase
        case (sel_q)
            3'd0: bist_fail_addr <= fail_addr[7:0];
            3'd1: bist_fail_addr <= fail_addr[15:8];
            3'd2: bist_fail_addr <= fail_addr[23:16];
            3'd3: bist_fail_addr <= fail_addr[31:24];
            3'd4: bist_fail_addr <= fail_addr[39:32];
            3'd5: bist_fail_addr <= fail_addr[47:40];
            3'd6: bist_fail_addr <= fail_addr[55:48];
            default: bist_fail_addr <= 8'd0;
        endcase
    end
end

endmodule
