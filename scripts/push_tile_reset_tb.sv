`timescale 1ns/1ps

module push_tile_reset_tb;

localparam int RESET_CYCLES = 64;
localparam int CHECK_CYCLES = 400;
localparam int OUTPUTS = 6;

reg clk = 1'b0;
reg rst_n = 1'b0;
reg in_valid = 1'b0;
reg [1:0] in_kind = '0;
reg [127:0] in_data = '0;
reg in_last = 1'b0;
reg out_credit = 1'b0;
reg bist_start = 1'b0;
reg [2:0] bist_sel = '0;
reg test_mode = 1'b0;
reg test_scan_en = 1'b0;
reg [3:0] test_scan_in = '0;
wire credit_field;
wire credit_block;
wire out_valid;
wire [1:0] out_kind;
wire [127:0] out_data;
wire out_last;
wire bist_done;
wire bist_pass;
wire [7:0] bist_fail_addr;
wire idle;
wire count_overflow;
wire outside;
wire [3:0] test_scan_out;

push_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_data(in_data),
    .in_last(in_last),
    .credit_field(credit_field),
    .credit_block(credit_block),
    .out_valid(out_valid),
    .out_kind(out_kind),
    .out_data(out_data),
    .out_last(out_last),
    .out_credit(out_credit),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_sel(bist_sel),
    .bist_pass(bist_pass),
    .bist_fail_addr(bist_fail_addr),
    .idle(idle),
    .count_overflow(count_overflow),
    .outside(outside),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out)
);

always #0.5 clk = ~clk;

string names [OUTPUTS] = '{"credit_field", "credit_block", "out_valid", "bist_done", "bist_pass", "idle"};
int unknown [OUTPUTS];
int first [OUTPUTS];

initial begin
    int failed;
    logic [OUTPUTS-1:0] values;
    for (int index = 0; index < OUTPUTS; index++) begin
        unknown[index] = 0;
        first[index] = -1;
    end

    // reset at its minimum length from an unknown start
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
        @(negedge clk);
        values = {idle, bist_pass, bist_done, out_valid, credit_block, credit_field};
        for (int index = 0; index < OUTPUTS; index++) begin
            if ($isunknown(values[index])) begin
                if (unknown[index] == 0)
                    first[index] = cycle;
                unknown[index]++;
            end
        end
    end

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
