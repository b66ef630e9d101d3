module boris #(
    parameter integer INTERVAL = 10,
    parameter integer RECORD_TIME = 2,
    parameter [6*8-1:0] FIELD_TIMES = 0,
    parameter [22*8-1:0] OP_TIMES = 0,
    parameter integer A_TIME = 0,
    parameter [3*8-1:0] UM_TIMES = 0,
    parameter [3*8-1:0] V_TIMES = 0,
    parameter [3*8-1:0] UN_TIMES = 0
) (
    input                 clk,
    input  [INTERVAL-1:0] phase,
    input  [6*18-1:0]     field,
    input  [3*18-1:0]     velocity,
    output [22*18-1:0]    op_a,
    output [22*18-1:0]    op_b,
    input  [22*36-1:0]    op_p,
    output [3*18-1:0]     velocity_new
);

// multiplies 0 to 2 are t^2, 3 p1, 4 p2, 5 r, 6 r2, 7 to 9 s, 10 to 15 um x t and 16 to 21 v x s. cross
// product k belongs to component k / 2, and is added for even k and subtracted for odd k. field holds
// bx by bz ex ey ez, each loaded at its FIELD_TIMES entry.

localparam OP_Q = 0;
localparam OP_P1 = 3;
localparam OP_P2 = 4;
localparam OP_R = 5;
localparam OP_R2 = 6;
localparam OP_S = 7;
localparam OP_C1 = 10;
localparam OP_C2 = 16;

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

function integer cross_first(input integer k);
    begin
        cross_first = (k % 2 == 0) ? (k / 2 + 1) % 3 : (k / 2 + 2) % 3;
    end
endfunction

function integer cross_second(input integer k);
    begin
        cross_second = (k % 2 == 0) ? (k / 2 + 2) % 3 : (k / 2 + 1) % 3;
    end
endfunction

// last cross product of a group that takes component c as first or second operand
function integer last_cross(input integer first_op, input integer c, input integer second);
    integer k;
    begin
        last_cross = 0;
        for (k = 0; k < 6; k = k + 1)
            if (((second != 0) ? cross_second(k) : cross_first(k)) == c)
                last_cross = larger(last_cross, op_time(first_op + k));
    end
endfunction

localparam Y0_TIME = A_TIME + 1;
localparam P1_TIME = op_time(OP_P1) + 3;
localparam H_TIME = op_time(OP_P2) + 3;
localparam R_TIME = op_time(OP_R) + 3;
localparam R2_TIME = op_time(OP_R2) + 3;
localparam A_COPIES = tap(op_time(OP_P2), A_TIME);
localparam Y0_COPIES = tap(op_time(OP_R), Y0_TIME);
localparam R2_COPIES = tap(larger(larger(op_time(OP_S), op_time(OP_S + 1)), op_time(OP_S + 2)), R2_TIME);

// reciprocal square root of a = 1 + t^2
wire [3*19-1:0] square_all;
reg [19:0] a;
reg [15:0] y0;
reg [15:0] p1;
reg [16:0] h;
reg [17:0] r;
reg [17:0] r2;
wire [20*(A_COPIES+1)-1:0] a_taps;
wire [16*(Y0_COPIES+1)-1:0] y0_taps;
wire [18*(R2_COPIES+1)-1:0] r2_taps;
wire [19:0] a_sum = 20'd65536 + {1'b0, square_all[0 +: 19]} + {1'b0, square_all[19 +: 19]} + {1'b0, square_all[38 +: 19]};
wire a_wide = a[19] | a[18];
wire [17:0] m = a_wide ? a[19:2] : a[17:0];
wire [5:0] k = m[17:12] - 6'd16;
wire [15:0] seed;
wire [18:0] h_diff = 19'd196608 - {2'd0, op_p[36*OP_P2 + 13 +: 17]};

rsqrt_table u_table (
    .k(k),
    .seed(seed)
);

always @(posedge clk) begin
    if (phase[A_TIME % INTERVAL])
        a <= a_sum;
    if (phase[Y0_TIME % INTERVAL])
        y0 <= a_wide ? {1'b0, seed[15:1]} : seed;
    if (phase[P1_TIME % INTERVAL])
        p1 <= op_p[36*OP_P1 + 16 +: 16];
    if (phase[H_TIME % INTERVAL])
        h <= h_diff[17:1];
    if (phase[R_TIME % INTERVAL])
        r <= op_p[36*OP_R + 16 +: 18];
    if (phase[R2_TIME % INTERVAL])
        r2 <= op_p[36*OP_R2 + 16 +: 18];
end

hold_chain #(.WIDTH(20), .COPIES(A_COPIES)) u_a (.clk(clk), .load(phase[A_TIME % INTERVAL]), .d(a), .taps(a_taps));
hold_chain #(.WIDTH(16), .COPIES(Y0_COPIES)) u_y0 (.clk(clk), .load(phase[Y0_TIME % INTERVAL]), .d(y0), .taps(y0_taps));
hold_chain #(.WIDTH(18), .COPIES(R2_COPIES)) u_r2 (.clk(clk), .load(phase[R2_TIME % INTERVAL]), .d(r2), .taps(r2_taps));

assign op_a[18*OP_P1 +: 18] = {2'd0, y0_taps[16*tap(op_time(OP_P1), Y0_TIME) +: 16]};
assign op_b[18*OP_P1 +: 18] = {2'd0, y0_taps[16*tap(op_time(OP_P1), Y0_TIME) +: 16]};
assign op_a[18*OP_P2 +: 18] = {1'b0, a_taps[20*A_COPIES + 3 +: 17]};
assign op_b[18*OP_P2 +: 18] = {2'd0, p1};
assign op_a[18*OP_R +: 18] = {2'd0, y0_taps[16*Y0_COPIES +: 16]};
assign op_b[18*OP_R +: 18] = {1'b0, h};
assign op_a[18*OP_R2 +: 18] = r;
assign op_b[18*OP_R2 +: 18] = r;

// per component
genvar c;
genvar j;

generate
    for (c = 0; c < 3; c = c + 1) begin : g_component
        localparam integer T_TIME = {24'd0, FIELD_TIMES[8*c +: 8]};
        localparam integer E_TIME = {24'd0, FIELD_TIMES[8*(c+3) +: 8]};
        localparam integer UM_TIME = {24'd0, UM_TIMES[8*c +: 8]};
        localparam integer V_TIME = {24'd0, V_TIMES[8*c +: 8]};
        localparam integer UN_TIME = {24'd0, UN_TIMES[8*c +: 8]};
        localparam S_TIME = op_time(OP_S + c) + 3;
        localparam T_LAST = larger(larger(op_time(OP_Q + c), op_time(OP_S + c)), last_cross(OP_C1, c, 1));
        localparam T_COPIES = tap(T_LAST, T_TIME);
        localparam E_COPIES = tap(UM_TIME, E_TIME);
        localparam U_COPIES = tap(UM_TIME, RECORD_TIME);
        localparam UM_COPIES = tap(larger(V_TIME, last_cross(OP_C1, c, 0)), UM_TIME);
        localparam UN_BASE_COPIES = tap(UN_TIME, UM_TIME);
        localparam S_COPIES = tap(last_cross(OP_C2, c, 1), S_TIME);
        localparam V_COPIES = tap(last_cross(OP_C2, c, 0), V_TIME);
        localparam SQUARE_TIME = op_time(OP_Q + c) + 3;
        localparam SQUARE_COPIES = tap(A_TIME, SQUARE_TIME);

        reg [18:0] square;
        reg [17:0] um;
        reg [17:0] un_base;
        reg [17:0] s;
        reg [17:0] v;
        reg [17:0] un;
        wire [18*(T_COPIES+1)-1:0] t_taps;
        wire [18*(E_COPIES+1)-1:0] e_taps;
        wire [18*(U_COPIES+1)-1:0] u_taps;
        wire [18*(UM_COPIES+1)-1:0] um_taps;
        wire [18*(UN_BASE_COPIES+1)-1:0] un_base_taps;
        wire [18*(S_COPIES+1)-1:0] s_taps;
        wire [18*(V_COPIES+1)-1:0] v_taps;
        wire [19*(SQUARE_COPIES+1)-1:0] square_taps;
        wire [17:0] e_now = e_taps[18*E_COPIES +: 18];
        wire [17:0] u_now = u_taps[18*U_COPIES +: 18];
        wire [17:0] um_v = um_taps[18*tap(V_TIME, UM_TIME) +: 18];
        wire [17:0] un_base_now = un_base_taps[18*UN_BASE_COPIES +: 18];
        wire [17:0] t_q = t_taps[18*tap(op_time(OP_Q + c), T_TIME) +: 18];
        wire [17:0] t_s = t_taps[18*tap(op_time(OP_S + c), T_TIME) +: 18];
        wire [2*18-1:0] rotate_now;
        wire [2*18-1:0] kick_now;

        hold_chain #(.WIDTH(18), .COPIES(T_COPIES)) u_t (.clk(clk), .load(phase[T_TIME % INTERVAL]), .d(field[18*c +: 18]), .taps(t_taps));
        hold_chain #(.WIDTH(18), .COPIES(E_COPIES)) u_e (.clk(clk), .load(phase[E_TIME % INTERVAL]), .d(field[18*(c+3) +: 18]), .taps(e_taps));
        hold_chain #(.WIDTH(18), .COPIES(U_COPIES)) u_u (.clk(clk), .load(phase[RECORD_TIME % INTERVAL]), .d(velocity[18*c +: 18]), .taps(u_taps));
        hold_chain #(.WIDTH(18), .COPIES(UM_COPIES)) u_um (.clk(clk), .load(phase[UM_TIME % INTERVAL]), .d(um), .taps(um_taps));
        hold_chain #(.WIDTH(18), .COPIES(UN_BASE_COPIES)) u_un_base (.clk(clk), .load(phase[UM_TIME % INTERVAL]), .d(un_base), .taps(un_base_taps));
        hold_chain #(.WIDTH(18), .COPIES(S_COPIES)) u_s (.clk(clk), .load(phase[S_TIME % INTERVAL]), .d(s), .taps(s_taps));
        hold_chain #(.WIDTH(19), .COPIES(SQUARE_COPIES)) u_square (.clk(clk), .load(phase[SQUARE_TIME % INTERVAL]), .d(square), .taps(square_taps));
        hold_chain #(.WIDTH(18), .COPIES(V_COPIES)) u_v (.clk(clk), .load(phase[V_TIME % INTERVAL]), .d(v), .taps(v_taps));

        always @(posedge clk) begin
            if (phase[SQUARE_TIME % INTERVAL])
                square <= op_p[36*(OP_Q+c) + 16 +: 19];
            if (phase[S_TIME % INTERVAL])
                s <= op_p[36*(OP_S+c) + 15 +: 18];
            if (phase[UM_TIME % INTERVAL]) begin
                um <= u_now + e_now;
                un_base <= u_now + {e_now[16:0], 1'b0};
            end
            if (phase[V_TIME % INTERVAL])
                v <= um_v + rotate_now[17:0] - rotate_now[35:18];
            if (phase[UN_TIME % INTERVAL])
                un <= un_base_now + kick_now[17:0] - kick_now[35:18];
        end

        assign op_a[18*(OP_Q+c) +: 18] = t_q;
        assign op_b[18*(OP_Q+c) +: 18] = t_q;
        assign op_a[18*(OP_S+c) +: 18] = r2_taps[18*tap(op_time(OP_S + c), R2_TIME) +: 18];
        assign op_b[18*(OP_S+c) +: 18] = t_s;
        assign square_all[19*c +: 19] = square_taps[19*SQUARE_COPIES +: 19];
        assign velocity_new[18*c +: 18] = un;

        // products 2c and 2c + 1 of um x t and v x s
        for (j = 0; j < 2; j = j + 1) begin : g_product
            localparam ROTATE_TIME = op_time(OP_C1 + 2 * c + j) + 3;
            localparam KICK_TIME = op_time(OP_C2 + 2 * c + j) + 3;
            localparam ROTATE_COPIES = tap(V_TIME, ROTATE_TIME);
            localparam KICK_COPIES = tap(UN_TIME, KICK_TIME);

            reg [17:0] rotate;
            reg [17:0] kick;
            wire [18*(ROTATE_COPIES+1)-1:0] rotate_taps;
            wire [18*(KICK_COPIES+1)-1:0] kick_taps;

            always @(posedge clk) begin
                if (phase[ROTATE_TIME % INTERVAL])
                    rotate <= op_p[36*(OP_C1+2*c+j) + 16 +: 18];
                if (phase[KICK_TIME % INTERVAL])
                    kick <= op_p[36*(OP_C2+2*c+j) + 16 +: 18];
            end

            hold_chain #(.WIDTH(18), .COPIES(ROTATE_COPIES)) u_rotate (.clk(clk), .load(phase[ROTATE_TIME % INTERVAL]), .d(rotate), .taps(rotate_taps));
            hold_chain #(.WIDTH(18), .COPIES(KICK_COPIES)) u_kick (.clk(clk), .load(phase[KICK_TIME % INTERVAL]), .d(kick), .taps(kick_taps));

            assign rotate_now[18*j +: 18] = rotate_taps[18*ROTATE_COPIES +: 18];
            assign kick_now[18*j +: 18] = kick_taps[18*KICK_COPIES +: 18];
        end

        // cross product operands that come from this component
        for (j = 0; j < 6; j = j + 1) begin : g_operand
            if (cross_first(j) == c) begin : g_first
                assign op_a[18*(OP_C1+j) +: 18] = um_taps[18*tap(op_time(OP_C1 + j), UM_TIME) +: 18];
                assign op_a[18*(OP_C2+j) +: 18] = v_taps[18*tap(op_time(OP_C2 + j), V_TIME) +: 18];
            end
            if (cross_second(j) == c) begin : g_second
                assign op_b[18*(OP_C1+j) +: 18] = t_taps[18*tap(op_time(OP_C1 + j), T_TIME) +: 18];
                assign op_b[18*(OP_C2+j) +: 18] = s_taps[18*tap(op_time(OP_C2 + j), S_TIME) +: 18];
            end
        end
    end
endgenerate

endmodule
