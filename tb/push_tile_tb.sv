`timescale 1ns/1ps

module push_tile_tb;

`include "bench_common.svh"

localparam int MAX_WORDS = 16384;
localparam int MAX_ITEMS = 256;
localparam int MERGE_DEPTH = 8;
localparam int RESET_CYCLES = 64;
localparam int IDLE_LATENCY = 4;
localparam int STEADY_MARGIN = 200;
localparam int BIST_LIMIT = 12000;
localparam int BIST_WATCHDOG = 20000;
localparam int RULE_CREDITS = 0;
localparam int RULE_QUIET = 1;
localparam int RULE_OVERRUN = 2;
localparam int RULE_IDLE = 3;
localparam int RULE_PHASE = 4;
localparam int RULE_RESET_IDLE = 5;

// clock and reset
real period_ns;
logic clk;
logic rst_n;

initial begin
    period_ns = plusarg_real("period_ns", 1.0);
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
end

// inputs change a tenth of a cycle after the edge, where outputs are read too, so that nothing races the design
task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 10.0);
endtask

function automatic longint now_cycle();
    return longint'($realtime / period_ns - 0.5);
endfunction

// design ports
logic in_valid;
logic [1:0] in_kind;
logic [127:0] in_data;
logic in_last;
wire credit_field;
wire credit_block;
wire out_valid;
wire [1:0] out_kind;
wire [127:0] out_data;
wire out_last;
logic out_credit;
logic bist_start;
wire bist_done;
logic [2:0] bist_sel;
wire bist_pass;
wire [7:0] bist_fail_addr;
wire idle;
wire count_overflow;
wire outside;
logic test_mode;
logic test_scan_en;
logic [3:0] test_scan_in;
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

// case files
string test_name;
string case_name;
logic [130:0] in_words [0:MAX_WORDS-1];
logic [130:0] out_words [0:MAX_WORDS-1];
logic [31:0] counts [0:15];
int input_words;
int output_words;

// items of the input
int items;
int item_start [0:MAX_ITEMS-1];
int item_length [0:MAX_ITEMS-1];
int item_kind [0:MAX_ITEMS-1];
int item_unit [0:MAX_ITEMS-1];

task automatic load_case();
    string path;
    int index;
    path = {plusarg_text("case_dir", "tests/cases"), "/", case_name};
    for (index = 0; index < 16; index++)
        counts[index] = 32'hffffffff;
    $readmemh({path, ".counts.hex"}, counts);
    input_words = counts[0];
    output_words = counts[1];
    if (counts[0] == 32'hffffffff || input_words > MAX_WORDS || output_words > MAX_WORDS) begin
        report_error({"case ", case_name, " is missing or too large"});
        finish_bench();
    end
    $readmemh({path, ".in.hex"}, in_words, 0, input_words - 1);
    $readmemh({path, ".out.hex"}, out_words, 0, output_words - 1);

    items = 0;
    index = 0;
    while (index < input_words) begin
        logic [127:0] header;
        header = in_words[index][127:0];
        if (in_words[index][129:128] != 2'd0 || header[1:0] > 2'd1 || items >= MAX_ITEMS) begin
            report_error($sformatf("input word %0d of %s is not a header", index, case_name));
            finish_bench();
        end
        item_start[items] = index;
        item_kind[items] = header[1:0];
        item_unit[items] = header[15:8];
        item_length[items] = header[1:0] == 2'd0 ? 257 : header[23:16] + 2;
        index += item_length[items];
        items++;
    end
endtask

// row-bus credits, as the engine holds them
int field_credits;
int block_credits;
int traffic_epoch;
int ingress_gap_percent;
int units_open;
longint open_since;

// blocks in the order sent, for the throughput figures
int blocks_sent;
longint block_sent_cycle [0:MAX_ITEMS-1];

always @(posedge clk) begin
    if (!rst_n) begin
        field_credits = 1;
        block_credits = 2;
    end else begin
        if (credit_field)
            field_credits = field_credits + 1;
        if (credit_block)
            block_credits = block_credits + 1;
        if (field_credits > 1 || block_credits > 2)
            break_rule(RULE_CREDITS, "the tile returned more credits than it was given items");
    end
end

task automatic send_items(input int first, input int last);
    int epoch;
    epoch = traffic_epoch;
    for (int item = first; item < last; item++) begin
        while ((item_kind[item] == 0 ? field_credits : block_credits) == 0 && epoch == traffic_epoch)
            next_cycle();
        if (epoch != traffic_epoch)
            break;
        if (item_kind[item] == 0)
            field_credits = field_credits - 1;
        else
            block_credits = block_credits - 1;
        for (int word = 0; word < item_length[item] && epoch == traffic_epoch; word++) begin
            logic [130:0] line;
            while (chance(ingress_gap_percent)) begin
                in_valid = 1'b0;
                next_cycle();
            end
            line = in_words[item_start[item] + word];
            in_valid = 1'b1;
            in_kind = line[129:128];
            in_data = line[127:0];
            in_last = line[130];
            next_cycle();
            if (word == 0 && item_kind[item] == 0 && epoch == traffic_epoch) begin
                if (units_open == 0)
                    open_since = now_cycle();
                units_open = units_open + 1;
            end
        end
        in_valid = 1'b0;
        if (item_kind[item] == 1 && blocks_sent < MAX_ITEMS && epoch == traffic_epoch) begin
            block_sent_cycle[blocks_sent] = now_cycle();
            blocks_sent++;
        end
    end
    in_valid = 1'b0;
    in_last = 1'b0;
endtask

// merge node model: an eight-word FIFO that returns one credit for each word that leaves it
int fifo_count;
int drain_percent;
bit drain_hold;
int expected_next;
int expected_end;
int reset_edges;
int outside_pulses;
int overflow_pulses;
bit in_current;
int current_unit;
int current_word;
int blocks_out;
bit gap_watch;
bit item_in_flight;
int item_gaps;
longint block_out_cycle [0:MAX_ITEMS-1];
int block_out_unit [0:MAX_ITEMS-1];
int block_out_count [0:MAX_ITEMS-1];

// egress words kept in order for a test that judges them afterwards
bit capture_egress;
int captured_words;
int current_headers;
int current_header_at [0:7];
logic [130:0] captured [0:MAX_WORDS-1];

task automatic capture_word(input logic [130:0] got);
    if (captured_words >= MAX_WORDS)
        return;
    if (got[129:128] == 2'd0 && got[1:0] == 2'd2 && current_headers < 8) begin
        current_header_at[current_headers] = captured_words;
        current_headers++;
    end
    if (got[130] && got[129:128] == 2'd2 && units_open > 0)
        units_open = units_open - 1;
    captured[captured_words] = got;
    captured_words++;
endtask

// a current word holds two nodes of one 2x2 group, and each node is judged on its own
task automatic check_current_word(input logic [127:0] got, input logic [127:0] expected);
    int group;
    group = current_word / 2;
    for (int a = 0; a < 2; a++) begin
        logic [63:0] got_node;
        logic [63:0] expected_node;
        got_node = got[64 * a +: 64];
        expected_node = expected[64 * a +: 64];
        if (got_node !== expected_node)
            report_error($sformatf("unit %0h node (%0d, %0d): got jx %0d jy %0d jz %0d bit 63 %b, expected jx %0d jy %0d jz %0d",
                current_unit, 2 * (group % 8) + a, 2 * (group / 8) + current_word % 2,
                $signed(got_node[20:0]), $signed(got_node[41:21]), $signed(got_node[62:42]), got_node[63],
                $signed(expected_node[20:0]), $signed(expected_node[41:21]), $signed(expected_node[62:42])));
    end
    current_word++;
endtask

task automatic check_word(input logic [130:0] got);
    logic [130:0] expected;
    logic [130:0] compared;
    if (expected_next >= expected_end) begin
        report_error($sformatf("egress word %h after the last expected one", got));
        return;
    end
    expected = out_words[expected_next];
    compared = got;
    if (expected[129:128] == 2'd0) begin
        // the tile cannot know its own number, so the header's tile field is not judged here
        compared[29:27] = expected[29:27];
        in_current = expected[1:0] == 2'd2;
        current_unit = expected[15:8];
        current_word = 0;
        if (expected[1:0] == 2'd1 && blocks_out < MAX_ITEMS) begin
            block_out_cycle[blocks_out] = now_cycle();
            block_out_unit[blocks_out] = expected[15:8];
            block_out_count[blocks_out] = expected[23:16] + 1;
            blocks_out++;
        end
    end
    if (expected[129:128] == 2'd2 && compared[130:128] === expected[130:128])
        check_current_word(compared[127:0], expected[127:0]);
    else if (compared !== expected)
        report_error($sformatf("egress word %0d: got last %b kind %0d %h, expected last %b kind %0d %h",
            expected_next, got[130], got[129:128], got[127:0], expected[130], expected[129:128], expected[127:0]));
    if (got[130] && in_current && units_open > 0)
        units_open = units_open - 1;
    expected_next++;
endtask

always @(posedge clk) begin
    if (!rst_n)
        reset_edges = reset_edges + 1;
    else
        reset_edges = 0;
    if (reset_edges > 3 && (out_valid || credit_field || credit_block || outside || count_overflow))
        break_rule(RULE_QUIET, "an output pulses while the tile has been in reset for three cycles");

    if (!rst_n) begin
        fifo_count = 0;
        item_in_flight = 1'b0;
        out_credit <= 1'b0;
    end else begin
        if (fifo_count > 0 && !drain_hold && chance(drain_percent)) begin
            fifo_count = fifo_count - 1;
            out_credit <= 1'b1;
        end else begin
            out_credit <= 1'b0;
        end
        if (out_valid && phase_watch) begin
            if (fifo_count >= MERGE_DEPTH)
                break_rule(RULE_OVERRUN, "egress word sent without a credit");
            else
                fifo_count = fifo_count + 1;
        end

        // eight credits cover the seven-cycle loop, so with the merge node draining every cycle an item's words
        // leave on consecutive cycles
        if (gap_watch && item_in_flight && !out_valid) begin
            if (item_gaps == 0)
                report_error("a cycle without an egress word inside an item, with the merge node draining every cycle");
            item_gaps++;
        end
        if (out_valid)
            item_in_flight = !out_last;

        if (outside)
            outside_pulses++;
        if (count_overflow)
            overflow_pulses++;
        if (units_open > 0 && now_cycle() - open_since > IDLE_LATENCY && idle)
            break_rule(RULE_IDLE, "idle is high while the tile holds a work unit");
    end
    if (out_valid && reset_edges <= 2 && phase_watch) begin
        if (capture_egress)
            capture_word({out_last, out_kind, out_data});
        else
            check_word({out_last, out_kind, out_data});
    end
end

// outputs come from flip-flops, so they move only at a rising edge of clk
realtime last_edge;
bit phase_watch;

always @(posedge clk)
    last_edge = $realtime;

always @(out_valid or credit_field or credit_block or idle or bist_done or bist_pass or bist_fail_addr
         or count_overflow or outside or out_last or out_kind)
    if (phase_watch && $realtime != last_edge)
        break_rule(RULE_PHASE, $sformatf("a tile output changed %0.3f ns after the last rising edge", $realtime - last_edge));

// rst_n passes the tile's pin register, so idle is low after the second rising edge at which rst_n is low and
// high after the second at which it is high again, whatever the ports carry then
bit [1:0] reset_history;
int history_edges;

always @(posedge clk) begin
    bit sampled;
    sampled = rst_n;
    #(period_ns / 10.0);
    if (history_edges >= 1 && !reset_history[0] && idle)
        break_rule(RULE_RESET_IDLE, "idle is high after the second rising edge of clk in reset");
    if (history_edges >= 2 && reset_history[0] && !reset_history[1] && !idle)
        report_error("idle is low at the second rising edge of clk after rst_n rose");
    reset_history = {reset_history[0], sampled};
    if (history_edges < 2)
        history_edges++;
end

// sequences
task automatic clear_state();
    traffic_epoch++;
    in_valid = 1'b0;
    in_last = 1'b0;
    fifo_count = 0;
    units_open = 0;
    blocks_sent = 0;
    blocks_out = 0;
    in_current = 1'b0;
    outside_pulses = 0;
    overflow_pulses = 0;
endtask

// rst_n falls and rises a fraction of a cycle after an edge, to show that no output follows it directly
task automatic apply_reset(input int cycles, input real phase);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    clear_state();
    #(cycles * period_ns);
    rst_n = 1'b1;
    next_cycle();
endtask

task automatic restart_checks();
    expected_next = 0;
    expected_end = output_words;
endtask

task automatic wait_egress(input int last_word, input int limit);
    int waited;
    waited = 0;
    while (expected_next < last_word && waited < limit) begin
        next_cycle();
        waited++;
    end
    if (expected_next < last_word)
        report_error($sformatf("egress stopped at word %0d of %0d", expected_next, last_word));
endtask

task automatic expect_idle();
    int waited;
    waited = 0;
    while (!idle && waited < 20) begin
        next_cycle();
        waited++;
    end
    if (!idle)
        report_error("idle stays low after every item has left the tile");
endtask

task automatic check_totals();
    if (outside_pulses != counts[3])
        report_error($sformatf("outside pulsed %0d times, expected %0d", outside_pulses, counts[3]));
    if (overflow_pulses != counts[6])
        report_error($sformatf("count_overflow pulsed %0d times, expected %0d", overflow_pulses, counts[6]));
endtask

task automatic run_whole_case(input int limit);
    restart_checks();
    fork
        send_items(0, items);
    join_none
    wait_egress(output_words, limit);
    expect_idle();
    check_totals();
endtask

// steady state is a pair of blocks of one unit whose second block was in the tile well before the first finished
task automatic print_throughput();
    real pairs [$];
    real interval;
    real gap_sum;
    int gaps;
    int multipliers;
    pairs.delete();
    gap_sum = 0.0;
    gaps = 0;
    if (blocks_out != blocks_sent)
        report_error($sformatf("%0d blocks sent but %0d came out", blocks_sent, blocks_out));
    for (int block = 1; block < blocks_out; block++)
        if (block_out_unit[block] == block_out_unit[block - 1]
                && block_sent_cycle[block] + STEADY_MARGIN <= block_out_cycle[block - 1]) begin
            pairs.push_back(real'(block_out_cycle[block] - block_out_cycle[block - 1]) / real'(block_out_count[block]));
        end
    if (pairs.size() == 0) begin
        report_error("no pair of blocks ran in steady state, so the particle interval was not measured");
        return;
    end
    interval = median(pairs);
    for (int block = 1; block < blocks_out; block++)
        if (block_out_unit[block] != block_out_unit[block - 1]) begin
            gap_sum += real'(block_out_cycle[block] - block_out_cycle[block - 1]) - interval * real'(block_out_count[block]);
            gaps++;
        end
    $display("FIGURE particle_interval %0.3f", interval);
    if (gaps > 0)
        $display("FIGURE unit_gap_cycles %0d", int'(gap_sum / real'(gaps)));
    else
        report_error("the case has no unit boundary, so unit_gap_cycles was not measured");
    multipliers = plusarg_number("multipliers", 0);
    if (multipliers == 0) begin
        report_error("+multipliers is needed to judge the interval");
    end else begin
        // the schedule gives ceil(55 / NUM_MULTIPLIERS) cycles a particle
        if (interval < real'(ceil_divide(55, multipliers)) - 0.01 || interval >= real'(ceil_divide(55, multipliers)) + 0.5)
            report_error($sformatf("interval %0.3f does not follow from %0d multipliers", interval, multipliers));
        $display("FIGURE multipliers %0d", multipliers);
    end
endtask

task automatic run_bist(output int cycles);
    int waited;
    bist_start = 1'b1;
    next_cycle();
    bist_start = 1'b0;
    repeat (4) next_cycle();
    if (bist_done)
        report_error("bist_done did not fall at the start of a run");
    waited = 4;
    while (!bist_done && waited < BIST_WATCHDOG) begin
        next_cycle();
        waited++;
    end
    cycles = waited;
    if (!bist_done)
        report_error($sformatf("BIST did not finish within %0d cycles", BIST_WATCHDOG));
    else if (cycles > BIST_LIMIT)
        report_error($sformatf("BIST took %0d cycles from the edge that took bist_start to bist_done, over the limit of %0d",
            cycles, BIST_LIMIT));
endtask

task automatic check_bist_results(input int failing_macro, input int failing_address);
    // select 7 names no macro, and must leave the results alone
    next_cycle();
    bist_sel = 3'd7;
    repeat (4) next_cycle();
    for (int macro = 0; macro < 7; macro++) begin
        next_cycle();
        bist_sel = macro;
        repeat (4) next_cycle();
        if (!bist_done)
            report_error("bist_done fell before the next start");
        if (macro == failing_macro) begin
            if (bist_pass || bist_fail_addr != failing_address)
                report_error($sformatf("macro %0d: pass %b first failing address %0d, expected a failure at %0d",
                    macro, bist_pass, bist_fail_addr, failing_address));
        end else if (!bist_pass || bist_fail_addr != 0) begin
            report_error($sformatf("macro %0d: pass %b first failing address %0d, expected a pass",
                macro, bist_pass, bist_fail_addr));
        end
    end
endtask

task automatic test_workload();
    gap_watch = 1'b1;
    run_whole_case(200000);
    gap_watch = 1'b0;
    if (item_gaps > 0)
        report_error($sformatf("%0d cycles without an egress word inside items", item_gaps));
    print_throughput();
endtask

task automatic test_stall();
    fork
        begin
            while (expected_next < output_words) begin
                drain_hold = 1'b1;
                repeat (1000 + random_below(3000)) next_cycle();
                drain_hold = 1'b0;
                repeat (500 + random_below(4000)) next_cycle();
            end
        end
    join_none
    run_whole_case(400000);
endtask

task automatic test_bist();
    int cycles;
    int failing_macro;
    int failing_address;
    string stuck;
    stuck = plusarg_text("stuck_macro", "");
    failing_macro = -1;
    failing_address = 0;
    if (stuck != "") begin
        failing_macro = macro_number(stuck);
        failing_address = plusarg_number("stuck_addr", 0);
        if (failing_macro < 0)
            report_error({"+stuck_macro=", stuck, " names no macro of the tile"});
    end
    if (bist_done)
        report_error("bist_done is high before any run");
    run_bist(cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    check_bist_results(failing_macro, failing_address);

    // the memories hold BIST patterns now, and a unit must still come out right
    if (failing_macro < 0) begin
        run_whole_case(200000);
        if (!bist_done)
            report_error("bist_done fell without a new start");
        run_bist(cycles);
        check_bist_results(-1, 0);
    end
endtask

// mid-traffic resets at the points listed, each followed by a full pass from the first unit
task automatic test_reset();
    int points [0:4];
    int cycles;
    points[0] = 60;
    points[1] = 700;
    points[2] = 2200;
    points[3] = 3100;
    points[4] = 5600;
    for (int point = 0; point < 5; point++) begin
        restart_checks();
        fork
            send_items(0, items);
        join_none
        repeat (points[point]) next_cycle();
        apply_reset(RESET_CYCLES, 0.25 + 0.1 * point);
    end

    // the first word comes in the first cycle after the reset has ended
    run_whole_case(200000);

    // a BIST start in the first cycle after a reset, with the memories still holding the case
    apply_reset(RESET_CYCLES, 0.5);
    run_bist(cycles);
    check_bist_results(-1, 0);
endtask

// DR-8: reset while the pipeline waits with its clock gate closed behind a stalled egress
task automatic test_gated_reset();
    drain_hold = 1'b1;
    restart_checks();
    fork
        send_items(0, items);
    join_none
    repeat (6000) next_cycle();
    if (idle)
        report_error("idle is high with pushed blocks waiting behind the egress");
    apply_reset(RESET_CYCLES, 0.37);
    drain_hold = 1'b0;

    // reset again in the middle of the first long block, with the egress stalled once more
    restart_checks();
    fork
        send_items(0, items);
    join_none
    repeat (1500) next_cycle();
    drain_hold = 1'b1;
    repeat (400) next_cycle();
    apply_reset(RESET_CYCLES, 0.61);
    drain_hold = 1'b0;
    run_whole_case(200000);
endtask

// nodes of the two current tiles of one unit, node 4 g + bank of group g
logic [63:0] tile_nodes [0:1][0:255];

task automatic take_current_tile(input int tile, input int header_at);
    for (int word = 0; word < 128; word++) begin
        logic [127:0] data;
        data = captured[header_at + 1 + word][127:0];
        for (int half = 0; half < 2; half++)
            tile_nodes[tile][4 * (word / 2) + 2 * (word % 2) + half] = data[64 * half +: 64];
    end
endtask

// the second read-out against the first, if the clear meets the read at group meet. Banks 0 and 1 of a
// group are read one cycle before banks 2 and 3, and the clear writes all four banks of one group a cycle.
function automatic int clear_misses(input int meet);
    int misses;
    misses = 0;
    for (int node = 0; node < 256; node++) begin
        bit kept;
        kept = (node % 4 < 2) ? (node / 4 <= meet) : (node / 4 < meet);
        if (tile_nodes[1][node] !== (kept ? tile_nodes[0][node] : 64'd0))
            misses++;
    end
    return misses;
endfunction

function automatic bit groups_hold_current(input int first, input int last);
    for (int node = 4 * first; node < 4 * last + 4; node++)
        if (tile_nodes[0][node] == 64'd0)
            return 1'b0;
    return 1'b1;
endfunction

// a read of a bank word at the edge that clears it must return the old word. Only a header sent without a
// credit brings the two together. Sent for the buffer whose block is being pushed, it marks that block as the
// last of its unit, so the current tile leaves after it and again after the real last block. A field tile
// sent during the second read-out then clears the banks behind the read, one group a cycle, and overtakes it.
task automatic test_read_at_clear();
    int field;
    int refill;
    int target;
    int meet;
    int best;
    int waited;
    logic [127:0] header;
    field = -1;
    refill = -1;
    for (int item = 0; item + 2 < items; item++)
        if (field < 0 && item_kind[item] == 0 && item_kind[item + 1] == 1 && item_kind[item + 2] == 1
                && !in_words[item_start[item + 1]][2] && in_words[item_start[item + 2]][2])
            field = item;
    for (int item = 0; item < items; item++)
        if (refill < 0 && item_kind[item] == 0 && item != field)
            refill = item;
    if (field < 0 || refill < 0) begin
        report_error({"case ", case_name, " has no unit of a block and a last block, and a second field tile"});
        return;
    end

    capture_egress = 1'b1;
    captured_words = 0;
    current_headers = 0;
    send_items(field, field + 3);

    // first block's header again, marked last
    header = in_words[item_start[field + 1]][127:0];
    header[2] = 1'b1;
    in_valid = 1'b1;
    in_kind = 2'd0;
    in_data = header;
    in_last = 1'b0;
    next_cycle();
    in_valid = 1'b0;

    // both last blocks return the unit's field credit, so it is counted as spent twice
    field_credits = field_credits - 1;

    waited = 0;
    while (current_headers < 2 && waited < 20000) begin
        next_cycle();
        waited++;
    end
    if (current_headers < 2) begin
        report_error($sformatf("%0d current tiles left after a block was marked last without a credit, expected two",
            current_headers));
        capture_egress = 1'b0;
        return;
    end
    if (current_header_at[0] != item_length[field + 1] || captured[0][2] !== 1'b1)
        report_error("the block marked last without a credit did not leave as the last block before the first current tile");
    take_current_tile(0, current_header_at[0]);

    // aim at a group whose neighbours hold current in every node, so that a wrong word cannot pass as cleared
    target = -1;
    for (int group = 8; group < 62; group++)
        if (target < 0 && groups_hold_current(group - 2, group + 2))
            target = group;
    if (target < 0) begin
        report_error("the first current tile has no five groups in a row with current in every node");
        capture_egress = 1'b0;
        return;
    end

    // the clear writes group g at the (g + 4)th edge after the field header is driven, and the read-out reads
    // banks 0 and 1 of group g at the (2 g - 2)th edge after its header has been seen
    repeat (target - 6) next_cycle();
    if (field_credits != 1)
        report_error($sformatf("%0d field credits before the second field tile, expected one", field_credits));
    send_items(refill, refill + 1);

    waited = 0;
    while (captured_words < current_header_at[1] + 129 && waited < 2000) begin
        next_cycle();
        waited++;
    end
    capture_egress = 1'b0;
    if (captured_words < current_header_at[1] + 129) begin
        report_error("the second current tile did not leave whole");
        return;
    end
    take_current_tile(1, current_header_at[1]);

    meet = -1;
    best = 0;
    for (int group = 0; group <= 64; group++) begin
        if (clear_misses(group) == 0 && meet < 0)
            meet = group;
        if (clear_misses(group) < clear_misses(best))
            best = group;
    end
    if (meet < 0) begin
        report_error($sformatf("no group at which the clear meets the read explains the second current tile, %0d nodes differ at the nearest, group %0d",
            clear_misses(best), best));
        for (int node = 0; node < 256; node++) begin
            bit kept;
            string expected;
            kept = (node % 4 < 2) ? (node / 4 <= best) : (node / 4 < best);
            expected = kept ? "the old word" : "zero";
            if (tile_nodes[1][node] !== (kept ? tile_nodes[0][node] : 64'd0))
                report_error($sformatf("group %0d bank %0d: got %h, first read-out %h, expected %s", node / 4, node % 4,
                    tile_nodes[1][node], tile_nodes[0][node], expected));
        end
    end else if (meet < target - 1 || meet > target + 1) begin
        report_error($sformatf("the clear met the read at group %0d, outside groups %0d to %0d, which hold current in every node",
            meet, target - 1, target + 1));
    end else begin
        $display("push_tile_tb: the clear met the read at group %0d", meet);
    end
    expect_idle();
endtask

// watchdog
initial begin
    int limit;
    limit = plusarg_number("timeout_cycles", 600000);
    #1;
    repeat (limit) next_cycle();
    report_error($sformatf("watchdog: the run did not end within %0d cycles", limit));
    finish_bench();
end

task automatic run_test(input string name);
    case (name)
        "workload": test_workload();
        "traffic": run_whole_case(300000);
        "stall": test_stall();
        "bist": test_bist();
        "reset": test_reset();
        "gated_reset": test_gated_reset();
        "read_at_clear": test_read_at_clear();
        default: report_error({"unknown test ", name});
    endcase
endtask

initial begin
    int first;
    errors = 0;
    clear_rules();
    error_limit = 20;
    random_state = plusarg_number("seed", 1) * 32'h9e3779b9 + 32'h1234567;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_kind = 2'd0;
    in_data = 128'd0;
    in_last = 1'b0;
    out_credit = 1'b0;
    bist_start = 1'b0;
    bist_sel = 3'd0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_scan_in = 4'd0;
    field_credits = 1;
    block_credits = 2;
    traffic_epoch = 0;
    units_open = 0;
    open_since = 0;
    fifo_count = 0;
    drain_hold = 1'b0;
    expected_next = 0;
    expected_end = 0;
    reset_edges = 0;
    outside_pulses = 0;
    overflow_pulses = 0;
    in_current = 1'b0;
    current_unit = 0;
    current_word = 0;
    blocks_sent = 0;
    blocks_out = 0;
    gap_watch = 1'b0;
    item_in_flight = 1'b0;
    item_gaps = 0;
    phase_watch = 1'b0;
    capture_egress = 1'b0;
    captured_words = 0;
    current_headers = 0;
    last_edge = 0.0;
    reset_history = 2'b11;
    history_edges = 0;
    test_name = plusarg_text("test", "workload");
    case_name = plusarg_text("case", "tile_basic");
    drain_percent = plusarg_number("drain_percent", 100);
    ingress_gap_percent = plusarg_number("gap_percent", 0);
    load_case();
    $display("push_tile_tb: test %s, case %s, %0d items", test_name, case_name, items);

    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();
    phase_watch = 1'b1;
    expect_idle();

    // tests listed with commas run in turn, each after a reset
    first = 0;
    for (int place = 0; place <= test_name.len(); place++) begin
        if (place == test_name.len() || test_name[place] == ",") begin
            if (first > 0) begin
                apply_reset(RESET_CYCLES, 0.5);
                drain_hold = 1'b0;
                expect_idle();
            end
            run_test(test_name.substr(first, place - 1));
            first = place + 1;
        end
    end
    repeat (10) next_cycle();
    finish_bench();
end

endmodule
