module deposit #(
    parameter integer INTERVAL = 10,
    parameter integer DEPOSIT_TIME = 0,
    parameter integer CELL_TIME = 0,
    parameter [16*8-1:0] CURRENT_TIMES = 0
) (
    input                 clk,
    input                 rst_n,
    input  [INTERVAL-1:0] phase,
    input                 start,
    input  [7:0]          cell_first,
    input  [7:0]          cell_second,
    input  [16*10-1:0]    current,
    output [3:0]          b_ren,
    output [23:0]         b_raddr,
    input  [255:0]        b_rdata,
    output [3:0]          b_wen,
    output [23:0]         b_waddr,
    output [255:0]        b_wdata
);

// segment 1 reads the four banks at DEPOSIT_TIME and segment 2 one cycle later. each adds in the cycle
// its read data arrives and writes in the next, four cycles from read to write. where both segments update
// one node, segment 2 takes the sum of segment 1 instead of the bank's data. this assumes that segments of
// different particles are at least five cycles apart, which holds because INTERVAL is 10 or more.

localparam READ_TIME = DEPOSIT_TIME;
localparam ADD_TIME = DEPOSIT_TIME + 2;

function integer tap(input integer use_time, input integer load_time);
    begin
        tap = (use_time - load_time - 1) / INTERVAL;
    end
endfunction

// word address of the node of a cell's group that lies in bank 2 py + px
function [5:0] bank_address(input [7:0] cell_index, input integer bank);
    reg [2:0] column;
    reg [2:0] row;
    begin
        column = cell_index[3:1] + {2'd0, cell_index[0] & (bank % 2 == 0)};
        row = cell_index[7:5] + {2'd0, cell_index[4] & (bank / 2 == 0)};
        bank_address = {row, column};
    end
endfunction

localparam CELL_COPIES = tap(ADD_TIME + 1, CELL_TIME);

wire [16*(CELL_COPIES+1)-1:0] cell_taps;

hold_chain #(
    .WIDTH(16),
    .COPIES(CELL_COPIES)
) u_cell (
    .clk(clk),
    .load(phase[CELL_TIME % INTERVAL]),
    .d({cell_second, cell_first}),
    .taps(cell_taps)
);

wire [7:0] cell_read1 = cell_taps[16*tap(READ_TIME - 1, CELL_TIME) +: 8];
wire [7:0] cell_read2 = cell_taps[16*tap(READ_TIME, CELL_TIME) + 8 +: 8];
wire [7:0] cell_select1 = cell_taps[16*tap(ADD_TIME - 1, CELL_TIME) +: 8];
wire [7:0] cell_select2 = cell_taps[16*tap(ADD_TIME, CELL_TIME) + 8 +: 8];
wire [15:0] cell_add1 = cell_taps[16*tap(ADD_TIME, CELL_TIME) +: 16];
wire [7:0] cell_add2 = cell_taps[16*CELL_COPIES + 8 +: 8];

// segment currents, taken one cycle before their add
wire [8*10-1:0] current_first;
wire [8*10-1:0] current_second;

genvar s;
genvar k;

generate
    for (s = 0; s < 2; s = s + 1) begin : g_segment
        for (k = 0; k < 8; k = k + 1) begin : g_value
            localparam integer LOAD_TIME = {24'd0, CURRENT_TIMES[8*(8*s+k) +: 8]};
            localparam COPIES = tap(ADD_TIME - 1 + s, LOAD_TIME);

            wire [10*(COPIES+1)-1:0] value_taps;

            hold_chain #(
                .WIDTH(10),
                .COPIES(COPIES)
            ) u_value (
                .clk(clk),
                .load(phase[LOAD_TIME % INTERVAL]),
                .d(current[10*(8*s+k) +: 10]),
                .taps(value_taps)
            );

            if (s == 0) begin : g_first
                assign current_first[10*k +: 10] = value_taps[10*COPIES +: 10];
            end else begin : g_second
                assign current_second[10*k +: 10] = value_taps[10*COPIES +: 10];
            end
        end
    end
endgenerate

// control
reg [3:0] stage;
reg read_q;
reg write_q;

always @(posedge clk) begin
    if (!rst_n) begin
        stage <= 4'd0;
        read_q <= 1'b0;
        write_q <= 1'b0;
    end else begin
        stage <= {stage[2:0], start};
        read_q <= start | stage[0];
        write_q <= stage[2] | stage[3];
    end
end

assign b_ren = {4{read_q}};
assign b_wen = {4{write_q}};

// banks
wire first_read = phase[(READ_TIME - 1) % INTERVAL];
wire first_select = phase[(ADD_TIME - 1) % INTERVAL];
wire first_add = phase[ADD_TIME % INTERVAL];

genvar b;

generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
        localparam [1:0] BANK = b;

        reg [5:0] raddr_q;
        reg [5:0] waddr_q;
        reg [29:0] add_q;
        reg forward_q;
        reg [62:0] sum_q;
        wire [7:0] cell_select = first_select ? cell_select1 : cell_select2;
        wire [8*10-1:0] values = first_select ? current_first : current_second;
        wire node_x = BANK[0] ^ cell_select[0];
        wire node_y = BANK[1] ^ cell_select[4];
        wire [9:0] jxl = values[0 +: 10];
        wire [9:0] jxh = values[10 +: 10];
        wire [9:0] jyl = values[20 +: 10];
        wire [9:0] jyh = values[30 +: 10];
        wire [9:0] z00 = values[40 +: 10];
        wire [9:0] z01 = values[50 +: 10];
        wire [9:0] z10 = values[60 +: 10];
        wire [9:0] z11 = values[70 +: 10];
        wire [9:0] add_x = node_x ? 10'd0 : (node_y ? jxh : jxl);
        wire [9:0] add_y = node_y ? 10'd0 : (node_x ? jyh : jyl);
        wire [9:0] add_z = node_y ? (node_x ? z11 : z01) : (node_x ? z10 : z00);
        wire [62:0] base = forward_q ? sum_q : b_rdata[64*b +: 63];
        wire [9:0] add_jx = add_q[9:0];
        wire [9:0] add_jy = add_q[19:10];
        wire [9:0] add_jz = add_q[29:20];

        always @(posedge clk) begin
            raddr_q <= first_read ? bank_address(cell_read1, b) : bank_address(cell_read2, b);
            add_q <= {add_z, add_y, add_x};
            forward_q <= first_add & (bank_address(cell_add1[7:0], b) == bank_address(cell_add1[15:8], b));
            waddr_q <= first_add ? bank_address(cell_add1[7:0], b) : bank_address(cell_add2, b);
            sum_q[20:0] <= base[20:0] + {{11{add_jx[9]}}, add_jx};
            sum_q[41:21] <= base[41:21] + {{11{add_jy[9]}}, add_jy};
            sum_q[62:42] <= base[62:42] + {{11{add_jz[9]}}, add_jz};
        end

        assign b_raddr[6*b +: 6] = raddr_q;
        assign b_waddr[6*b +: 6] = waddr_q;
        assign b_wdata[64*b +: 64] = {1'b0, sum_q};
    end
endgenerate

endmodule
