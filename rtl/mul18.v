module mul18 (
    input             clk,
    input      [17:0] a,
    input      [17:0] b,
    output reg [35:0] p
);

// b is split into three digits of six bits, whose products are summed in the second stage
wire signed [17:0] a_signed = a;
wire signed [6:0] digit_low = {1'b0, b[5:0]};
wire signed [6:0] digit_mid = {1'b0, b[11:6]};
wire signed [5:0] digit_high = b[17:12];
wire signed [24:0] part_low = a_signed * digit_low;
wire signed [24:0] part_mid = a_signed * digit_mid;
wire signed [23:0] part_high = a_signed * digit_high;

reg [23:0] low_q;
reg [23:0] mid_q;
reg [23:0] high_q;

always @(posedge clk) begin
    low_q <= part_low[23:0];
    mid_q <= part_mid[23:0];
    high_q <= part_high;
end

always @(posedge clk) begin
    p <= {{12{low_q[23]}}, low_q} + {{6{mid_q[23]}}, mid_q, 6'd0} + {high_q, 12'd0};
end

endmodule
