module push_pipe #(
    parameter NUM_MULTIPLIERS = 6
) (
    input          clk,
    input          rst_n,
    input          blk_start,
    input          blk_buf,
    input  [7:0]   blk_count,
    output         blk_ready,
    output         blk_gather_done,
    output         blk_done,
    output         busy,
    output         outside,
    output         f_ren,
    output [7:0]   f_addr,
    input  [127:0] f_rdata,
    output         p_ren,
    output         p_wen,
    output         p_sel,
    output [7:0]   p_addr,
    output [127:0] p_wdata,
    input  [127:0] p_rdata,
    output [3:0]   b_ren,
    output [23:0]  b_raddr,
    input  [255:0] b_rdata,
    output [3:0]   b_wen,
    output [23:0]  b_waddr,
    output [255:0] b_wdata
);

// times count cycles from the record read of a particle, which is issued at phase 0 of its interval.
// a register loaded at t takes its value at the end of cycle t.

localparam OPS = 55;
localparam INTERVAL = (OPS + NUM_MULTIPLIERS - 1) / NUM_MULTIPLIERS;

// multiplies, in the order of scheduling
localparam OP_G1 = 0;
localparam OP_G2 = 6;
localparam OP_G3 = 12;
localparam OP_Q = 18;
localparam OP_P1 = 21;
localparam OP_P2 = 22;
localparam OP_R = 23;
localparam OP_R2 = 24;
localparam OP_S = 25;
localparam OP_C1 = 28;
localparam OP_C2 = 34;
localparam OP_FZ = 40;
localparam OP_F = 41;
localparam OP_JXH1 = 45;
localparam OP_JYH1 = 46;
localparam OP_JXH2 = 47;
localparam OP_JYH2 = 48;
localparam OP_ZH1 = 49;
localparam OP_ZH2 = 50;
localparam OP_Z11A = 51;
localparam OP_Z10A = 52;
localparam OP_Z11B = 53;
localparam OP_Z10B = 54;

// fixed memory times
localparam RECORD_TIME = 2;
localparam FIELD_TIME = 4;

// operands are selected at t, and the result register is loaded at t + 3
localparam MUL_LOAD = 3;
localparam MUL_READY = 4;

function integer larger(input integer first, input integer second);
    begin
        larger = (first > second) ? first : second;
    end
endfunction

function [7:0] low_byte(input integer value);
    begin
        low_byte = value[7:0];
    end
endfunction

function integer op_time(input integer op, input [OPS*12-1:0] plan);
    begin
        op_time = {24'd0, plan[12*op +: 8]};
    end
endfunction

// operands of cross product k, which belongs to component k / 2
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

// times of the registers between multiplies
function integer a_time(input [OPS*12-1:0] plan);
    begin
        a_time = larger(larger(op_time(OP_Q, plan), op_time(OP_Q + 1, plan)), op_time(OP_Q + 2, plan)) + MUL_READY;
    end
endfunction

function integer um_time(input integer c, input [OPS*12-1:0] plan);
    begin
        um_time = op_time(OP_G3 + 3 + c, plan) + MUL_READY;
    end
endfunction

function integer v_time(input integer c, input [OPS*12-1:0] plan);
    begin
        v_time = larger(larger(op_time(OP_C1 + 2 * c, plan), op_time(OP_C1 + 2 * c + 1, plan)) + MUL_READY,
                        um_time(c, plan) + 1);
    end
endfunction

function integer un_time(input integer c, input [OPS*12-1:0] plan);
    begin
        un_time = larger(larger(op_time(OP_C2 + 2 * c, plan), op_time(OP_C2 + 2 * c + 1, plan)) + MUL_READY,
                         um_time(c, plan) + 1);
    end
endfunction

function integer move_time(input [OPS*12-1:0] plan);
    begin
        move_time = larger(larger(un_time(0, plan), un_time(1, plan)), un_time(2, plan)) + 1;
    end
endfunction

// the second record read and the write-back stay off phase 0, which belongs to the first read
function integer read2_time(input [OPS*12-1:0] plan);
    integer t;
    begin
        t = move_time(plan) - 3;
        if (t % INTERVAL == 0)
            t = t - 1;
        read2_time = t;
    end
endfunction

function integer write_time(input [OPS*12-1:0] plan);
    integer t;
    begin
        t = move_time(plan) + 2;
        if (t % INTERVAL == 0)
            t = t + 1;
        write_time = t;
    end
endfunction

function integer deposit_time(input [OPS*12-1:0] plan);
    integer first, second;
    begin
        first = larger(larger(op_time(OP_JXH1, plan), op_time(OP_JYH1, plan)),
                       larger(op_time(OP_Z11A, plan), op_time(OP_Z10A, plan))) + MUL_READY;
        second = larger(larger(op_time(OP_JXH2, plan), op_time(OP_JYH2, plan)),
                        larger(op_time(OP_Z11B, plan), op_time(OP_Z10B, plan))) + MUL_READY;
        deposit_time = larger(first - 1, second - 2);
    end
endfunction

function integer earliest(input integer op, input [OPS*12-1:0] plan);
    integer segment_time;
    begin
        segment_time = move_time(plan) + 2;
        if (op >= OP_G1 && op < OP_G2)
            earliest = FIELD_TIME + 4;
        else if (op < OP_G3)
            earliest = FIELD_TIME + 6;
        else if (op < OP_Q)
            earliest = larger(op_time(op - OP_G3 + OP_G1, plan), op_time(op - OP_G3 + OP_G2, plan)) + MUL_READY;
        else if (op < OP_P1)
            earliest = op_time(OP_G3 + op - OP_Q, plan) + MUL_READY;
        else if (op == OP_P1)
            earliest = a_time(plan) + 2;
        else if (op == OP_P2 || op == OP_R || op == OP_R2)
            earliest = op_time(op - 1, plan) + MUL_READY;
        else if (op < OP_C1)
            earliest = op_time(OP_R2, plan) + MUL_READY;
        else if (op < OP_C2)
            earliest = larger(um_time(cross_first(op - OP_C1), plan) + 1,
                              op_time(OP_G3 + cross_second(op - OP_C1), plan) + MUL_READY);
        else if (op < OP_FZ)
            earliest = larger(v_time(cross_first(op - OP_C2), plan) + 1,
                              op_time(OP_S + cross_second(op - OP_C2), plan) + MUL_READY);
        else if (op == OP_FZ)
            earliest = larger(un_time(2, plan) + 1, read2_time(plan) + 3);
        else if (op < OP_JXH1)
            earliest = segment_time + 1;
        else if (op < OP_ZH1)
            earliest = larger(op_time(op - OP_JXH1 + OP_F, plan) + MUL_READY, segment_time + 1);
        else if (op < OP_Z11A)
            earliest = larger(op_time(OP_FZ, plan) + MUL_READY, segment_time + 1);
        else if (op < OP_Z11B)
            earliest = op_time(OP_ZH1, plan) + MUL_READY;
        else
            earliest = op_time(OP_ZH2, plan) + MUL_READY;
    end
endfunction

// each multiply in turn takes the first free multiplier at the earliest phase that has one. the slots
// repeat every interval, so a slot taken at phase t % INTERVAL is taken for every particle.
function [OPS*12-1:0] schedule(input integer multipliers);
    reg [16*8-1:0] used;
    reg [OPS*12-1:0] plan;
    integer op, t, m, placed;
    begin
        used = 0;
        plan = 0;
        for (op = 0; op < OPS; op = op + 1) begin
            placed = 0;
            for (t = earliest(op, plan); placed == 0; t = t + 1) begin
                for (m = 0; m < multipliers; m = m + 1) begin
                    if (placed == 0 && used[8 * (t % INTERVAL) + m] == 1'b0) begin
                        used[8 * (t % INTERVAL) + m] = 1'b1;
                        plan[12 * op +: 8] = t[7:0];
                        plan[12 * op + 8 +: 4] = m[3:0];
                        placed = 1;
                    end
                end
            end
        end
        schedule = plan;
    end
endfunction

localparam [OPS*12-1:0] SCHEDULE = schedule(NUM_MULTIPLIERS);

function [OPS*8-1:0] all_op_times(input [OPS*12-1:0] plan);
    integer op;
    begin
        for (op = 0; op < OPS; op = op + 1)
            all_op_times[8 * op +: 8] = low_byte(op_time(op, plan));
    end
endfunction

function [6*8-1:0] field_times(input [OPS*12-1:0] plan);
    integer c;
    begin
        for (c = 0; c < 6; c = c + 1)
            field_times[8 * c +: 8] = low_byte(op_time(OP_G3 + c, plan) + MUL_LOAD);
    end
endfunction

function [3*8-1:0] boris_times(input integer kind, input [OPS*12-1:0] plan);
    integer c;
    begin
        for (c = 0; c < 3; c = c + 1)
            boris_times[8 * c +: 8] = low_byte((kind == 0) ? um_time(c, plan) : (kind == 1) ? v_time(c, plan) : un_time(c, plan));
    end
endfunction

// load times of the segment currents jxl jxh jyl jyh z00 z01 z10 z11
function [16*8-1:0] current_times(input [OPS*12-1:0] plan);
    integer s;
    begin
        for (s = 0; s < 2; s = s + 1) begin
            current_times[64 * s + 0 +: 8] = low_byte(op_time(OP_JXH1 + 2 * s, plan) + MUL_LOAD);
            current_times[64 * s + 8 +: 8] = low_byte(op_time(OP_JXH1 + 2 * s, plan) + MUL_LOAD);
            current_times[64 * s + 16 +: 8] = low_byte(op_time(OP_JYH1 + 2 * s, plan) + MUL_LOAD);
            current_times[64 * s + 24 +: 8] = low_byte(op_time(OP_JYH1 + 2 * s, plan) + MUL_LOAD);
            current_times[64 * s + 32 +: 8] = low_byte(op_time(OP_Z10A + 2 * s, plan) + MUL_LOAD);
            current_times[64 * s + 40 +: 8] = low_byte(op_time(OP_Z11A + 2 * s, plan) + MUL_LOAD);
            current_times[64 * s + 48 +: 8] = low_byte(op_time(OP_Z10A + 2 * s, plan) + MUL_LOAD);
            current_times[64 * s + 56 +: 8] = low_byte(op_time(OP_Z11A + 2 * s, plan) + MUL_LOAD);
        end
    end
endfunction

localparam [OPS*8-1:0] OP_TIMES = all_op_times(SCHEDULE);
localparam [6*8-1:0] FIELD_TIMES = field_times(SCHEDULE);
localparam A_TIME = a_time(SCHEDULE);
localparam [3*8-1:0] UM_TIMES = boris_times(0, SCHEDULE);
localparam [3*8-1:0] V_TIMES = boris_times(1, SCHEDULE);
localparam [3*8-1:0] UN_TIMES = boris_times(2, SCHEDULE);
localparam MOVE_TIME = move_time(SCHEDULE);
localparam READ2_TIME = read2_time(SCHEDULE);
localparam RECORD2_TIME = READ2_TIME + 2;
localparam WRITE_TIME = write_time(SCHEDULE);
localparam SPLIT_TIME = MOVE_TIME + 1;
localparam SEGMENT_TIME = MOVE_TIME + 2;
localparam [16*8-1:0] CURRENT_TIMES = current_times(SCHEDULE);
localparam DEPOSIT_TIME = deposit_time(SCHEDULE);
localparam DONE_TIME = DEPOSIT_TIME + 5;
localparam SLOTS = (DONE_TIME - 1) / INTERVAL + 1;

function integer tap(input integer use_time, input integer load_time);
    begin
        tap = (use_time - load_time - 1) / INTERVAL;
    end
endfunction

// phase of the interval, one-hot
reg [INTERVAL-1:0] phase;

always @(posedge clk) begin
    if (!rst_n)
        phase <= {{(INTERVAL-1){1'b0}}, 1'b1};
    else
        phase <= {phase[INTERVAL-2:0], phase[INTERVAL-1]};
end

// block issue
reg issuing;
reg ready_q;
reg issue_buf;
reg [7:0] issue_index;
reg [7:0] issue_count;
wire issue_now = issuing & phase[INTERVAL-1];
wire issue_last = (issue_index == issue_count);
wire issuing_next = blk_start | (issuing & ~(issue_now & issue_last));

always @(posedge clk) begin
    if (!rst_n) begin
        issuing <= 1'b0;
        ready_q <= 1'b0;
        issue_buf <= 1'b0;
        issue_index <= 8'd0;
    end else begin
        issuing <= issuing_next;
        ready_q <= ~issuing_next;
        if (blk_start) begin
            issue_buf <= blk_buf;
            issue_index <= 8'd0;
        end else if (issue_now) begin
            issue_index <= issue_index + 8'd1;
        end
    end
end

always @(posedge clk) begin
    if (blk_start)
        issue_count <= blk_count;
end

// per-particle control moves on one slot each interval, and slot k holds the particle from time
// k * INTERVAL to k * INTERVAL + INTERVAL - 1
reg [SLOTS-1:0] slot_valid;
reg [SLOTS-1:0] slot_last;
wire [9*SLOTS-1:0] slot_place;

always @(posedge clk) begin
    if (!rst_n) begin
        slot_valid <= {SLOTS{1'b0}};
    end else if (phase[INTERVAL-1]) begin
        slot_valid <= {slot_valid[SLOTS-2:0], issue_now};
    end
end

always @(posedge clk) begin
    if (phase[INTERVAL-1])
        slot_last <= {slot_last[SLOTS-2:0], issue_last};
end

reg [8:0] place;

always @(posedge clk) begin
    if (phase[INTERVAL-1])
        place <= {issue_buf, issue_index};
end

hold_chain #(
    .WIDTH(9),
    .COPIES(SLOTS - 1)
) u_slot_place (
    .clk(clk),
    .load(phase[INTERVAL-1]),
    .d(place),
    .taps(slot_place)
);

wire read2_valid = slot_valid[(READ2_TIME - 1) / INTERVAL];
wire write_valid = slot_valid[(WRITE_TIME - 1) / INTERVAL];
wire [8:0] read2_place = slot_place[9 * ((READ2_TIME - 1) / INTERVAL) +: 9];
wire [8:0] write_place = slot_place[9 * ((WRITE_TIME - 1) / INTERVAL) +: 9];

// particle buffer port
reg p_ren_q;
reg p_wen_q;
reg p_sel_q;
reg [7:0] p_addr_q;

always @(posedge clk) begin
    if (!rst_n) begin
        p_ren_q <= 1'b0;
        p_wen_q <= 1'b0;
    end else begin
        p_ren_q <= issue_now | (phase[(READ2_TIME - 1) % INTERVAL] & read2_valid);
        p_wen_q <= phase[(WRITE_TIME - 1) % INTERVAL] & write_valid;
    end
end

always @(posedge clk) begin
    if (phase[INTERVAL-1]) begin
        p_sel_q <= issue_buf;
        p_addr_q <= issue_index;
    end else if (phase[(READ2_TIME - 1) % INTERVAL]) begin
        p_sel_q <= read2_place[8];
        p_addr_q <= read2_place[7:0];
    end else if (phase[(WRITE_TIME - 1) % INTERVAL]) begin
        p_sel_q <= write_place[8];
        p_addr_q <= write_place[7:0];
    end
end

assign p_ren = p_ren_q;
assign p_wen = p_wen_q;
assign p_sel = p_sel_q;
assign p_addr = p_addr_q;

// record registers
reg [89:0] record;
reg [127:0] record2;

always @(posedge clk) begin
    if (phase[RECORD_TIME % INTERVAL])
        record <= p_rdata[89:0];
    if (phase[RECORD2_TIME % INTERVAL])
        record2 <= p_rdata;
end

// field reads, nodes (i, j), (i + 1, j), (i, j + 1), (i + 1, j + 1)
reg f_ren_q;
reg [7:0] f_addr_q;
wire field_step_x = phase[FIELD_TIME] | phase[FIELD_TIME + 2];
wire field_step_y = phase[FIELD_TIME + 1] | phase[FIELD_TIME + 2];
wire field_read = phase[FIELD_TIME - 1] | phase[FIELD_TIME] | phase[FIELD_TIME + 1] | phase[FIELD_TIME + 2];

always @(posedge clk) begin
    if (!rst_n)
        f_ren_q <= 1'b0;
    else
        f_ren_q <= field_read & slot_valid[0];
end

always @(posedge clk) begin
    f_addr_q <= {record[35:32] + {3'd0, field_step_y}, record[17:14] + {3'd0, field_step_x}};
end

assign f_ren = f_ren_q;
assign f_addr = f_addr_q;

// datapath
wire [OPS*18-1:0] op_a;
wire [OPS*18-1:0] op_b;
wire [OPS*36-1:0] op_p;
wire [6*18-1:0] field_value;
wire [3*18-1:0] velocity_new;
wire [17:0] x_new;
wire [17:0] y_new;
wire pushed;
wire [7:0] cell_first;
wire [7:0] cell_second;
wire [16*10-1:0] current;

mul_array #(
    .NUM_MULTIPLIERS(NUM_MULTIPLIERS),
    .INTERVAL(INTERVAL),
    .OPS(OPS),
    .SCHEDULE(SCHEDULE)
) u_mul_array (
    .clk(clk),
    .phase(phase),
    .op_a(op_a),
    .op_b(op_b),
    .op_p(op_p)
);

gather #(
    .INTERVAL(INTERVAL),
    .FIELD_TIME(FIELD_TIME),
    .RECORD_TIME(RECORD_TIME),
    .OP_TIMES(OP_TIMES[0 +: 18*8])
) u_gather (
    .clk(clk),
    .phase(phase),
    .f_rdata(f_rdata[107:0]),
    .frac_x(record[13:0]),
    .frac_y(record[31:18]),
    .op_a(op_a[0 +: 18*18]),
    .op_b(op_b[0 +: 18*18]),
    .op_p(op_p[0 +: 18*36]),
    .field(field_value)
);

boris #(
    .INTERVAL(INTERVAL),
    .RECORD_TIME(RECORD_TIME),
    .FIELD_TIMES(FIELD_TIMES),
    .OP_TIMES(OP_TIMES[OP_Q*8 +: 22*8]),
    .A_TIME(A_TIME),
    .UM_TIMES(UM_TIMES),
    .V_TIMES(V_TIMES),
    .UN_TIMES(UN_TIMES)
) u_boris (
    .clk(clk),
    .phase(phase),
    .field(field_value),
    .velocity(record[89:36]),
    .op_a(op_a[OP_Q*18 +: 22*18]),
    .op_b(op_b[OP_Q*18 +: 22*18]),
    .op_p(op_p[OP_Q*36 +: 22*36]),
    .velocity_new(velocity_new)
);

mover #(
    .INTERVAL(INTERVAL),
    .RECORD_TIME(RECORD2_TIME),
    .UN_TIMES(UN_TIMES),
    .MOVE_TIME(MOVE_TIME),
    .WRITE_TIME(WRITE_TIME)
) u_mover (
    .clk(clk),
    .phase(phase),
    .record(record2),
    .velocity_new(velocity_new),
    .x_new(x_new),
    .y_new(y_new),
    .pushed(pushed),
    .record_new(p_wdata)
);

zigzag #(
    .INTERVAL(INTERVAL),
    .RECORD_TIME(RECORD2_TIME),
    .UZ_TIME({24'd0, UN_TIMES[16 +: 8]}),
    .MOVE_TIME(MOVE_TIME),
    .SPLIT_TIME(SPLIT_TIME),
    .SEGMENT_TIME(SEGMENT_TIME),
    .OP_TIMES(OP_TIMES[OP_FZ*8 +: 15*8])
) u_zigzag (
    .clk(clk),
    .phase(phase),
    .x(record2[17:0]),
    .y(record2[35:18]),
    .w(record2[107:90]),
    .uz_new(velocity_new[36 +: 18]),
    .x_new(x_new),
    .y_new(y_new),
    .op_a(op_a[OP_FZ*18 +: 15*18]),
    .op_b(op_b[OP_FZ*18 +: 15*18]),
    .op_p(op_p[OP_FZ*36 +: 15*36]),
    .cell_first(cell_first),
    .cell_second(cell_second),
    .current(current)
);

// error pulse and deposit start
localparam OUTSIDE_TIME = MOVE_TIME + 1;
localparam START_TIME = DEPOSIT_TIME - 1;
localparam PUSHED_COPIES = tap(START_TIME - 1, MOVE_TIME);

wire [PUSHED_COPIES:0] pushed_taps;

hold_chain #(
    .WIDTH(1),
    .COPIES(PUSHED_COPIES)
) u_pushed (
    .clk(clk),
    .load(phase[MOVE_TIME % INTERVAL]),
    .d(pushed),
    .taps(pushed_taps)
);

reg outside_q;
reg deposit_start;

always @(posedge clk) begin
    if (!rst_n) begin
        outside_q <= 1'b0;
        deposit_start <= 1'b0;
    end else begin
        outside_q <= phase[OUTSIDE_TIME % INTERVAL] & slot_valid[OUTSIDE_TIME / INTERVAL]
                     & ~pushed_taps[tap(OUTSIDE_TIME, MOVE_TIME)];
        deposit_start <= phase[(START_TIME - 1) % INTERVAL] & slot_valid[(START_TIME - 1) / INTERVAL]
                         & pushed_taps[tap(START_TIME - 1, MOVE_TIME)];
    end
end

assign outside = outside_q;

deposit #(
    .INTERVAL(INTERVAL),
    .DEPOSIT_TIME(DEPOSIT_TIME),
    .CELL_TIME(SEGMENT_TIME),
    .CURRENT_TIMES(CURRENT_TIMES)
) u_deposit (
    .clk(clk),
    .rst_n(rst_n),
    .phase(phase),
    .start(deposit_start),
    .cell_first(cell_first),
    .cell_second(cell_second),
    .current(current),
    .b_ren(b_ren),
    .b_raddr(b_raddr),
    .b_rdata(b_rdata),
    .b_wen(b_wen),
    .b_waddr(b_waddr),
    .b_wdata(b_wdata)
);

// block status
reg gather_done_q;
reg done_q;

always @(posedge clk) begin
    if (!rst_n) begin
        gather_done_q <= 1'b0;
        done_q <= 1'b0;
    end else begin
        gather_done_q <= phase[FIELD_TIME + 3] & slot_valid[0] & slot_last[0];
        done_q <= phase[(DONE_TIME - 1) % INTERVAL] & slot_valid[(DONE_TIME - 1) / INTERVAL]
                  & slot_last[(DONE_TIME - 1) / INTERVAL];
    end
end

assign blk_ready = ready_q;
assign blk_gather_done = gather_done_q;
assign blk_done = done_q;
// the particle in the last slot is done at DONE_TIME
assign busy = issuing | (|slot_valid[SLOTS-2:0]) | (slot_valid[SLOTS-1] & (|phase[(DONE_TIME - 1) % INTERVAL:0]));

endmodule
