module push_tile #(
    parameter NUM_MULTIPLIERS = 6
) (
    input clk,
    input rst_n,
    input in_valid,
    input [1:0] in_kind,
    input [127:0] in_data,
    input in_last,
    output credit_field,
    output credit_block,
    output out_valid,
    output [1:0] out_kind,
    output [127:0] out_data,
    output out_last,
    input out_credit,
    input bist_start,
    output bist_done,
    input [2:0] bist_sel,
    output bist_pass,
    output [7:0] bist_fail_addr,
    output idle,
    output count_overflow,
    output outside,
    input test_mode,
    input test_scan_en,
    input [3:0] test_scan_in,
    output [3:0] test_scan_out
);

reg tile_rst_n;

wire ingress_field_wen;
wire ingress_buffer_wen;
wire ingress_buffer_sel;
wire [7:0] ingress_addr;
wire [127:0] ingress_word;
wire field_header;
wire block_header;
wire header_buffer;
wire [7:0] header_unit;
wire [7:0] header_count;
wire [8:0] header_records;
wire header_last;
wire block_loaded;
wire loaded_buffer;
wire ingress_busy;

wire pipe_clk;
wire blk_start;
wire blk_buf;
wire [7:0] blk_count;
wire blk_ready;
wire blk_gather_done;
wire blk_done;
wire pipe_busy;
wire pipe_outside;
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

wire drain_ready;
wire drain_buffer;
wire [7:0] drain_count;
wire [7:0] drain_unit;
wire drain_last;
wire drain_start;
wire block_sent;
wire sent_buffer;
wire tile_sent;
wire egress_idle;
wire egress_buffer_ren;
wire egress_buffer_sel;
wire [7:0] egress_buffer_addr;
wire egress_bank_ren;
wire [5:0] egress_bank_addr;
wire bank_service;
wire clear_wen;
wire [5:0] clear_addr;

wire bist_mode;
wire [6:0] bist_ce;
wire bist_we;
wire [7:0] bist_addr;
wire bist_data;
wire [6:0] bist_fail;

wire [1:0] buffer_ren;
wire [1:0] buffer_wen;
wire [15:0] buffer_addr;
wire [255:0] buffer_wdata;
wire [255:0] buffer_rdata;
reg p_sel_d1;
reg p_sel_d2;

wire [3:0] bank_ren;
wire [23:0] bank_raddr;
wire [3:0] bank_wen;
wire [23:0] bank_waddr;
wire [255:0] bank_wdata;

// reset pin register
always @(posedge clk) begin
    tile_rst_n <= rst_n;
end

// scan chains are stitched in the layout flow
assign test_scan_out = 4'd0;

tile_ingress u_ingress (
    .clk(clk),
    .rst_n(tile_rst_n),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_data(in_data),
    .in_last(in_last),
    .field_wen(ingress_field_wen),
    .buffer_wen(ingress_buffer_wen),
    .buffer_sel(ingress_buffer_sel),
    .word_addr(ingress_addr),
    .word_data(ingress_word),
    .field_header(field_header),
    .block_header(block_header),
    .header_buffer(header_buffer),
    .header_unit(header_unit),
    .header_count(header_count),
    .header_records(header_records),
    .header_last(header_last),
    .block_loaded(block_loaded),
    .loaded_buffer(loaded_buffer),
    .busy(ingress_busy)
);

tile_ctrl u_ctrl (
    .clk(clk),
    .rst_n(tile_rst_n),
    .test_mode(test_mode),
    .field_header(field_header),
    .block_header(block_header),
    .header_buffer(header_buffer),
    .header_unit(header_unit),
    .header_count(header_count),
    .header_records(header_records),
    .header_last(header_last),
    .block_loaded(block_loaded),
    .loaded_buffer(loaded_buffer),
    .ingress_busy(ingress_busy),
    .blk_start(blk_start),
    .blk_buf(blk_buf),
    .blk_count(blk_count),
    .blk_ready(blk_ready),
    .blk_gather_done(blk_gather_done),
    .blk_done(blk_done),
    .pipe_busy(pipe_busy),
    .pipe_outside(pipe_outside),
    .pipe_clk(pipe_clk),
    .drain_ready(drain_ready),
    .drain_buffer(drain_buffer),
    .drain_count(drain_count),
    .drain_unit(drain_unit),
    .drain_last(drain_last),
    .drain_start(drain_start),
    .block_sent(block_sent),
    .sent_buffer(sent_buffer),
    .tile_sent(tile_sent),
    .egress_idle(egress_idle),
    .bank_service(bank_service),
    .clear_wen(clear_wen),
    .clear_addr(clear_addr),
    .credit_field(credit_field),
    .credit_block(credit_block),
    .idle(idle),
    .count_overflow(count_overflow),
    .outside(outside)
);

push_pipe #(
    .NUM_MULTIPLIERS(NUM_MULTIPLIERS)
) u_pipe (
    .clk(pipe_clk),
    .rst_n(tile_rst_n),
    .blk_start(blk_start),
    .blk_buf(blk_buf),
    .blk_count(blk_count),
    .blk_ready(blk_ready),
    .blk_gather_done(blk_gather_done),
    .blk_done(blk_done),
    .busy(pipe_busy),
    .outside(pipe_outside),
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

tile_egress u_egress (
    .clk(clk),
    .rst_n(tile_rst_n),
    .out_credit(out_credit),
    .out_valid(out_valid),
    .out_kind(out_kind),
    .out_data(out_data),
    .out_last(out_last),
    .drain_ready(drain_ready),
    .drain_buffer(drain_buffer),
    .drain_count(drain_count),
    .drain_unit(drain_unit),
    .drain_last(drain_last),
    .drain_start(drain_start),
    .block_sent(block_sent),
    .sent_buffer(sent_buffer),
    .tile_sent(tile_sent),
    .idle(egress_idle),
    .buffer_ren(egress_buffer_ren),
    .buffer_sel(egress_buffer_sel),
    .buffer_addr(egress_buffer_addr),
    .buffer_0_rdata(buffer_rdata[127:0]),
    .buffer_1_rdata(buffer_rdata[255:128]),
    .bank_ren(egress_bank_ren),
    .bank_addr(egress_bank_addr),
    .bank_rdata(b_rdata)
);

mbist_ctrl u_mbist (
    .clk(clk),
    .rst_n(tile_rst_n),
    .bist_start(bist_start),
    .bist_sel(bist_sel),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail_addr(bist_fail_addr),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail)
);

// field memory, ingress writes and gather reads never overlap
mem_collar_sp u_field (
    .clk(clk),
    .rst_n(tile_rst_n),
    .ren(f_ren),
    .wen(ingress_field_wen),
    .addr(ingress_field_wen ? ingress_addr : f_addr),
    .wdata(ingress_word),
    .rdata(f_rdata),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce[0]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .test_mode(test_mode),
    .bist_fail(bist_fail[0])
);

// particle buffers, each served by one of ingress, pipeline and egress at a time
genvar b;

generate
    for (b = 0; b < 2; b = b + 1) begin : g_buffer
        wire ingress_hit = ingress_buffer_wen && (ingress_buffer_sel == b);
        wire pipe_read_hit = p_ren && (p_sel == b);
        wire pipe_write_hit = p_wen && (p_sel == b);
        wire egress_hit = egress_buffer_ren && (egress_buffer_sel == b);
        assign buffer_ren[b] = pipe_read_hit | egress_hit;
        assign buffer_wen[b] = ingress_hit | pipe_write_hit;
        assign buffer_addr[8*b +: 8] = ({8{ingress_hit}} & ingress_addr) | ({8{pipe_read_hit | pipe_write_hit}} & p_addr) | ({8{egress_hit}} & egress_buffer_addr);
        assign buffer_wdata[128*b +: 128] = ingress_hit ? ingress_word : p_wdata;
    end
endgenerate

mem_collar_sp u_pbuf_0 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .ren(buffer_ren[0]),
    .wen(buffer_wen[0]),
    .addr(buffer_addr[7:0]),
    .wdata(buffer_wdata[127:0]),
    .rdata(buffer_rdata[127:0]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce[1]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .test_mode(test_mode),
    .bist_fail(bist_fail[1])
);

mem_collar_sp u_pbuf_1 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .ren(buffer_ren[1]),
    .wen(buffer_wen[1]),
    .addr(buffer_addr[15:8]),
    .wdata(buffer_wdata[255:128]),
    .rdata(buffer_rdata[255:128]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce[2]),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .test_mode(test_mode),
    .bist_fail(bist_fail[2])
);

// pipeline read data follows its buffer select by the two cycles of read latency
always @(posedge clk) begin
    p_sel_d1 <= p_sel;
    p_sel_d2 <= p_sel_d1;
end

assign p_rdata = p_sel_d2 ? buffer_rdata[255:128] : buffer_rdata[127:0];

// current banks, egress reads and clears while the pipeline holds none of them
genvar n;

generate
    for (n = 0; n < 4; n = n + 1) begin : g_bank
        assign bank_ren[n] = bank_service ? egress_bank_ren : b_ren[n];
        assign bank_raddr[6*n +: 6] = bank_service ? egress_bank_addr : b_raddr[6*n +: 6];
        assign bank_wen[n] = bank_service ? clear_wen : b_wen[n];
        assign bank_waddr[6*n +: 6] = bank_service ? clear_addr : b_waddr[6*n +: 6];
        assign bank_wdata[64*n +: 64] = bank_service ? 64'd0 : b_wdata[64*n +: 64];
    end
endgenerate

mem_collar_tp u_bank_0 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .ren(bank_ren[0]),
    .raddr(bank_raddr[5:0]),
    .rdata(b_rdata[63:0]),
    .wen(bank_wen[0]),
    .waddr(bank_waddr[5:0]),
    .wdata(bank_wdata[63:0]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce[3]),
    .bist_we(bist_we),
    .bist_addr(bist_addr[5:0]),
    .bist_data(bist_data),
    .test_mode(test_mode),
    .bist_fail(bist_fail[3])
);

mem_collar_tp u_bank_1 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .ren(bank_ren[1]),
    .raddr(bank_raddr[11:6]),
    .rdata(b_rdata[127:64]),
    .wen(bank_wen[1]),
    .waddr(bank_waddr[11:6]),
    .wdata(bank_wdata[127:64]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce[4]),
    .bist_we(bist_we),
    .bist_addr(bist_addr[5:0]),
    .bist_data(bist_data),
    .test_mode(test_mode),
    .bist_fail(bist_fail[4])
);

mem_collar_tp u_bank_2 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .ren(bank_ren[2]),
    .raddr(bank_raddr[17:12]),
    .rdata(b_rdata[191:128]),
    .wen(bank_wen[2]),
    .waddr(bank_waddr[17:12]),
    .wdata(bank_wdata[191:128]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce[5]),
    .bist_we(bist_we),
    .bist_addr(bist_addr[5:0]),
    .bist_data(bist_data),
    .test_mode(test_mode),
    .bist_fail(bist_fail[5])
);

mem_collar_tp u_bank_3 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .ren(bank_ren[3]),
    .raddr(bank_raddr[23:18]),
    .rdata(b_rdata[255:192]),
    .wen(bank_wen[3]),
    .waddr(bank_waddr[23:18]),
    .wdata(bank_wdata[255:192]),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce[6]),
    .bist_we(bist_we),
    .bist_addr(bist_addr[5:0]),
    .bist_data(bist_data),
    .test_mode(test_mode),
    .bist_fail(bist_fail[6])
);

endmodule
