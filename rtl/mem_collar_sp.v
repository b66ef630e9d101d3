module mem_collar_sp (
    input clk,
    input rst_n,
    input ren,
    input wen,
    input [7:0] addr,
    input [127:0] wdata,
    output [127:0] rdata,
    input bist_mode,
    input bist_ce,
    input bist_we,
    input [7:0] bist_addr,
    input bist_data,
    input test_mode,
    output bist_fail
);

reg bist_select_q;
wire bist_select;
reg bist_ce_q;
reg bist_we_q;
reg [7:0] bist_addr_q;
reg bist_data_q;
reg check_1;
reg check_2;
reg expect_1;
reg expect_2;
reg [127:0] read_q;
reg fail_q;
wire ram_ce;
wire ram_we;
wire [7:0] ram_addr;
wire [127:0] ram_wdata;
wire [127:0] ram_rdata;
wire mismatch;
wire ram_clk;

// bist side registers
always @(posedge clk) begin
    if (!rst_n) begin
        bist_select_q <= 1'b0;
        bist_ce_q <= 1'b0;
    end else begin
        bist_select_q <= bist_mode;
        bist_ce_q <= bist_ce;
    end
end

always @(posedge clk) begin
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
end

// the constraints set case analysis on this cell's output in mode bist
BUFx2_ASAP7_75t_R u_bist_sel_buf (
    .A(bist_select_q),
    .Y(bist_select)
);

// input muxes
assign ram_ce = bist_select ? bist_ce_q : (ren | wen);
assign ram_we = bist_select ? bist_we_q : wen;
assign ram_addr = bist_select ? bist_addr_q : addr;
assign ram_wdata = bist_select ? {128{bist_data_q}} : wdata;

// the macro is clocked only in the cycles that access it, because it draws
// its clock energy on every edge whatever its enable
clock_gate #(.OPEN_IN_RESET(0)) u_ram_gate (
    .clk(clk),
    .enable(ram_ce),
    .reset_n(rst_n),
    .test_enable(test_mode),
    .gclk(ram_clk)
);

fakeram_256x128 u_ram (
    .clk(ram_clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wdata),
    .rd_out(ram_rdata)
);

// read register
always @(posedge clk) begin
    read_q <= ram_rdata;
end

assign rdata = read_q;

// compare one cycle after the read register
always @(posedge clk) begin
    if (!rst_n) begin
        check_1 <= 1'b0;
        check_2 <= 1'b0;
    end else begin
        check_1 <= bist_ce_q & ~bist_we_q;
        check_2 <= check_1;
    end
end

always @(posedge clk) begin
    expect_1 <= bist_data_q;
    expect_2 <= expect_1;
end

assign mismatch = check_2 & (read_q != {128{expect_2}});

always @(posedge clk) begin
    if (!rst_n)
        fail_q <= 1'b0;
    else
        fail_q <= mismatch;
end

assign bist_fail = fail_q;

endmodule
