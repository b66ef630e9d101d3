`timescale 1ns/1ps

module pic_engine_reset_tb;

localparam int CLK_RESET_CYCLES = 64;
localparam int PCLK_RESET_CYCLES = 8;
localparam int CHECK_CYCLES = 400;
localparam int OUTPUTS = 4;

reg clk = 1'b0;
reg pclk = 1'b0;
reg rst_n = 1'b0;
reg presetn = 1'b0;
reg ing_valid = 1'b0;
reg [255:0] ing_data = '0;
reg ing_last = 1'b0;
reg egr_ready = 1'b0;
reg apb_psel = 1'b0;
reg apb_penable = 1'b0;
reg apb_pwrite = 1'b0;
reg [11:0] apb_paddr = '0;
reg [31:0] apb_pwdata = '0;
reg test_mode = 1'b0;
reg test_scan_en = 1'b0;
reg [33:0] test_scan_in = '0;
wire ing_ready;
wire egr_valid;
wire [255:0] egr_data;
wire egr_last;
wire [31:0] apb_prdata;
wire apb_pready;
wire apb_pslverr;
wire [33:0] test_scan_out;

pic_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_last(ing_last),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_last(egr_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out)
);

always #0.5 clk = ~clk;

// pclk is offset so that its edges never meet those of clk
initial begin
    #0.23;
    forever #5 pclk = ~pclk;
end

string names [OUTPUTS] = '{"ing_ready", "egr_valid", "apb_pready", "apb_pslverr"};
int unknown [OUTPUTS];
int first [OUTPUTS];
bit core_checked = 1'b0;
bit apb_checked = 1'b0;

task automatic note(int index, logic value, int cycle);
    if ($isunknown(value)) begin
        if (unknown[index] == 0)
            first[index] = cycle;
        unknown[index]++;
    end
endtask

initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
        unknown[index] = 0;
        first[index] = -1;
    end
end

// each reset at its minimum length from an unknown start
initial begin
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
end

initial begin
    repeat (PCLK_RESET_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
end

initial begin
    @(posedge rst_n);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
        @(negedge clk);
        note(0, ing_ready, cycle);
        note(1, egr_valid, cycle);
    end
    core_checked = 1'b1;
end

initial begin
    @(posedge presetn);
    for (int cycle = 0; cycle < CHECK_CYCLES / 10; cycle++) begin
        @(negedge pclk);
        note(2, apb_pready, cycle);
        note(3, apb_pslverr, cycle);
    end
    apb_checked = 1'b1;
end

initial begin
    int failed;
    wait (core_checked && apb_checked);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index] == 0) begin
            $display("RESET %s: PASS", names[index]);
        end else begin
            $display("RESET %s: FAIL, unknown in %0d cycles from cycle %0d after reset", names[index],
                unknown[index], first[index]);
            failed++;
        end
    end
    $display("control outputs: %0d passed, %0d failed", OUTPUTS - failed, failed);
    if (failed > 0)
        $error("control outputs unknown after reset");
    $finish;
end

endmodule
