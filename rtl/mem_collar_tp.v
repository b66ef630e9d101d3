module mem_collar_tp (
    input clk,
    input rst_n,
    input ren,
    input [5:0] raddr,
    output [63:0] rdata,
    input wen,
    input [5:0] waddr,
    input [63:0] wdata,
    input bist_mode,
    input bist_ce,
    input bist_we,
    input [5:0] bist_addr,
    input bist_data,
    input test_mode,
    output bist_fail
);

reg bist_select_q;
wire bist_select;
reg bist_ren_q;
reg bist_wen_q;
reg [5:0] bist_addr_q;
reg bist_data_q;
reg check_1;
reg check_2;
reg expect_1;
reg expect_2;
reg [63:0] read_q;
reg fail_q;
wire ram_ren;
wire [5:0] ram_raddr;
wire ram_wen;
wire [5:0] ram_waddr;
wire [63:0] ram_wdata;
wire [63:0] ram_rdata;
wire mismatch;
wire read_clk;
wire write_clk;

// bist side registers
always @(posedge clk) begin
    if (!rst_n) begin
        bist_select_q <= 1'b0;
        bist_ren_q <= 1'b0;
        bist_wen_q <= 1'b0;
    end else begin
        bist_select_q <= bist_mode;
        bist_ren_q <= bist_ce & ~bist_we;
        bist_wen_q <= bist_ce & bist_we;
    end
end

always @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
end

// the constraints set case analysis on this cell's output in mode bist
BUFx2_ASAP7_75t_R u_bist_sel_buf (
    .A(bist_select_q),
    .Y(bist_select)
);

// input muxes, bist writes through the write port and reads through the read port
assign ram_ren = bist_select ? bist_ren_q : ren;
assign ram_raddr = bist_select ? bist_addr_q : raddr;
assign ram_wen = bist_select ? bist_wen_q : wen;
assign ram_waddr = bist_select ? bist_addr_q : waddr;
assign ram_wdata = bist_select ? {64{bist_data_q}} : wdata;

// each port is clocked only in the cycles that access it, because the macro
// draws its clock energy on every edge whatever its enables
clock_gate #(.OPEN_IN_RESET(0)) u_read_gate (
    .clk(clk),
    .enable(ram_ren),
    .reset_n(rst_n),
    .test_enable(test_mode),
    .gclk(read_clk)
);

clock_gate #(.OPEN_IN_RESET(0)) u_write_gate (
    .clk(clk),
    .enable(ram_wen),
    .reset_n(rst_n),
    .test_enable(test_mode),
    .gclk(write_clk)
);

fakeregfile_64x64 u_ram (
    .wclk(write_clk),
    .wen_in(ram_wen),
    .waddr_in(ram_waddr),
    .wdata_in(ram_wdata),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(ram_ren),
    .raddr_in(ram_raddr),
    .rdata_out(ram_rdata)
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
        check_1 <= bist_ren_q;
        check_2 <= check_1;
    end
end

always @(posedge clk) begin
    expect_1 <= bist_data_q;
    expect_2 <= expect_1;
end

assign mismatch = check_2 & (read_q != {64{expect_2}});

always @(posedge clk) begin
    if (!rst_n)
        fail_q <= 1'b0;
    else
        fail_q <= mismatch;
end

assign bist_fail = fail_q;

endmodule
