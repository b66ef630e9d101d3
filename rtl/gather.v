module gather #(
    parameter integer INTERVAL = 10,
    parameter integer FIELD_TIME = 4,
    parameter integer RECORD_TIME = 2,
    parameter [18*8-1:0] OP_TIMES = 0
) (
    input            clk,
    input  [INTERVAL-1:0] phase,
    input  [107:0]   f_rdata,
    input  [13:0]    frac_x,
    input  [13:0]    frac_y,
    output [18*18-1:0] op_a,
    output [18*18-1:0] op_b,
    input  [18*36-1:0] op_p,
    output [6*18-1:0] field
);

// components go in the order bx by bz ex ey ez, so that t is ready first. multiplies 0 to 5 are d0 * fx,
// 6 to 11 d1 * fx and 12 to 17 d2 * fy. nodes (i, j), (i + 1, j), (i, j + 1) and (i + 1, j + 1) arrive one a
// cycle from FIELD_TIME + 2.

localparam N00_TIME = FIELD_TIME + 2;
localparam D0_TIME = FIELD_TIME + 3;
localparam N01_TIME = FIELD_TIME + 4;
localparam D1_TIME = FIELD_TIME + 5;

function integer tap(input integer use_time, input integer load_time);
    begin
        tap = (use_time - load_time - 1) / INTERVAL;
    end
endfunction

function integer op_time(input integer op);
    begin
        op_time = {24'd0, OP_TIMES[8*op +: 8]};
    end
endfunction

function integer last_op_time(input integer first);
    integer c;
    begin
        last_op_time = 0;
        for (c = 0; c < 6; c = c + 1)
            if (op_time(first + c) > last_op_time)
                last_op_time = op_time(first + c);
    end
endfunction

// fractions, shared by the components
localparam FX_COPIES = tap((last_op_time(0) > last_op_time(6)) ? last_op_time(0) : last_op_time(6), RECORD_TIME);
localparam FY_COPIES = tap(last_op_time(12), RECORD_TIME);

wire [14*(FX_COPIES+1)-1:0] fx_taps;
wire [14*(FY_COPIES+1)-1:0] fy_taps;

hold_chain #(
    .WIDTH(14),
    .COPIES(FX_COPIES)
) u_fx (
    .clk(clk),
    .load(phase[RECORD_TIME % INTERVAL]),
    .d(frac_x),
    .taps(fx_taps)
);

hold_chain #(
    .WIDTH(14),
    .COPIES(FY_COPIES)
) u_fy (
    .clk(clk),
    .load(phase[RECORD_TIME % INTERVAL]),
    .d(frac_y),
    .taps(fy_taps)
);

genvar c;

generate
    for (c = 0; c < 6; c = c + 1) begin : g_component
        localparam LOW = (c < 3) ? 54 + 18 * c : 18 * (c - 3);
        localparam T1 = op_time(c);
        localparam T2 = op_time(6 + c);
        localparam T3 = op_time(12 + c);
        localparam A0_TIME = T1 + 3;
        localparam A1_TIME = T2 + 3;
        localparam CP_TIME = T3 + 3;
        localparam N00_COPIES = tap(A0_TIME, N00_TIME);
        localparam N01_COPIES = tap(A1_TIME, N01_TIME);
        localparam D0_COPIES = tap(T1, D0_TIME);
        localparam D1_COPIES = tap(T2, D1_TIME);
        localparam A0_COPIES = tap(CP_TIME, A0_TIME);
        localparam A1_COPIES = tap(T3, A1_TIME);

        wire [17:0] node = f_rdata[LOW +: 18];
        reg [17:0] n00;
        reg [17:0] n01;
        reg [17:0] d0;
        reg [17:0] d1;
        reg [17:0] a0;
        reg [17:0] a1;
        reg [17:0] cp;
        wire [18*(N00_COPIES+1)-1:0] n00_taps;
        wire [18*(N01_COPIES+1)-1:0] n01_taps;
        wire [18*(D0_COPIES+1)-1:0] d0_taps;
        wire [18*(D1_COPIES+1)-1:0] d1_taps;
        wire [18*(A0_COPIES+1)-1:0] a0_taps;
        wire [18*(A1_COPIES+1)-1:0] a1_taps;
        wire [17:0] n00_a0 = n00_taps[18*N00_COPIES +: 18];
        wire [17:0] n01_a1 = n01_taps[18*N01_COPIES +: 18];
        wire [17:0] a0_d2 = a0_taps[18*tap(T3, A0_TIME) +: 18];
        wire [17:0] a0_cp = a0_taps[18*A0_COPIES +: 18];
        wire [17:0] a1_d2 = a1_taps[18*A1_COPIES +: 18];
        wire [18:0] diff0 = {node[17], node} - {n00[17], n00};
        wire [18:0] diff1 = {node[17], node} - {n01[17], n01};
        wire [18:0] diff2 = {a1_d2[17], a1_d2} - {a0_d2[17], a0_d2};

        always @(posedge clk) begin
            if (phase[N00_TIME % INTERVAL])
                n00 <= node;
            if (phase[D0_TIME % INTERVAL])
                d0 <= diff0[18:1];
            if (phase[N01_TIME % INTERVAL])
                n01 <= node;
            if (phase[D1_TIME % INTERVAL])
                d1 <= diff1[18:1];
            if (phase[A0_TIME % INTERVAL])
                a0 <= n00_a0 + op_p[36*c + 13 +: 18];
            if (phase[A1_TIME % INTERVAL])
                a1 <= n01_a1 + op_p[36*(6+c) + 13 +: 18];
            if (phase[CP_TIME % INTERVAL])
                cp <= a0_cp + op_p[36*(12+c) + 13 +: 18];
        end

        hold_chain #(.WIDTH(18), .COPIES(N00_COPIES)) u_n00 (.clk(clk), .load(phase[N00_TIME % INTERVAL]), .d(n00), .taps(n00_taps));
        hold_chain #(.WIDTH(18), .COPIES(N01_COPIES)) u_n01 (.clk(clk), .load(phase[N01_TIME % INTERVAL]), .d(n01), .taps(n01_taps));
        hold_chain #(.WIDTH(18), .COPIES(D0_COPIES)) u_d0 (.clk(clk), .load(phase[D0_TIME % INTERVAL]), .d(d0), .taps(d0_taps));
        hold_chain #(.WIDTH(18), .COPIES(D1_COPIES)) u_d1 (.clk(clk), .load(phase[D1_TIME % INTERVAL]), .d(d1), .taps(d1_taps));
        hold_chain #(.WIDTH(18), .COPIES(A0_COPIES)) u_a0 (.clk(clk), .load(phase[A0_TIME % INTERVAL]), .d(a0), .taps(a0_taps));
        hold_chain #(.WIDTH(18), .COPIES(A1_COPIES)) u_a1 (.clk(clk), .load(phase[A1_TIME % INTERVAL]), .d(a1), .taps(a1_taps));

        // operands
        assign op_a[18*c +: 18] = d0_taps[18*D0_COPIES +: 18];
        assign op_b[18*c +: 18] = {4'd0, fx_taps[14*tap(T1, RECORD_TIME) +: 14]};
        assign op_a[18*(6+c) +: 18] = d1_taps[18*D1_COPIES +: 18];
        assign op_b[18*(6+c) +: 18] = {4'd0, fx_taps[14*tap(T2, RECORD_TIME) +: 14]};
        assign op_a[18*(12+c) +: 18] = diff2[18:1];
        assign op_b[18*(12+c) +: 18] = {4'd0, fy_taps[14*tap(T3, RECORD_TIME) +: 14]};

        assign field[18*c +: 18] = cp;
    end
endgenerate

endmodule
