`timescale 1ns / 1ps

module push_pipe_tb;

parameter NUM_MULTIPLIERS = 6;

// stimulus mix, changed by plusargs
int blocks = 6;
int seed = 1;
int field_scale = 2000;
int twist_scale = 40000;
int velocity_scale = 9000;
int outside_share = 8;
int reset_at = 0;
string vector_file = "";

reg clk = 1'b0;
reg rst_n = 1'b0;
reg blk_start = 1'b0;
reg blk_buf = 1'b0;
reg [7:0] blk_count = 8'd0;
wire blk_ready;
wire blk_gather_done;
wire blk_done;
wire busy;
wire outside;
wire f_ren;
wire [7:0] f_addr;
wire [127:0] f_rdata;
wire p_ren;
wire p_wen;
wire p_sel;
wire [7:0] p_addr;
wire [127:0] p_wdata;
wire [127:0] p_rdata;
wire [3:0] b_ren;
wire [23:0] b_raddr;
wire [255:0] b_rdata;
wire [3:0] b_wen;
wire [23:0] b_waddr;
wire [255:0] b_wdata;

always #0.5 clk = ~clk;

push_pipe #(
    .NUM_MULTIPLIERS(NUM_MULTIPLIERS)
) dut (
    .clk(clk),
    .rst_n(rst_n),
    .blk_start(blk_start),
    .blk_buf(blk_buf),
    .blk_count(blk_count),
    .blk_ready(blk_ready),
    .blk_gather_done(blk_gather_done),
    .blk_done(blk_done),
    .busy(busy),
    .outside(outside),
    .f_ren(f_ren),
    .f_addr(f_addr),
    .f_rdata(f_rdata),
    .p_ren(p_ren),
    .p_wen(p_wen),
    .p_sel(p_sel),
    .p_addr(p_addr),
    .p_wdata(p_wdata),
    .p_rdata(p_rdata),
    .b_ren(b_ren),
    .b_raddr(b_raddr),
    .b_rdata(b_rdata),
    .b_wen(b_wen),
    .b_waddr(b_waddr),
    .b_wdata(b_wdata)
);

// memory models, with read data in the second cycle after the enable
logic [127:0] field_mem [0:255];
logic [127:0] buffer_mem [0:1][0:255];
logic [63:0] bank_mem [0:3][0:63];
logic [127:0] field_macro;
logic [127:0] field_read;
logic [127:0] buffer_macro;
logic [127:0] buffer_read;
logic [63:0] bank_macro [0:3];
logic [63:0] bank_read [0:3];

always @(posedge clk) begin
    if (f_ren)
        field_macro <= field_mem[f_addr];
    field_read <= field_macro;
    if (p_ren)
        buffer_macro <= buffer_mem[p_sel][p_addr];
    if (p_wen)
        buffer_mem[p_sel][p_addr] <= p_wdata;
    buffer_read <= buffer_macro;
end

genvar g;

generate
    for (g = 0; g < 4; g = g + 1) begin : g_bank
        always @(posedge clk) begin
            if (b_ren[g])
                bank_macro[g] <= bank_mem[g][b_raddr[6*g +: 6]];
            if (b_wen[g])
                bank_mem[g][b_waddr[6*g +: 6]] <= b_wdata[64*g +: 64];
            bank_read[g] <= bank_macro[g];
        end

        assign b_rdata[64*g +: 64] = bank_read[g];
    end
endgenerate

assign f_rdata = field_read;
assign p_rdata = buffer_read;

// reference push arithmetic
function automatic longint wrap(longint value, int bits);
    longint low;
    low = value & ((longint'(1) << bits) - 1);
    if (low >= (longint'(1) << (bits - 1)))
        low = low - (longint'(1) << bits);
    return low;
endfunction

function automatic longint mul(longint a, longint b, int shift);
    if (a < -131072 || a > 131071 || b < -131072 || b > 131071)
        $error("reference multiply operand out of range: %0d * %0d", a, b);
    return (a * b) >>> shift;
endfunction

function automatic longint field_of(longint x, longint y, int c);
    logic [127:0] word;
    logic [7:0] address;
    address = 8'(16 * y + x);
    word = field_mem[address];
    return wrap(longint'(word[18 * c +: 18]), 18);
endfunction

int seeds [0:47];
longint ref_bank [0:3][0:63][0:2];
int expected_outside;

task automatic reference_push(input logic [127:0] record_in, output logic [127:0] record_out);
    longint x, y, ux, uy, uz, w;
    longint i, j, fx, fy;
    longint cp [0:5];
    longint e [0:2];
    longint t [0:2];
    longint u [0:2];
    longint um [0:2];
    longint v [0:2];
    longint s [0:2];
    longint un [0:2];
    longint up;
    longint q, a, m, k, y0, p1, p2, h, r, r2;
    longint ex;
    int seed_index;
    longint x2, y2, xr, yr, fz;
    longint seg_xa [0:1];
    longint seg_ya [0:1];
    longint seg_xb [0:1];
    longint seg_yb [0:1];
    longint seg_i [0:1];
    longint seg_j [0:1];
    bit bad;

    x = longint'({46'd0, record_in[17:0]});
    y = longint'({46'd0, record_in[35:18]});
    ux = wrap(longint'(record_in[53:36]), 18);
    uy = wrap(longint'(record_in[71:54]), 18);
    uz = wrap(longint'(record_in[89:72]), 18);
    w = wrap(longint'(record_in[107:90]), 18);
    record_out = record_in;
    record_out[127] = 1'b1;
    if (x >= 245760 || y >= 245760) begin
        expected_outside++;
        return;
    end

    // gather
    i = x >> 14;
    j = y >> 14;
    fx = x & 16383;
    fy = y & 16383;
    for (int c = 0; c < 6; c++) begin
        longint d0, d1, a0, a1, d2;
        d0 = (field_of(i + 1, j, c) - field_of(i, j, c)) >>> 1;
        d1 = (field_of(i + 1, j + 1, c) - field_of(i, j + 1, c)) >>> 1;
        a0 = wrap(field_of(i, j, c) + mul(d0, fx, 13), 18);
        a1 = wrap(field_of(i, j + 1, c) + mul(d1, fx, 13), 18);
        d2 = (a1 - a0) >>> 1;
        cp[c] = wrap(a0 + mul(d2, fy, 13), 18);
    end
    for (int c = 0; c < 3; c++) begin
        e[c] = cp[c];
        t[c] = cp[3 + c];
    end

    // Boris rotation
    u[0] = ux;
    u[1] = uy;
    u[2] = uz;
    for (int c = 0; c < 3; c++)
        um[c] = wrap(u[c] + e[c], 18);
    q = mul(t[0], t[0], 16) + mul(t[1], t[1], 16) + mul(t[2], t[2], 16);
    a = 65536 + q;
    ex = (a >= 262144) ? 1 : 0;
    m = a >> (2 * ex);
    k = (m - 65536) >> 12;
    seed_index = int'(k);
    y0 = longint'(seeds[seed_index]) >>> ex;
    p1 = mul(y0, y0, 16);
    p2 = mul(a >> 3, p1, 13);
    h = (196608 - p2) >>> 1;
    r = mul(y0, h, 16);
    r2 = mul(r, r, 16);
    for (int c = 0; c < 3; c++)
        s[c] = mul(r2, t[c], 15);
    v[0] = wrap(um[0] + mul(um[1], t[2], 16) - mul(um[2], t[1], 16), 18);
    v[1] = wrap(um[1] + mul(um[2], t[0], 16) - mul(um[0], t[2], 16), 18);
    v[2] = wrap(um[2] + mul(um[0], t[1], 16) - mul(um[1], t[0], 16), 18);
    for (int c = 0; c < 3; c++) begin
        int c1, c2;
        c1 = (c + 1) % 3;
        c2 = (c + 2) % 3;
        up = wrap(um[c] + mul(v[c1], s[c2], 16) - mul(v[c2], s[c1], 16), 18);
        un[c] = wrap(up + e[c], 18);
    end

    // mover
    x2 = x + un[0];
    y2 = y + un[1];
    bad = (x2 < 0) || (x2 > 245759) || (y2 < 0) || (y2 > 245759);
    for (int c = 0; c < 3; c++)
        if (un[c] < -16384 || un[c] > 16383)
            bad = 1;
    if (bad) begin
        expected_outside++;
        return;
    end
    record_out[127] = record_in[127];
    record_out[17:0] = x2[17:0];
    record_out[35:18] = y2[17:0];
    record_out[53:36] = un[0][17:0];
    record_out[71:54] = un[1][17:0];
    record_out[89:72] = un[2][17:0];

    // zigzag
    xr = ((x >> 14) == (x2 >> 14)) ? ((x + x2) >> 1) : (((x >> 14) > (x2 >> 14) ? (x >> 14) : (x2 >> 14)) << 14);
    yr = ((y >> 14) == (y2 >> 14)) ? ((y + y2) >> 1) : (((y >> 14) > (y2 >> 14) ? (y >> 14) : (y2 >> 14)) << 14);
    fz = mul(w, un[2], 24);
    seg_xa[0] = x;
    seg_ya[0] = y;
    seg_xb[0] = xr;
    seg_yb[0] = yr;
    seg_i[0] = x >> 14;
    seg_j[0] = y >> 14;
    seg_xa[1] = xr;
    seg_ya[1] = yr;
    seg_xb[1] = x2;
    seg_yb[1] = y2;
    seg_i[1] = x2 >> 14;
    seg_j[1] = y2 >> 14;
    for (int n = 0; n < 2; n++) begin
        longint sfx, sfy, wx, wy, jxh, jxl, jyh, jyl, zh, zl, z11, z01, z10, z00;
        sfx = mul(w, seg_xb[n] - seg_xa[n], 23);
        sfy = mul(w, seg_yb[n] - seg_ya[n], 23);
        wx = ((seg_xa[n] + seg_xb[n]) >> 1) - (seg_i[n] << 14);
        wy = ((seg_ya[n] + seg_yb[n]) >> 1) - (seg_j[n] << 14);
        jxh = mul(sfx, wy, 14);
        jxl = sfx - jxh;
        jyh = mul(sfy, wx, 14);
        jyl = sfy - jyh;
        zh = mul(fz, wy, 14);
        zl = fz - zh;
        z11 = mul(zh, wx, 14);
        z01 = zh - z11;
        z10 = mul(zl, wx, 14);
        z00 = zl - z10;
        add_node(seg_i[n], seg_j[n], jxl, jyl, z00);
        add_node(seg_i[n] + 1, seg_j[n], 0, jyh, z10);
        add_node(seg_i[n], seg_j[n] + 1, jxh, 0, z01);
        add_node(seg_i[n] + 1, seg_j[n] + 1, 0, 0, z11);
    end
endtask

task automatic add_node(input longint x, input longint y, input longint jx, input longint jy, input longint jz);
    int bank;
    int address;
    bank = int'(2 * (y & 1) + (x & 1));
    address = int'(8 * (y >> 1) + (x >> 1));
    ref_bank[bank][address][0] = wrap(ref_bank[bank][address][0] + jx, 21);
    ref_bank[bank][address][1] = wrap(ref_bank[bank][address][1] + jy, 21);
    ref_bank[bank][address][2] = wrap(ref_bank[bank][address][2] + jz, 21);
endtask

// stimulus
function automatic int pick(int low, int high);
    return low + ($urandom % (high - low + 1));
endfunction

function automatic logic [17:0] signed_pick(int scale);
    int value;
    value = pick(-scale, scale);
    return value[17:0];
endfunction

function automatic logic [127:0] make_record(int kind);
    logic [127:0] word;
    int x, y, cell_x, cell_y;
    word = {$urandom, $urandom, $urandom, $urandom};
    case (kind)
        // an ordinary particle anywhere in cells 1 to 13
        0: begin
            x = pick(16384, 14 * 16384 - 1);
            y = pick(16384, 14 * 16384 - 1);
        end
        // near a cell corner, so that both segments cross
        1: begin
            cell_x = pick(1, 13);
            cell_y = pick(1, 13);
            x = cell_x * 16384 + ((pick(0, 1) == 1) ? pick(0, 300) : 16383 - pick(0, 300));
            y = cell_y * 16384 + ((pick(0, 1) == 1) ? pick(0, 300) : 16383 - pick(0, 300));
        end
        // in the outer cells, or outside
        default: begin
            x = pick(0, 262143);
            y = (pick(0, 1) == 1) ? pick(0, 262143) : pick(14 * 16384, 262143);
        end
    endcase
    word[17:0] = x[17:0];
    word[35:18] = y[17:0];
    word[53:36] = signed_pick(velocity_scale);
    word[71:54] = signed_pick(velocity_scale);
    word[89:72] = signed_pick(velocity_scale);
    if (kind == 3) begin
        word[53:36] = signed_pick(131071);
        word[89:72] = signed_pick(131071);
    end
    word[107:90] = (pick(0, 7) == 0) ? ((pick(0, 1) == 1) ? 18'h20000 : 18'h1ffff) : signed_pick(131071);
    word[127] = (pick(0, 15) == 0);
    return word;
endfunction

task automatic make_field(input int kind);
    for (int n = 0; n < 256; n++) begin
        logic [127:0] word;
        word = {$urandom, $urandom, $urandom, $urandom};
        for (int c = 0; c < 3; c++)
            word[18 * c +: 18] = signed_pick(field_scale);
        for (int c = 3; c < 6; c++)
            word[18 * c +: 18] = signed_pick(twist_scale);
        if (kind == 1 && n % 17 == 0) begin
            for (int c = 0; c < 6; c++)
                word[18 * c +: 18] = (c >= 3) ? 18'h20000 : signed_pick(131071);
        end
        field_mem[n] = word;
    end
endtask

// run
int errors = 0;

task automatic check_after_reset();
    repeat (3) @(negedge clk);
    if ($isunknown({blk_ready, blk_gather_done, blk_done, busy, outside, f_ren, p_ren, p_wen, b_ren, b_wen})) begin
        $error("control output unknown after reset");
        errors++;
    end
    if (!blk_ready || busy) begin
        $error("not ready and idle after reset");
        errors++;
    end
endtask

int block_total = 0;
int done_total = 0;
int gather_total = 0;
int outside_total = 0;
logic [127:0] expected_record [0:63][0:255];
int block_buf [0:63];
int block_size [0:63];
int cycle = 0;
int issue_start = 0;
int issue_cycles = 0;
bit issue_timing = 0;
bit ready_before = 0;

always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
        done_total <= 0;
        gather_total <= 0;
        outside_total <= 0;
    end else begin
        if (p_ren && p_wen) begin
            $error("particle buffer read and write in one cycle");
            errors++;
        end
        for (int b = 0; b < 4; b++) begin
            if (b_ren[b] && b_wen[b] && b_raddr[6*b +: 6] == b_waddr[6*b +: 6]) begin
                $error("bank %0d read and write of one word in one cycle", b);
                errors++;
            end
        end
        if (blk_done) begin
            check_block(done_total);
            done_total <= done_total + 1;
        end
        if (blk_gather_done)
            gather_total <= gather_total + 1;
        ready_before <= blk_ready;
        if (blk_start && blk_count == 8'd255) begin
            issue_start <= cycle;
            issue_timing <= 1'b1;
        end
        if (issue_timing && blk_ready && !ready_before) begin
            issue_cycles <= cycle - issue_start;
            issue_timing <= 1'b0;
        end
        if (outside)
            outside_total <= outside_total + 1;
    end
end

task automatic check_block(input int index);
    for (int r = 0; r < block_size[index]; r++) begin
        if (buffer_mem[block_buf[index]][r] !== expected_record[index][r]) begin
            errors++;
            if (errors < 20)
                $error("block %0d record %0d: got %h expected %h", index, r, buffer_mem[block_buf[index]][r],
                       expected_record[index][r]);
        end
    end
endtask

int touched = 0;

task automatic check_banks();
    for (int b = 0; b < 4; b++) begin
        for (int n = 0; n < 64; n++) begin
            logic [63:0] expect_word;
            expect_word = {1'b0, ref_bank[b][n][2][20:0], ref_bank[b][n][1][20:0], ref_bank[b][n][0][20:0]};
            if (expect_word != 64'd0)
                touched++;
            if (bank_mem[b][n] !== expect_word) begin
                errors++;
                if (errors < 20)
                    $error("bank %0d word %0d: got %h expected %h", b, n, bank_mem[b][n], expect_word);
            end
        end
    end
endtask

// model vectors of field, block sizes, records, expected records and banks
logic [127:0] vector_field [0:255];
logic [8:0] vector_blocks [0:63];
logic [127:0] vector_records [0:16383];
logic [127:0] vector_expect [0:16383];
logic [63:0] vector_banks [0:255];
int vector_next = 0;

task automatic run_block(input int index, input int buffer, input int size, input int mix);
    wait (blk_ready);
    @(negedge clk);
    for (int r = 0; r < size; r++) begin
        logic [127:0] word;
        logic [127:0] result;
        int kind;
        kind = pick(0, 99) < outside_share ? pick(2, 3) : pick(0, 1);
        if (mix == 1)
            kind = 1;
        word = (vector_file != "") ? vector_records[vector_next] : make_record(kind);
        buffer_mem[buffer][r] = word;
        reference_push(word, result);
        expected_record[index][r] = result;
        if (vector_file != "") begin
            if (result !== vector_expect[vector_next]) begin
                $error("bench reference and model differ on vector record %0d", vector_next);
                errors++;
            end
            vector_next++;
        end
    end
    block_buf[index] = buffer;
    block_size[index] = size;
    blk_start = 1'b1;
    blk_buf = buffer[0];
    blk_count = 8'(size - 1);
    @(negedge clk);
    blk_start = 1'b0;
    block_total++;
endtask

initial begin
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("field=%d", field_scale));
    void'($value$plusargs("twist=%d", twist_scale));
    void'($value$plusargs("velocity=%d", velocity_scale));
    void'($value$plusargs("outside=%d", outside_share));
    void'($value$plusargs("reset=%d", reset_at));
    void'($value$plusargs("vectors=%s", vector_file));
    void'($urandom(seed));
    for (int k = 0; k < 48; k++)
        seeds[k] = $rtoi(65536.0 / $sqrt(1.0 + (k + 0.5) / 16.0) + 0.5);
    for (int b = 0; b < 4; b++)
        for (int n = 0; n < 64; n++) begin
            bank_mem[b][n] = 64'd0;
            for (int c = 0; c < 3; c++)
                ref_bank[b][n][c] = 0;
        end
    expected_outside = 0;
    make_field(seed % 2);
    if (vector_file != "") begin
        for (int n = 0; n < 64; n++)
            vector_blocks[n] = 9'h100;
        $readmemh({vector_file, ".field.hex"}, field_mem);
        $readmemh({vector_file, ".blocks.hex"}, vector_blocks);
        $readmemh({vector_file, ".records.hex"}, vector_records);
        $readmemh({vector_file, ".expect.hex"}, vector_expect);
        $readmemh({vector_file, ".banks.hex"}, vector_banks);
        blocks = 0;
        while (blocks < 64 && vector_blocks[blocks] < 9'h100)
            blocks++;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    check_after_reset();

    // reset in mid-traffic, for the minimum length of 64 cycles, then start afresh
    if (reset_at > 0) begin
        run_block(0, 0, 256, 0);
        repeat (reset_at) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        for (int n = 1; n < 64; n++) begin
            if (f_ren || p_ren || p_wen || (|b_ren) || (|b_wen) || blk_done || blk_gather_done || outside || busy
                || blk_ready) begin
                $error("request or status active in reset");
                errors++;
            end
            @(negedge clk);
        end
        rst_n = 1'b1;
        for (int b = 0; b < 4; b++)
            for (int n = 0; n < 64; n++) begin
                bank_mem[b][n] = 64'd0;
                for (int c = 0; c < 3; c++)
                    ref_bank[b][n][c] = 0;
            end
        expected_outside = 0;
        vector_next = 0;
        check_after_reset();
    end

    // blocks of varied size, each started as soon as the pipe takes it
    for (int n = 0; n < blocks; n++) begin
        int size;
        size = (n == 0) ? 1 : (n == 1) ? 256 : (n == 2) ? 2 : pick(1, 96);
        if (vector_file != "")
            size = int'(vector_blocks[n]) + 1;
        run_block(n, n % 2, size, (n == 3) ? 1 : 0);
        // a block may only reuse a buffer whose earlier block is done
        if (n + 1 < blocks)
            wait (done_total >= n);
    end
    wait (done_total == blocks);
    repeat (4) @(negedge clk);
    if (busy) begin
        $error("busy after the last block");
        errors++;
    end
    check_banks();
    if (vector_file != "") begin
        for (int b = 0; b < 4; b++)
            for (int n = 0; n < 64; n++)
                if (bank_mem[b][n] !== vector_banks[64 * b + n]) begin
                    errors++;
                    if (errors < 20)
                        $error("bank %0d word %0d: got %h, model %h", b, n, bank_mem[b][n], vector_banks[64 * b + n]);
                end
        $display("vectors %s: %0d records", vector_file, vector_next);
    end
    if (gather_total != blocks) begin
        $error("gather done pulses %0d for %0d blocks", gather_total, blocks);
        errors++;
    end
    if (outside_total != expected_outside) begin
        $error("outside pulses %0d, expected %0d", outside_total, expected_outside);
        errors++;
    end
    if (vector_file == "" && touched < 64) begin
        $error("only %0d bank words received current", touched);
        errors++;
    end
    $display("push_pipe_tb multipliers %0d: %0d blocks, %0d not pushed, %0d nodes with current, %0d cycles a particle, %0d errors",
             NUM_MULTIPLIERS, blocks, outside_total, touched, issue_cycles / 256, errors);
    if (errors != 0)
        $error("FAIL");
    else
        $display("PASS");
    $finish;
end

initial begin
    #2000000;
    $error("time-out");
    $finish;
end

endmodule
