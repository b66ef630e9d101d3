`timescale 1ns/1ps

module push_tile_smoke_tb;

reg clk = 1'b0;
reg rst_n = 1'b0;
reg in_valid = 1'b0;
reg [1:0] in_kind = 2'd0;
reg [127:0] in_data = 128'd0;
reg in_last = 1'b0;
reg out_credit = 1'b0;
reg bist_start = 1'b0;
reg [2:0] bist_sel = 3'd0;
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

push_tile u_tile (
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
    .test_mode(1'b0),
    .test_scan_en(1'b0),
    .test_scan_in(4'd0),
    .test_scan_out(test_scan_out)
);

always #0.5 clk = ~clk;

integer failures = 0;
integer cycle = 0;
integer field_credits = 1;
integer block_credits = 2;
bit stub_pipe;

always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && credit_field)
        field_credits = field_credits + 1;
    if (rst_n && credit_block)
        block_credits = block_credits + 1;
end

// merge node: a credit returns two cycles after each word
reg [1:0] credit_delay = 2'd0;

always @(posedge clk) begin
    credit_delay <= {credit_delay[0], out_valid};
    out_credit <= credit_delay[1];
end

// items sent: field a, blocks a0 a1, field b, block b0
localparam ITEMS = 5;
integer item_kind [0:ITEMS-1];
integer item_unit [0:ITEMS-1];
integer item_count [0:ITEMS-1];
integer item_last [0:ITEMS-1];

function automatic [127:0] record_word(input integer item, input integer index);
    reg [17:0] x;
    reg [17:0] y;
    begin
        x = ((3 + index % 9) << 14) + 18'h1000 + item * 18'h100;
        y = ((4 + index % 5) << 14) + 18'h2000;
        record_word = {1'b0, 3'd0, 16'(index + 256 * item), 18'd100000, 18'd500, -18'sd1000, 18'd2000, y, x};
    end
endfunction

task automatic send_word(input [1:0] kind, input [127:0] data, input last);
    begin
        @(negedge clk);
        in_valid = 1'b1;
        in_kind = kind;
        in_data = data;
        in_last = last;
        @(negedge clk);
        in_valid = 1'b0;
        in_last = 1'b0;
    end
endtask

task automatic send_item(input integer item);
    integer index;
    begin
        send_word(2'd0, {104'd0, 8'(item_count[item]), 8'(item_unit[item]), 5'd0, 1'(item_last[item]), 2'(item_kind[item])}, 1'b0);
        if (item_kind[item] == 0) begin
            for (index = 0; index < 256; index = index + 1)
                send_word(2'd1, 128'd0, index == 255);
        end else begin
            for (index = 0; index <= item_count[item]; index = index + 1)
                send_word(2'd2, record_word(item, index), index == item_count[item]);
        end
    end
endtask

// egress checker
localparam OUT_ITEMS = 5;
integer expect_item [0:OUT_ITEMS-1];
integer out_item = 0;
integer out_word = -1;
integer out_length = 0;
integer out_is_tile = 0;
integer jx_sum = 0;
integer tiles_seen = 0;
integer blocks_seen = 0;

always @(posedge clk) begin
    if (rst_n && out_valid) begin
        if (out_word < 0) begin
            if (out_kind != 2'd0)
                fail_now("egress item does not start with a header");
            if (out_item >= OUT_ITEMS) begin
                fail_now("more egress items than expected");
            end else if (expect_item[out_item] < 0) begin
                out_is_tile = 1;
                out_length = 128;
                jx_sum = 0;
                if (out_data[1:0] != 2'd2 || out_data[2] != 1'b1 || out_data[23:16] != 8'd0 || out_data[15:8] != item_unit[-expect_item[out_item] - 1])
                    fail_now("current tile header wrong");
            end else begin
                out_is_tile = 0;
                out_length = item_count[expect_item[out_item]] + 1;
                if (out_data[1:0] != 2'd1 || out_data[2] != item_last[expect_item[out_item]] || out_data[23:16] != item_count[expect_item[out_item]] || out_data[15:8] != item_unit[expect_item[out_item]])
                    fail_now("block header wrong");
            end
            if (out_data[127:24] != 104'd0 || out_data[7:3] != 5'd0)
                fail_now("header reserved bits set");
            out_word = 0;
        end else begin
            if (out_kind != (out_is_tile ? 2'd2 : 2'd1))
                fail_now("egress word kind wrong");
            if (out_is_tile) begin
                jx_sum = jx_sum + out_data[20:0] + out_data[84:64];
            end else if (stub_pipe && out_data != record_word(expect_item[out_item], out_word) + 128'd1) begin
                fail_now("pushed record differs");
            end
            out_word = out_word + 1;
        end
        if (out_last != (out_word == out_length))
            fail_now("out_last misplaced");
        if (out_word == out_length) begin
            if (out_is_tile) begin
                tiles_seen = tiles_seen + 1;
                $display("current tile %0d out at cycle %0d, jx sum %0d", tiles_seen, cycle, jx_sum);
                if (stub_pipe && jx_sum != item_count[-expect_item[out_item] - 1] + 1 + (out_item == 2 ? item_count[1] + 1 : 0))
                    fail_now("current tile sum wrong");
            end else begin
                blocks_seen = blocks_seen + 1;
                $display("block %0d out at cycle %0d, %0d records", blocks_seen, cycle, out_length);
            end
            out_item = out_item + 1;
            out_word = -1;
        end
    end
end

task automatic fail_now(input string message);
    begin
        $display("FAIL cycle %0d: %s", cycle, message);
        failures = failures + 1;
    end
endtask

task automatic run_bist(input integer expect_macro, input integer expect_addr);
    integer start_cycle;
    integer m;
    begin
        @(negedge clk);
        bist_start = 1'b1;
        start_cycle = cycle;
        @(negedge clk);
        bist_start = 1'b0;
        while (!bist_done)
            @(negedge clk);
        $display("bist done after %0d cycles", cycle - start_cycle);
        if (cycle - start_cycle > 10520)
            fail_now("bist too long");
        for (m = 0; m < 7; m = m + 1) begin
            bist_sel = 3'(m);
            repeat (3) @(negedge clk);
            if (m == expect_macro) begin
                if (bist_pass || bist_fail_addr != 8'(expect_addr))
                    fail_now($sformatf("macro %0d: pass %0d address %0d, expected a failure at %0d", m, bist_pass, bist_fail_addr, expect_addr));
                else
                    $display("macro %0d fails first at address %0d as planted", m, bist_fail_addr);
            end else if (!bist_pass || bist_fail_addr != 8'd0) begin
                fail_now($sformatf("macro %0d: pass %0d address %0d, expected a pass", m, bist_pass, bist_fail_addr));
            end
        end
    end
endtask

integer expect_macro;
integer expect_addr;
integer item;
integer timeout;

initial begin
    stub_pipe = $test$plusargs("stub_pipe");
    if (!$value$plusargs("expect_macro=%d", expect_macro))
        expect_macro = -1;
    if (!$value$plusargs("expect_addr=%d", expect_addr))
        expect_addr = 0;
    item_kind[0] = 0;
    item_unit[0] = 8'h25;
    item_count[0] = 0;
    item_last[0] = 0;
    item_kind[1] = 1;
    item_unit[1] = 8'h25;
    item_count[1] = 7;
    item_last[1] = 0;
    item_kind[2] = 1;
    item_unit[2] = 8'h25;
    item_count[2] = 3;
    item_last[2] = 1;
    item_kind[3] = 0;
    item_unit[3] = 8'h31;
    item_count[3] = 0;
    item_last[3] = 0;
    item_kind[4] = 1;
    item_unit[4] = 8'h31;
    item_count[4] = 0;
    item_last[4] = 1;
    // negative entries are current tiles, of the unit of item -entry - 1
    expect_item[0] = 1;
    expect_item[1] = 2;
    expect_item[2] = -3;
    expect_item[3] = 4;
    expect_item[4] = -5;

    repeat (64) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (!idle)
        fail_now("not idle after reset");
    if ($isunknown({credit_field, credit_block, out_valid, out_kind, out_last, bist_done, bist_pass, bist_fail_addr, idle, count_overflow, outside, test_scan_out}))
        fail_now("control output unknown after reset");

    for (item = 0; item < ITEMS; item = item + 1) begin
        timeout = 0;
        while ((item_kind[item] == 0 ? field_credits : block_credits) == 0 && timeout < 20000) begin
            @(negedge clk);
            timeout = timeout + 1;
        end
        if (item_kind[item] == 0)
            field_credits = field_credits - 1;
        else
            block_credits = block_credits - 1;
        send_item(item);
    end

    timeout = 0;
    while ((out_item < OUT_ITEMS || !idle) && timeout < 20000) begin
        @(negedge clk);
        timeout = timeout + 1;
    end
    if (out_item != OUT_ITEMS)
        fail_now($sformatf("%0d of %0d egress items seen", out_item, OUT_ITEMS));
    if (!idle)
        fail_now("not idle after the work units");
    if (field_credits != 1 || block_credits != 2)
        fail_now($sformatf("credits at the end: field %0d block %0d", field_credits, block_credits));

    run_bist(expect_macro, expect_addr);

    if (failures == 0)
        $display("push_tile smoke: 1 passed, 0 failed");
    else
        $display("push_tile smoke: 0 passed, 1 failed (%0d checks)", failures);
    if (failures != 0)
        $fatal(1, "push_tile smoke failed");
    $finish;
end

endmodule
