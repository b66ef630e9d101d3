module mover #(
    parameter integer INTERVAL = 10,
    parameter integer RECORD_TIME = 0,
    parameter [3*8-1:0] UN_TIMES = 0,
    parameter integer MOVE_TIME = 0,
    parameter integer WRITE_TIME = 0
) (
    input                 clk,
    input  [INTERVAL-1:0] phase,
    input  [127:0]        record,
    input  [3*18-1:0]     velocity_new,
    output reg [17:0]     x_new,
    output reg [17:0]     y_new,
    output reg            pushed,
    output [127:0]        record_new
);

localparam WRITE_LOAD = WRITE_TIME - 1;

function integer tap(input integer use_time, input integer load_time);
    begin
        tap = (use_time - load_time - 1) / INTERVAL;
    end
endfunction

localparam RECORD_COPIES = tap(WRITE_TIME, RECORD_TIME);
localparam MOVE_COPIES = tap(WRITE_LOAD, MOVE_TIME);

wire [128*(RECORD_COPIES+1)-1:0] record_taps;
wire [37*(MOVE_COPIES+1)-1:0] move_taps;
wire [127:0] record_move = record_taps[128*tap(MOVE_TIME, RECORD_TIME) +: 128];
wire [127:0] record_load = record_taps[128*tap(WRITE_LOAD, RECORD_TIME) +: 128];
wire [127:0] record_write = record_taps[128*RECORD_COPIES +: 128];

hold_chain #(
    .WIDTH(128),
    .COPIES(RECORD_COPIES)
) u_record (
    .clk(clk),
    .load(phase[RECORD_TIME % INTERVAL]),
    .d(record),
    .taps(record_taps)
);

hold_chain #(
    .WIDTH(37),
    .COPIES(MOVE_COPIES)
) u_move (
    .clk(clk),
    .load(phase[MOVE_TIME % INTERVAL]),
    .d({pushed, y_new, x_new}),
    .taps(move_taps)
);

// new velocity, per component
wire [3*18-1:0] velocity_move;
wire [3*18-1:0] velocity_write;

genvar c;

generate
    for (c = 0; c < 3; c = c + 1) begin : g_velocity
        localparam integer UN_TIME = {24'd0, UN_TIMES[8*c +: 8]};
        localparam UN_COPIES = tap(WRITE_LOAD, UN_TIME);

        wire [18*(UN_COPIES+1)-1:0] un_taps;

        hold_chain #(
            .WIDTH(18),
            .COPIES(UN_COPIES)
        ) u_un (
            .clk(clk),
            .load(phase[UN_TIME % INTERVAL]),
            .d(velocity_new[18*c +: 18]),
            .taps(un_taps)
        );

        assign velocity_move[18*c +: 18] = un_taps[18*tap(MOVE_TIME, UN_TIME) +: 18];
        assign velocity_write[18*c +: 18] = un_taps[18*UN_COPIES +: 18];
    end
endgenerate

// position update on 19-bit values, and the limits of a pushed particle
wire [17:0] x = record_move[17:0];
wire [17:0] y = record_move[35:18];
wire [17:0] ux = velocity_move[17:0];
wire [17:0] uy = velocity_move[35:18];
wire [17:0] uz = velocity_move[53:36];
wire [18:0] x_sum = {1'b0, x} + {ux[17], ux};
wire [18:0] y_sum = {1'b0, y} + {uy[17], uy};
wire start_inside = (x[17:14] != 4'd15) & (y[17:14] != 4'd15);
wire end_inside = ~x_sum[18] & (x_sum[17:14] != 4'd15) & ~y_sum[18] & (y_sum[17:14] != 4'd15);
wire ux_small = (ux[17:14] == 4'b0000) | (ux[17:14] == 4'b1111);
wire uy_small = (uy[17:14] == 4'b0000) | (uy[17:14] == 4'b1111);
wire uz_small = (uz[17:14] == 4'b0000) | (uz[17:14] == 4'b1111);

always @(posedge clk) begin
    if (phase[MOVE_TIME % INTERVAL]) begin
        x_new <= x_sum[17:0];
        y_new <= y_sum[17:0];
        pushed <= start_inside & end_inside & ux_small & uy_small & uz_small;
    end
end

// write-back record, whose w, id and flags come straight from the record register
wire [36:0] move_write = move_taps[37*MOVE_COPIES +: 37];
reg error_q;
reg [89:0] motion_q;

always @(posedge clk) begin
    if (phase[WRITE_LOAD % INTERVAL]) begin
        error_q <= record_load[127] | ~move_write[36];
        motion_q <= move_write[36] ? {velocity_write, move_write[35:0]} : record_load[89:0];
    end
end

assign record_new = {error_q, record_write[126:90], motion_q};

endmodule
