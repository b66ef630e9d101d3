module zigzag #(
    parameter integer INTERVAL = 10,
    parameter integer RECORD_TIME = 0,
    parameter integer UZ_TIME = 0,
    parameter integer MOVE_TIME = 0,
    parameter integer SPLIT_TIME = 0,
    parameter integer SEGMENT_TIME = 0,
    parameter [15*8-1:0] OP_TIMES = 0
) (
    input                 clk,
    input  [INTERVAL-1:0] phase,
    input  [17:0]         x,
    input  [17:0]         y,
    input  [17:0]         w,
    input  [17:0]         uz_new,
    input  [17:0]         x_new,
    input  [17:0]         y_new,
    output [15*18-1:0]    op_a,
    output [15*18-1:0]    op_b,
    input  [15*36-1:0]    op_p,
    output reg [7:0]      cell_first,
    output reg [7:0]      cell_second,
    output [16*10-1:0]    current
);

// multiply 0 is fz, then come fx and fy (1 to 4), jxh and jyh (5 to 8), zh (9 and 10) and z11 and z10
// (11 to 14), for segment 1 and then 2. the current of segment s holds jxl jxh jyl jyh z00 z01 z10 z11
// from bit 80 s.

localparam OP_FZ = 0;
localparam OP_F = 1;
localparam OP_J = 5;
localparam OP_ZH = 9;
localparam OP_Z = 11;

function integer tap(input integer use_time, input integer load_time);
    begin
        tap = (use_time - load_time - 1) / INTERVAL;
    end
endfunction

function integer larger(input integer first, input integer second);
    begin
        larger = (first > second) ? first : second;
    end
endfunction

function integer op_time(input integer op);
    begin
        op_time = {24'd0, OP_TIMES[8*op +: 8]};
    end
endfunction

function integer last_op_time(input integer first, input integer count);
    integer op;
    begin
        last_op_time = 0;
        for (op = first; op < first + count; op = op + 1)
            last_op_time = larger(last_op_time, op_time(op));
    end
endfunction

localparam FZ_TIME = op_time(OP_FZ) + 3;
localparam W_COPIES = tap(last_op_time(OP_FZ, OP_J - OP_FZ), RECORD_TIME);
localparam UZ_COPIES = tap(op_time(OP_FZ), UZ_TIME);
localparam POSITION_COPIES = tap(SEGMENT_TIME, RECORD_TIME);
localparam MOVE_COPIES = tap(SEGMENT_TIME, MOVE_TIME);
localparam FZ_COPIES = tap(larger(op_time(OP_ZH), op_time(OP_ZH + 1)) + 3, FZ_TIME);

wire [18*(W_COPIES+1)-1:0] w_taps;
wire [18*(UZ_COPIES+1)-1:0] uz_taps;
wire [36*(POSITION_COPIES+1)-1:0] position_taps;
wire [36*(MOVE_COPIES+1)-1:0] move_taps;
wire [10*(FZ_COPIES+1)-1:0] fz_taps;

hold_chain #(.WIDTH(18), .COPIES(W_COPIES)) u_w (.clk(clk), .load(phase[RECORD_TIME % INTERVAL]), .d(w), .taps(w_taps));
hold_chain #(.WIDTH(18), .COPIES(UZ_COPIES)) u_uz (.clk(clk), .load(phase[UZ_TIME % INTERVAL]), .d(uz_new), .taps(uz_taps));
hold_chain #(.WIDTH(36), .COPIES(POSITION_COPIES)) u_position (.clk(clk), .load(phase[RECORD_TIME % INTERVAL]), .d({y, x}), .taps(position_taps));
hold_chain #(.WIDTH(36), .COPIES(MOVE_COPIES)) u_move (.clk(clk), .load(phase[MOVE_TIME % INTERVAL]), .d({y_new, x_new}), .taps(move_taps));

// relay point
wire [35:0] start_split = position_taps[36*tap(SPLIT_TIME, RECORD_TIME) +: 36];
wire [35:0] end_split = move_taps[36*tap(SPLIT_TIME, MOVE_TIME) +: 36];
wire [35:0] start_segment = position_taps[36*POSITION_COPIES +: 36];
wire [35:0] end_segment = move_taps[36*MOVE_COPIES +: 36];
wire [35:0] relay;

genvar a;

generate
    for (a = 0; a < 2; a = a + 1) begin : g_axis
        wire [17:0] from = start_split[18*a +: 18];
        wire [17:0] to = end_split[18*a +: 18];
        wire [18:0] mid = {1'b0, from} + {1'b0, to};
        wire [3:0] cell_from = from[17:14];
        wire [3:0] cell_to = to[17:14];
        wire [3:0] cell_high = (cell_to > cell_from) ? cell_to : cell_from;
        reg [17:0] relay_q;

        always @(posedge clk) begin
            if (phase[SPLIT_TIME % INTERVAL])
                relay_q <= (cell_from == cell_to) ? mid[18:1] : {cell_high, 14'd0};
        end

        assign relay[18*a +: 18] = relay_q;
    end
endgenerate

// segments, deltas and centres of x and y for each
wire [17:0] relay_x = relay[17:0];
wire [17:0] relay_y = relay[35:18];
wire [17:0] x_start = start_segment[17:0];
wire [17:0] y_start = start_segment[35:18];
wire [17:0] x_end = end_segment[17:0];
wire [17:0] y_end = end_segment[35:18];
wire [14:0] centre_x1 = x_start[14:0] + relay_x[14:0];
wire [14:0] centre_y1 = y_start[14:0] + relay_y[14:0];
wire [14:0] centre_x2 = relay_x[14:0] + x_end[14:0];
wire [14:0] centre_y2 = relay_y[14:0] + y_end[14:0];
wire [4*18-1:0] delta = {y_end - relay_y, x_end - relay_x, relay_y - y_start, relay_x - x_start};
wire [4*14-1:0] centre = {centre_y2[14:1], centre_x2[14:1], centre_y1[14:1], centre_x1[14:1]};

always @(posedge clk) begin
    if (phase[SEGMENT_TIME % INTERVAL]) begin
        cell_first <= {y_start[17:14], x_start[17:14]};
        cell_second <= {y_end[17:14], x_end[17:14]};
    end
end

// flux of q w vz, shared by both segments
reg [9:0] fz;

always @(posedge clk) begin
    if (phase[FZ_TIME % INTERVAL])
        fz <= op_p[36*OP_FZ + 24 +: 10];
end

hold_chain #(.WIDTH(10), .COPIES(FZ_COPIES)) u_fz (.clk(clk), .load(phase[FZ_TIME % INTERVAL]), .d(fz), .taps(fz_taps));

assign op_a[18*OP_FZ +: 18] = w_taps[18*tap(op_time(OP_FZ), RECORD_TIME) +: 18];
assign op_b[18*OP_FZ +: 18] = uz_taps[18*UZ_COPIES +: 18];

// per segment
genvar s;
genvar d;

generate
    for (s = 0; s < 2; s = s + 1) begin : g_segment
        localparam ZH_OP = OP_ZH + s;
        localparam Z11_OP = OP_Z + 2 * s;
        localparam Z10_OP = OP_Z + 2 * s + 1;
        localparam ZH_TIME = op_time(ZH_OP) + 3;
        localparam Z11_TIME = op_time(Z11_OP) + 3;
        localparam Z10_TIME = op_time(Z10_OP) + 3;
        localparam WX_COPIES = tap(larger(larger(op_time(OP_J + 2 * s + 1), op_time(Z11_OP)), op_time(Z10_OP)), SEGMENT_TIME);
        localparam WY_COPIES = tap(larger(op_time(OP_J + 2 * s), op_time(ZH_OP)), SEGMENT_TIME);
        localparam ZH_COPIES = tap(larger(op_time(Z11_OP), op_time(Z10_OP)) + 3, ZH_TIME);

        wire [14*(WX_COPIES+1)-1:0] wx_taps;
        wire [14*(WY_COPIES+1)-1:0] wy_taps;
        wire [20*(ZH_COPIES+1)-1:0] zh_taps;
        wire [17:0] wx_jy = {4'd0, wx_taps[14*tap(op_time(OP_J + 2 * s + 1), SEGMENT_TIME) +: 14]};
        wire [17:0] wx_z11 = {4'd0, wx_taps[14*tap(op_time(Z11_OP), SEGMENT_TIME) +: 14]};
        wire [17:0] wx_z10 = {4'd0, wx_taps[14*tap(op_time(Z10_OP), SEGMENT_TIME) +: 14]};
        wire [17:0] wy_jx = {4'd0, wy_taps[14*tap(op_time(OP_J + 2 * s), SEGMENT_TIME) +: 14]};
        wire [17:0] wy_zh = {4'd0, wy_taps[14*tap(op_time(ZH_OP), SEGMENT_TIME) +: 14]};
        wire [9:0] fz_zh = fz_taps[10*tap(op_time(ZH_OP), FZ_TIME) +: 10];
        wire [9:0] fz_zl = fz_taps[10*tap(ZH_TIME, FZ_TIME) +: 10];
        wire [9:0] zh_product = op_p[36*ZH_OP + 14 +: 10];
        wire [19:0] zh_z11 = zh_taps[20*tap(op_time(Z11_OP), ZH_TIME) +: 20];
        wire [19:0] zh_z10 = zh_taps[20*tap(op_time(Z10_OP), ZH_TIME) +: 20];
        wire [19:0] zh_z01 = zh_taps[20*tap(Z11_TIME, ZH_TIME) +: 20];
        wire [19:0] zh_z00 = zh_taps[20*tap(Z10_TIME, ZH_TIME) +: 20];
        wire [9:0] z11_product = op_p[36*Z11_OP + 14 +: 10];
        wire [9:0] z10_product = op_p[36*Z10_OP + 14 +: 10];
        reg [13:0] wx;
        reg [13:0] wy;
        reg [9:0] zh;
        reg [9:0] zl;
        reg [9:0] z11;
        reg [9:0] z01;
        reg [9:0] z10;
        reg [9:0] z00;

        always @(posedge clk) begin
            if (phase[SEGMENT_TIME % INTERVAL]) begin
                wx <= centre[14*(2*s) +: 14];
                wy <= centre[14*(2*s+1) +: 14];
            end
            if (phase[ZH_TIME % INTERVAL]) begin
                zh <= zh_product;
                zl <= fz_zl - zh_product;
            end
            if (phase[Z11_TIME % INTERVAL]) begin
                z11 <= z11_product;
                z01 <= zh_z01[9:0] - z11_product;
            end
            if (phase[Z10_TIME % INTERVAL]) begin
                z10 <= z10_product;
                z00 <= zh_z00[19:10] - z10_product;
            end
        end

        hold_chain #(.WIDTH(14), .COPIES(WX_COPIES)) u_wx (.clk(clk), .load(phase[SEGMENT_TIME % INTERVAL]), .d(wx), .taps(wx_taps));
        hold_chain #(.WIDTH(14), .COPIES(WY_COPIES)) u_wy (.clk(clk), .load(phase[SEGMENT_TIME % INTERVAL]), .d(wy), .taps(wy_taps));
        hold_chain #(.WIDTH(20), .COPIES(ZH_COPIES)) u_zh (.clk(clk), .load(phase[ZH_TIME % INTERVAL]), .d({zl, zh}), .taps(zh_taps));

        assign op_a[18*ZH_OP +: 18] = {{8{fz_zh[9]}}, fz_zh};
        assign op_b[18*ZH_OP +: 18] = wy_zh;
        assign op_a[18*Z11_OP +: 18] = {{8{zh_z11[9]}}, zh_z11[9:0]};
        assign op_b[18*Z11_OP +: 18] = wx_z11;
        assign op_a[18*Z10_OP +: 18] = {{8{zh_z10[19]}}, zh_z10[19:10]};
        assign op_b[18*Z10_OP +: 18] = wx_z10;

        assign current[80*s + 40 +: 40] = {z11, z10, z01, z00};

        // fx with jxh along x (d = 0) and fy with jyh along y (d = 1)
        for (d = 0; d < 2; d = d + 1) begin : g_direction
            localparam F_OP = OP_F + 2 * s + d;
            localparam J_OP = OP_J + 2 * s + d;
            localparam F_TIME = op_time(F_OP) + 3;
            localparam J_TIME = op_time(J_OP) + 3;
            localparam DELTA_COPIES = tap(op_time(F_OP), SEGMENT_TIME);
            localparam F_COPIES = tap(J_TIME, F_TIME);

            wire [18*(DELTA_COPIES+1)-1:0] delta_taps;
            wire [10*(F_COPIES+1)-1:0] f_taps;
            wire [9:0] f_j = f_taps[10*tap(op_time(J_OP), F_TIME) +: 10];
            wire [9:0] f_low = f_taps[10*F_COPIES +: 10];
            wire [9:0] j_product = op_p[36*J_OP + 14 +: 10];
            reg [17:0] delta_q;
            reg [9:0] f;
            reg [9:0] high;
            reg [9:0] low;

            always @(posedge clk) begin
                if (phase[SEGMENT_TIME % INTERVAL])
                    delta_q <= delta[18*(2*s+d) +: 18];
                if (phase[F_TIME % INTERVAL])
                    f <= op_p[36*F_OP + 23 +: 10];
                if (phase[J_TIME % INTERVAL]) begin
                    high <= j_product;
                    low <= f_low - j_product;
                end
            end

            hold_chain #(.WIDTH(18), .COPIES(DELTA_COPIES)) u_delta (.clk(clk), .load(phase[SEGMENT_TIME % INTERVAL]), .d(delta_q), .taps(delta_taps));
            hold_chain #(.WIDTH(10), .COPIES(F_COPIES)) u_f (.clk(clk), .load(phase[F_TIME % INTERVAL]), .d(f), .taps(f_taps));

            assign op_a[18*F_OP +: 18] = w_taps[18*tap(op_time(F_OP), RECORD_TIME) +: 18];
            assign op_b[18*F_OP +: 18] = delta_taps[18*DELTA_COPIES +: 18];
            assign op_a[18*J_OP +: 18] = {{8{f_j[9]}}, f_j};
            assign op_b[18*J_OP +: 18] = (d == 0) ? wy_jx : wx_jy;

            assign current[80*s + 20*d +: 20] = {high, low};
        end
    end
endgenerate

endmodule
