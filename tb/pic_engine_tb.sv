`timescale 1ns/1ps

module pic_engine_tb;

`include "bench_common.svh"

localparam int MAX_BEATS = 32768;
localparam int SPARE_BEAT = MAX_BEATS - 1;
localparam int MAX_CASE_ITEMS = 512;
localparam int MAX_GATES = 64;
localparam int TILES = 8;
localparam int MAX_TILE_BLOCKS = 64;
localparam int RESET_CYCLES = 64;
localparam int APB_RESET_CYCLES = 8;
localparam int STEADY_MARGIN = 200;
localparam int BIST_LIMIT = 12000;
localparam int RULE_RESET_WINDOW = 0;
localparam int RULE_HOLD = 1;
localparam int RULE_READY_RATE = 2;
localparam int RULE_PHASE = 3;
localparam int RULE_APB_PHASE = 4;

// a field tile that waits for a free tile must be taken whole within this many cycles after the first unit
// closes: 256 for its beats at the ingress rate, and the rest for the dispatcher to see the free tile
localparam int SERVE_CYCLES = 400;

// once egr_ready stays high, the queued words must leave at one tile word a cycle, which eight credits allow
// every tile, and each item may take one credit loop of seven cycles more to start. Four credits or a
// nine-cycle loop take 1.75 or 1.125 cycles a word, which is over the bound while items average more than 56
// words.
localparam int DRAIN_ITEM_CYCLES = 7;

// a core access that completes this long after rst_n fell may still carry data, since the APB side sees
// the core reset only through the core synchronizer and its own one
localparam real RESET_NOTICE_NS = 50.0;

localparam logic [11:0] ID = 12'h000;
localparam logic [11:0] BIST_CTRL = 12'h004;
localparam logic [11:0] STATUS = 12'h008;
localparam logic [11:0] STATUS_CLEAR = 12'h00C;
localparam logic [11:0] OUTSIDE_COUNT = 12'h010;
localparam logic [11:0] OVERFLOW_TILES = 12'h014;
localparam logic [11:0] BIST_CYCLES = 12'h018;
localparam logic [11:0] UNITS_DONE = 12'h01C;
localparam logic [11:0] BIST_RESULT = 12'h100;
localparam logic [31:0] ID_VALUE = 32'h50494303;
localparam logic [31:0] CLEAR_UNITS = 32'h00000100;

// clocks
real period_ns;
real pclk_ns;
logic clk;
logic pclk;
logic rst_n;
logic presetn;

initial begin
    period_ns = plusarg_real("period_ns", 1.0);
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
end

initial begin
    real phase;
    pclk_ns = plusarg_real("pclk_ns", 10.0);
    phase = plusarg_real("pclk_phase_ns", 0.29);
    pclk = 1'b0;
    #(phase);
    forever #(pclk_ns / 2.0) pclk = ~pclk;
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
logic ing_valid;
wire ing_ready;
logic [255:0] ing_data;
logic ing_last;
wire egr_valid;
logic egr_ready;
wire [255:0] egr_data;
wire egr_last;
logic apb_psel;
logic apb_penable;
logic apb_pwrite;
logic [11:0] apb_paddr;
logic [31:0] apb_pwdata;
wire [31:0] apb_prdata;
wire apb_pready;
wire apb_pslverr;
logic test_mode;
logic test_scan_en;
logic [33:0] test_scan_in;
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

// case files
string test_name;
string case_name;
logic [256:0] ingress [0:MAX_BEATS-1];
logic [256:0] egress [0:MAX_BEATS-1];
logic [39:0] gates [0:MAX_GATES-1];
logic [31:0] counts [0:31];
int ingress_beats;
int gate_count;
int reset_beat;
int tile_offset [0:TILES-1];
int tile_length [0:TILES-1];
int waiting_beat;

// role of each ingress beat, from the headers
bit beat_payload_more [0:MAX_BEATS-1];
bit beat_block_end [0:MAX_BEATS-1];
bit beat_field_start [0:MAX_BEATS-1];
int beat_unit [0:MAX_BEATS-1];

// units whose block leaves with 2 in bits 1:0 of its first payload word, the kind bits of a current tile
bit unit_marked [0:255];
int case_current_tiles;

// items of the case, and the tile of each unit as the expected egress gives it (-1 for none, -2 for more
// than one)
int case_items;
int case_item_first [0:MAX_CASE_ITEMS-1];
int case_item_beats [0:MAX_CASE_ITEMS-1];
int case_item_kind [0:MAX_CASE_ITEMS-1];
int case_item_unit [0:MAX_CASE_ITEMS-1];
int case_item_count [0:MAX_CASE_ITEMS-1];
int unit_tile [0:255];

// tile words in each expected egress beat, and the first beat of each item
int egress_beat_words [0:MAX_BEATS-1];
bit egress_beat_first [0:MAX_BEATS-1];

task automatic load_case();
    string path;
    int beat;
    path = {plusarg_text("case_dir", "tests/cases"), "/", case_name};
    for (int index = 0; index < 32; index++)
        counts[index] = 32'hffffffff;
    $readmemh({path, ".counts.hex"}, counts);
    ingress_beats = counts[0];
    gate_count = counts[8];
    reset_beat = counts[9];
    waiting_beat = counts[26];
    if (counts[0] == 32'hffffffff || counts[0] >= MAX_BEATS || counts[1] > MAX_BEATS || counts[8] > MAX_GATES) begin
        report_error({"case ", case_name, " is missing or too large"});
        finish_bench();
    end
    $readmemh({path, ".ingress.hex"}, ingress, 0, ingress_beats - 1);
    if (counts[1] > 0)
        $readmemh({path, ".egress.hex"}, egress, 0, counts[1] - 1);
    if (gate_count > 0)
        $readmemh({path, ".gates.hex"}, gates, 0, gate_count - 1);
    for (int tile = 0; tile < TILES; tile++) begin
        tile_offset[tile] = counts[10 + tile];
        tile_length[tile] = counts[18 + tile];
    end

    // the length of an item follows from its header, whatever ing_last says
    case_items = 0;
    beat = 0;
    while (beat < ingress_beats) begin
        logic [255:0] header;
        int length;
        header = ingress[beat][255:0];
        length = header[1:0] == 2'd0 ? 129 : header[1:0] == 2'd1 ? 1 + (header[23:16] + 2) / 2 : 1;
        if (case_items < MAX_CASE_ITEMS) begin
            case_item_first[case_items] = beat;
            case_item_beats[case_items] = length;
            case_item_kind[case_items] = header[1:0];
            case_item_unit[case_items] = header[15:8];
            case_item_count[case_items] = header[23:16] + 1;
            case_items++;
        end
        for (int index = 0; index < length && beat + index < ingress_beats; index++) begin
            beat_payload_more[beat + index] = index > 0 && index < length - 1;
            beat_block_end[beat + index] = header[1:0] == 2'd1 && index == length - 1;
            beat_field_start[beat + index] = header[1:0] == 2'd0 && index == 0;
            beat_unit[beat + index] = header[15:8];
        end
        beat += length;
    end

    for (int unit = 0; unit < 256; unit++) begin
        unit_tile[unit] = -1;
        unit_marked[unit] = 1'b0;
    end
    case_current_tiles = 0;
    for (int tile = 0; tile < TILES; tile++) begin
        beat = tile_offset[tile];
        while (beat < tile_offset[tile] + tile_length[tile]) begin
            logic [255:0] header;
            int records;
            int length;
            header = egress[beat][255:0];
            if (unit_tile[header[15:8]] == -1 || unit_tile[header[15:8]] == tile)
                unit_tile[header[15:8]] = tile;
            else
                unit_tile[header[15:8]] = -2;
            records = header[23:16] + 1;
            length = header[1:0] == 2'd2 ? 65 : 1 + (records + 1) / 2;
            if (header[1:0] == 2'd2)
                case_current_tiles++;
            else if (egress[beat + 1][1:0] == 2'd2)
                unit_marked[header[15:8]] = 1'b1;

            // a header beat and the last beat of an odd block carry one tile word, the others two
            for (int index = 0; index < length && beat + index < MAX_BEATS; index++) begin
                egress_beat_first[beat + index] = index == 0;
                egress_beat_words[beat + index] = index == 0 || (header[1:0] == 2'd1 && index == length - 1 && records % 2 == 1) ? 1 : 2;
            end
            beat += length;
        end
    end
    if (counts[27] != case_current_tiles)
        report_error($sformatf("case %s gives UNITS_DONE %0d, but its egress holds %0d current tiles", case_name,
            counts[27], case_current_tiles));
endtask

// engine state as the bench sees it
int traffic_epoch;
int ingress_gap_percent;
int egress_ready_percent;
bit egress_hold;
bit unit_closed [0:255];
int units_open;
int offered_beat;
longint first_accept_cycle;
longint last_egress_cycle;
int beats_accepted;
longint ready_mark;
longint first_ready_after_mark;
longint first_close_cycle;
int watched_beat;
longint watched_taken_cycle;

// units that the sender may still open, or -1 for no limit, and the current tiles that have left since the
// case was last started
int unit_credits;
int pass_closed;

// blocks as they were taken and as they left, per unit and per tile
int unit_blocks_in [0:255];
longint block_in_cycle [0:255][0:31];
int tile_blocks [0:TILES-1];
longint tile_block_cycle [0:TILES-1][0:MAX_TILE_BLOCKS-1];
int tile_block_unit [0:TILES-1][0:MAX_TILE_BLOCKS-1];
int tile_block_index [0:TILES-1][0:MAX_TILE_BLOCKS-1];
int tile_block_count [0:TILES-1][0:MAX_TILE_BLOCKS-1];
int unit_blocks_out [0:255];

task automatic clear_traffic();
    traffic_epoch++;
    units_open = 0;
    beats_accepted = 0;
    first_accept_cycle = -1;
    first_close_cycle = -1;
    watched_beat = -1;
    watched_taken_cycle = -1;
    pass_closed = 0;
    for (int unit = 0; unit < 256; unit++) begin
        unit_closed[unit] = 1'b0;
        unit_blocks_in[unit] = 0;
        unit_blocks_out[unit] = 0;
    end
    for (int tile = 0; tile < TILES; tile++)
        tile_blocks[tile] = 0;
endtask

// sender: beats in file order, a gated beat only after its unit has closed
task automatic send_beats(input int first, input int last);
    int epoch;
    int gate;
    bit taken;
    epoch = traffic_epoch;
    gate = 0;
    for (int beat = first; beat < last && epoch == traffic_epoch; beat++) begin
        while (gate < gate_count && gates[gate][39:8] < beat)
            gate++;
        if (gate < gate_count && gates[gate][39:8] == beat)
            while (!unit_closed[gates[gate][7:0]] && epoch == traffic_epoch)
                next_cycle();
        if (beat_field_start[beat]) begin
            while (unit_credits == 0 && epoch == traffic_epoch)
                next_cycle();
            if (unit_credits > 0 && epoch == traffic_epoch)
                unit_credits--;
        end
        while (chance(ingress_gap_percent) && epoch == traffic_epoch) begin
            ing_valid = 1'b0;
            next_cycle();
        end
        if (epoch != traffic_epoch)
            break;
        offered_beat = beat;
        ing_valid = 1'b1;
        ing_data = ingress[beat][255:0];
        ing_last = ingress[beat][256];
        do begin
            taken = ing_ready;
            next_cycle();
        end while (!taken && epoch == traffic_epoch);
        if (epoch == traffic_epoch)
            ing_valid = 1'b0;
    end
    if (epoch == traffic_epoch) begin
        ing_valid = 1'b0;
        ing_last = 1'b0;
    end
endtask

// receiver state
int tile_next [0:TILES-1];
bit item_open;
int item_tile;
int item_left;
int item_kind;
int item_unit;
int egress_taken;
int current_group;
int item_index;
bit item_marked;

task automatic drop_open_item();
    item_open = 1'b0;
endtask

// UNITS_DONE as the bench sees it: the value that a reset or a resolved clear left, and the times of the
// current tiles whose last beat was taken since
int units_base;
realtime units_times [$];
realtime core_reset_end;

task automatic units_restart(input int value);
    units_base = value;
    units_times.delete();
endtask

function automatic int units_expected();
    return units_base + units_times.size();
endfunction

function automatic int units_before(input realtime moment);
    int count;
    count = units_base;
    foreach (units_times[index])
        if (units_times[index] < moment)
            count++;
    return count;
endfunction

// egress stepping: with step_on, a beat is taken only once it has been seen held, so that a test can
// stop the stream at a chosen beat. A stop names the kind of the item, the beat within it (-1 for its
// last) and, for a block, whether its first payload word has 2 in bits 1:0.
bit step_on;
bit step_pause;
int step_ready_percent;
int step_stop_kind;
int step_stop_beat;
bit step_stop_marked;
bit step_held;
int step_release;

function automatic bit step_stop_here(input logic [256:0] beat);
    int kind;
    int index;
    bit marked;
    if (step_pause)
        return 1'b1;
    kind = item_open ? item_kind : beat[1:0];
    index = item_open ? item_index : 0;
    marked = item_open && (item_index == 1 ? beat[1:0] == 2'd2 : item_marked);
    if (kind != step_stop_kind || (step_stop_marked && !marked))
        return 1'b0;
    return step_stop_beat < 0 ? beat[256] : index == step_stop_beat;
endfunction

// reset windows: ing_ready and egr_valid are low from the third rising edge after rst_n falls until the
// third after it rises, and a held egress beat stays offered until then
int low_edges;
int high_edges;
int last_low_run;
bit must_be_low;
bit stream_watch;
logic previous_valid;
logic previous_ready;
logic [256:0] previous_beat;
bit payload_pending;
int payload_beat;

always @(posedge clk) begin
    if (!rst_n) begin
        low_edges = low_edges + 1;
        high_edges = 0;
    end else begin
        if (high_edges == 0 && low_edges > 0)
            last_low_run = low_edges;
        high_edges = high_edges + 1;
        low_edges = 0;
    end
    must_be_low = stream_watch && ((!rst_n && low_edges >= 4) || (rst_n && high_edges <= 3 && last_low_run >= 4));
    if (must_be_low) begin
        assert (!ing_ready) else break_rule(RULE_RESET_WINDOW, "ing_ready is high inside the reset window of rst_n");
        assert (!egr_valid) else break_rule(RULE_RESET_WINDOW, "egr_valid is high inside the reset window of rst_n");
    end
    if (stream_watch && previous_valid && !previous_ready && !must_be_low)
        assert (egr_valid && {egr_last, egr_data} === previous_beat)
        else break_rule(RULE_HOLD, "an egress beat changed or was withdrawn before it was taken");
    if (stream_watch && payload_pending && !must_be_low)
        assert (!ing_ready)
        else break_rule(RULE_READY_RATE, $sformatf("ing_ready is high in the cycle after payload beat %0d was taken", payload_beat));
    payload_pending = 1'b0;
    if (!rst_n && low_edges == 4) begin
        drop_open_item();
        units_restart(0);
    end

    if (ready_mark >= 0 && first_ready_after_mark < 0 && ing_ready)
        first_ready_after_mark = now_cycle();
    if (ing_valid && ing_ready && stream_watch && !must_be_low) begin
        beats_accepted++;
        if (first_accept_cycle < 0)
            first_accept_cycle = now_cycle();
        payload_pending = beat_payload_more[offered_beat];
        payload_beat = offered_beat;
        if (offered_beat == watched_beat)
            watched_taken_cycle = now_cycle();
        if (beat_field_start[offered_beat])
            units_open++;
        if (beat_block_end[offered_beat] && unit_blocks_in[beat_unit[offered_beat]] < 32) begin
            block_in_cycle[beat_unit[offered_beat]][unit_blocks_in[beat_unit[offered_beat]]] = now_cycle();
            unit_blocks_in[beat_unit[offered_beat]]++;
        end
    end
    if (egr_valid && egr_ready && stream_watch && !must_be_low)
        take_egress_beat({egr_last, egr_data});

    previous_valid = egr_valid;
    previous_ready = egr_ready;
    previous_beat = {egr_last, egr_data};
    if (!step_on)
        egr_ready <= !egress_hold && chance(egress_ready_percent);
    else if (!(egr_valid && !egr_ready && stream_watch && !must_be_low))
        egr_ready <= 1'b0;
    else if (!step_stop_here({egr_last, egr_data}))
        egr_ready <= chance(step_ready_percent);
    else if (step_release > 0) begin
        step_release--;
        step_held = 1'b0;
        egr_ready <= 1'b1;
    end else begin
        step_held = 1'b1;
        egr_ready <= 1'b0;
    end
end

// receiver: items per tile, in the order the model gives for that tile
task automatic take_egress_beat(input logic [256:0] beat);
    int index;
    egress_taken++;
    last_egress_cycle = now_cycle();
    if (!item_open) begin
        item_tile = beat[29:27];
        item_kind = beat[1:0];
        item_unit = beat[15:8];
        item_left = item_kind == 1 ? 1 + (beat[23:16] + 2) / 2 : item_kind == 2 ? 65 : 1;
        item_open = 1'b1;
        current_group = 0;
        item_index = 0;
        item_marked = 1'b0;
        if (item_kind != 1 && item_kind != 2)
            report_error($sformatf("egress header of kind %0d", item_kind));
        if (item_kind == 1 && tile_blocks[item_tile] < MAX_TILE_BLOCKS) begin
            tile_block_cycle[item_tile][tile_blocks[item_tile]] = now_cycle();
            tile_block_unit[item_tile][tile_blocks[item_tile]] = item_unit;
            tile_block_index[item_tile][tile_blocks[item_tile]] = unit_blocks_out[item_unit];
            tile_block_count[item_tile][tile_blocks[item_tile]] = beat[23:16] + 1;
            tile_blocks[item_tile]++;
            unit_blocks_out[item_unit]++;
        end
    end
    if (tile_next[item_tile] >= tile_length[item_tile]) begin
        report_error($sformatf("tile %0d sent beat %h after its last expected one", item_tile, beat));
    end else begin
        index = tile_offset[item_tile] + tile_next[item_tile];
        if (item_kind == 2 && item_left <= 64 && beat[256] === egress[index][256])
            check_current_beat(beat[255:0], egress[index][255:0]);
        else if (beat !== egress[index])
            report_error($sformatf("tile %0d egress beat %0d: got last %b %h, expected last %b %h", item_tile,
                tile_next[item_tile], beat[256], beat[255:0], egress[index][256], egress[index][255:0]));
        tile_next[item_tile]++;
    end
    if (item_index == 1)
        item_marked = beat[1:0] == 2'd2;
    item_index++;
    item_left--;
    if (item_left == 0) begin
        item_open = 1'b0;
        if (item_kind == 2) begin
            units_times.push_back($realtime);
            pass_closed++;
            unit_closed[item_unit] = 1'b1;
            if (first_close_cycle < 0)
                first_close_cycle = now_cycle();
            if (units_open > 0)
                units_open--;
        end
    end
endtask

// a current beat holds one 2x2 group of nodes, and each node is judged on its own
task automatic check_current_beat(input logic [255:0] got, input logic [255:0] expected);
    for (int quarter = 0; quarter < 4; quarter++) begin
        logic [63:0] got_node;
        logic [63:0] expected_node;
        got_node = got[64 * quarter +: 64];
        expected_node = expected[64 * quarter +: 64];
        if (got_node !== expected_node)
            report_error($sformatf("tile %0d unit %0h node (%0d, %0d): got jx %0d jy %0d jz %0d bit 63 %b, expected jx %0d jy %0d jz %0d",
                item_tile, item_unit, 2 * (current_group % 8) + quarter % 2, 2 * (current_group / 8) + quarter / 2,
                $signed(got_node[20:0]), $signed(got_node[41:21]), $signed(got_node[62:42]), got_node[63],
                $signed(expected_node[20:0]), $signed(expected_node[41:21]), $signed(expected_node[62:42])));
    end
    current_group++;
endtask

function automatic bit egress_complete();
    for (int tile = 0; tile < TILES; tile++)
        if (tile_next[tile] < tile_length[tile])
            return 1'b0;
    return 1'b1;
endfunction

task automatic restart_receiver();
    for (int tile = 0; tile < TILES; tile++)
        tile_next[tile] = 0;
    item_open = 1'b0;
endtask

// tile words and items that have still to leave
task automatic remaining_egress(output int words, output int items);
    words = 0;
    items = item_open;
    for (int tile = 0; tile < TILES; tile++)
        for (int index = tile_offset[tile] + tile_next[tile]; index < tile_offset[tile] + tile_length[tile]; index++) begin
            words += egress_beat_words[index];
            items += egress_beat_first[index];
        end
endtask

task automatic wait_egress(input int limit);
    int waited;
    waited = 0;
    while (!egress_complete() && waited < limit) begin
        next_cycle();
        waited++;
    end
    for (int tile = 0; tile < TILES; tile++)
        if (tile_next[tile] < tile_length[tile])
            report_error($sformatf("tile %0d stopped after %0d of %0d egress beats", tile, tile_next[tile], tile_length[tile]));
endtask

// stream outputs come from flip-flops, so they move only at a rising edge of clk
realtime last_clk_edge;
bit phase_watch;

always @(posedge clk)
    last_clk_edge = $realtime;

always @(ing_ready or egr_valid)
    if (phase_watch && $realtime != last_clk_edge)
        break_rule(RULE_PHASE, $sformatf("ing_ready or egr_valid changed %0.3f ns after the last rising edge of clk",
            $realtime - last_clk_edge));

// and the APB outputs only at a rising edge of pclk. Scan mode passes the raw resets around their
// synchronizers, so the rule holds only with test_mode low.
realtime last_pclk_edge;

always @(posedge pclk)
    last_pclk_edge = $realtime;

always @(apb_pready or apb_pslverr or apb_prdata)
    if (phase_watch && !test_mode && $realtime != last_pclk_edge)
        break_rule(RULE_APB_PHASE, $sformatf("apb_pready, apb_pslverr or apb_prdata changed %0.3f ns after the last rising edge of pclk",
            $realtime - last_pclk_edge));

// APB master
int apb_gap_max;
bit apb_busy;
realtime apb_started;
realtime apb_finished;

// inputs change a tenth of a period after a pclk edge, and pready is read in the middle of the cycle
task automatic next_pclk();
    @(posedge pclk);
    #(pclk_ns / 10.0);
endtask

// one copy of the transfer for every access, since a class method is not copied into its callers as a
// module task is
class apb_master;
    static task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output bit error, output bit completed);
        int waited;
        bit ready;
        while (apb_busy)
            next_pclk();
        apb_busy = 1'b1;
        completed = 1'b0;
        error = 1'b0;
        read_data = 32'd0;
        ready = 1'b0;
        next_pclk();
        repeat (random_below(apb_gap_max + 1)) next_pclk();
        if (presetn) begin
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = data;
            apb_started = $realtime;
            next_pclk();
            if (presetn) begin
                apb_penable = 1'b1;
                waited = 0;
                do begin
                    #(pclk_ns / 2.0);
                    ready = apb_pready;
                    if (ready) begin
                        error = apb_pslverr;
                        read_data = apb_prdata;
                    end
                    next_pclk();
                    waited++;
                end while (presetn && !ready && waited < 400);
                if (presetn && ready) begin
                    completed = 1'b1;
                    apb_finished = $realtime;
                end else if (presetn) begin
                    report_error($sformatf("APB access to %h got no pready in 400 cycles", address));
                end
            end
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_busy = 1'b0;
    endtask
endclass

task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    bit completed;
    apb_master::transfer(1'b0, address, 32'd0, value, error, completed);
    if (!completed)
        report_error($sformatf("APB read of %h did not complete", address));
endtask

task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] unused;
    bit completed;
    apb_master::transfer(1'b1, address, value, unused, error, completed);
    if (!completed)
        report_error($sformatf("APB write of %h did not complete", address));
endtask

task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    bit error;
    apb_read(address, value, error);
    if (error || (value & mask) !== (expected & mask))
        report_error($sformatf("read of %h gave %h with pslverr %b, expected %h under mask %h", address, value, error,
            expected, mask));
endtask

task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input bit expected_error);
    bit error;
    apb_write(address, value, error);
    if (error !== expected_error)
        report_error($sformatf("write of %h to %h gave pslverr %b, expected %b", value, address, error, expected_error));
endtask

// an access starts at the edge of pclk that samples apb_psel high and ends at the one that samples apb_pready
// high. A UNITS_DONE read holds every current tile whose last beat was taken before it started and none
// taken after it ended. A read that a core reset overlaps is not judged.
always @(posedge rst_n)
    core_reset_end = $realtime;

function automatic realtime access_start();
    return apb_started + 0.9 * pclk_ns;
endfunction

function automatic realtime access_end();
    return apb_finished - 0.1 * pclk_ns;
endfunction

task automatic check_units_read(input logic [31:0] value, input bit error, input string where);
    int least;
    int most;
    if (!rst_n || core_reset_end > access_start())
        return;
    least = units_before(access_start());
    most = units_before(access_end() + 0.001);
    if (error || value < least || value > most)
        report_error($sformatf("UNITS_DONE %s read %0d with pslverr %b, expected %0d to %0d", where, value, error,
            least, most));
endtask

task automatic expect_units(input string where);
    logic [31:0] value;
    bit error;
    apb_read(UNITS_DONE, value, error);
    check_units_read(value, error, where);
endtask

// register reads beside the streams, judged only where timing cannot change the answer
bit background_on;
bit background_running;

task automatic background_apb();
    logic [11:0] unlisted [0:3];
    unlisted[0] = 12'h020;
    unlisted[1] = 12'h0FC;
    unlisted[2] = 12'h200;
    unlisted[3] = 12'hFFC;
    background_running = 1'b1;
    while (background_on) begin
        logic [31:0] value;
        bit error;
        bit completed;
        bit open_before;
        case (random_below(5))
            4: begin
                apb_master::transfer(1'b0, UNITS_DONE, 32'd0, value, error, completed);
                if (completed)
                    check_units_read(value, error, "beside the streams");
            end
            0: begin
                apb_master::transfer(1'b0, ID, 32'd0, value, error, completed);
                if (completed && (error || value !== ID_VALUE))
                    report_error($sformatf("ID read gave %h with pslverr %b", value, error));
            end
            1: begin
                logic [11:0] address;
                address = unlisted[random_below(4)];
                apb_master::transfer(1'b0, address, 32'd0, value, error, completed);
                if (completed && (error || value !== 32'd0))
                    report_error($sformatf("unlisted address %h read %h with pslverr %b", address, value, error));
            end
            2: begin
                apb_master::transfer(1'b1, unlisted[random_below(4)], random_word(), value, error, completed);
                if (completed && error)
                    report_error("a write to an unlisted address set pslverr");
            end
            default: begin
                open_before = units_open > 0;
                apb_master::transfer(1'b0, STATUS, 32'd0, value, error, completed);
                if (completed && error)
                    report_error("STATUS read set pslverr while the core ran");
                if (completed && !error && value[4])
                    report_error("STATUS shows bist_running during traffic");
                if (completed && !error && open_before && units_open > 0 && !value[7])
                    report_error("STATUS shows engine_busy low while a work unit is open");
            end
        endcase
    end
    background_running = 1'b0;
endtask

task automatic start_background();
    background_on = 1'b1;
    fork
        background_apb();
    join_none
endtask

task automatic stop_background();
    background_on = 1'b0;
    while (background_running)
        next_pclk();
endtask

// end-of-run registers, from the case counts and what the bench did
bit bist_done_expected;
bit bist_pass_expected;

task automatic check_end_registers();
    logic [31:0] status;
    status = 32'd0;
    status[1] = counts[5] != 0;
    status[2] = counts[6] != 0;
    status[3] = counts[3] != 0;
    status[5] = bist_done_expected;
    status[6] = bist_done_expected && bist_pass_expected;
    repeat (20) next_cycle();
    expect_read(STATUS, status, 32'h000000ff);
    expect_read(OUTSIDE_COUNT, counts[3], 32'hffffffff);
    expect_read(OVERFLOW_TILES, counts[5], 32'h000000ff);
    expect_read(ID, ID_VALUE, 32'hffffffff);
    expect_units("at the end of the run");
endtask

// a run that sent the whole case once since the last reset must have seen every current tile of the model
task automatic expect_case_units();
    if (units_expected() != counts[27])
        report_error($sformatf("%0d current tiles left since the reset, the model gives %0d", units_expected(),
            counts[27]));
endtask

// resets
task automatic on_core_reset();
    traffic_epoch++;
    ing_valid = 1'b0;
    ing_last = 1'b0;
    bist_done_expected = 1'b0;
    bist_pass_expected = 1'b0;
endtask

// both resets are held for exactly their minimum lengths, and the shorter one ends first
task automatic hold_resets(input bit core, input bit apb);
    realtime core_length;
    realtime apb_length;
    core_length = core ? RESET_CYCLES * period_ns : 0.0;
    apb_length = apb ? APB_RESET_CYCLES * pclk_ns : 0.0;
    if (apb_length < core_length) begin
        #(apb_length);
        presetn = 1'b1;
        #(core_length - apb_length);
        rst_n = 1'b1;
    end else begin
        #(core_length);
        rst_n = 1'b1;
        #(apb_length - core_length);
        presetn = 1'b1;
    end
endtask

// resets fall a fraction of a cycle after a clk edge
task automatic pulse_resets(input bit core, input bit apb, input real phase);
    @(posedge clk);
    #(phase * period_ns);
    if (core) begin
        rst_n = 1'b0;
        on_core_reset();
    end
    if (apb)
        presetn = 1'b0;
    hold_resets(core, apb);
endtask

// after a reset the sender starts again with the case from its first beat
task automatic start_case(input int first, input int last);
    clear_traffic();
    restart_receiver();
    fork
        send_beats(first, last);
    join_none
endtask

task automatic run_case(input int limit);
    start_case(0, ingress_beats);
    wait_egress(limit);
endtask

// the least span of a case, from the first beat taken to the last beat out. The engine moves at most one word
// a cycle into the tiles, a tile pushes at most one particle an interval after the particle has arrived, a
// block waits for the buffer whose previous block must first have been pushed, and a current tile leaves after
// the last push of its unit, at one word a cycle. Every latency is left out, so the real span is longer.
function automatic longint least_span(input int interval);
    longint words;
    longint span;
    longint push_end [0:TILES-1];
    longint buffer_free [0:TILES-1][0:1];
    int blocks [0:TILES-1];
    words = 0;
    for (int tile = 0; tile < TILES; tile++) begin
        push_end[tile] = 0;
        buffer_free[tile][0] = 0;
        buffer_free[tile][1] = 0;
        blocks[tile] = 0;
    end
    for (int item = 0; item < case_items; item++) begin
        int tile;
        longint start;
        tile = unit_tile[case_item_unit[item]];
        if (tile < 0 || case_item_kind[item] > 1)
            continue;
        if (case_item_kind[item] == 0) begin
            words += 257;
        end else begin
            start = words > buffer_free[tile][blocks[tile] % 2] ? words : buffer_free[tile][blocks[tile] % 2];
            words = start + 1 + case_item_count[item];
            push_end[tile] = (push_end[tile] > start + 1 ? push_end[tile] : start + 1) + case_item_count[item] * interval;
            buffer_free[tile][blocks[tile] % 2] = push_end[tile];
            blocks[tile]++;
        end
    end
    span = 0;
    for (int tile = 0; tile < TILES; tile++)
        if (blocks[tile] > 0 && push_end[tile] + 128 > span)
            span = push_end[tile] + 128;
    return span;
endfunction

// figures
task automatic print_rate();
    real span;
    longint least;
    int interval;
    span = real'(last_egress_cycle - first_accept_cycle);
    if (counts[2] == 0 || first_accept_cycle < 0) begin
        report_error("no particle was taken, so cycles_per_particle was not measured");
        return;
    end
    $display("FIGURE cycles_per_particle %0.3f", span / real'(counts[2]));

    // six multipliers, the most that the plan allows, give the shortest interval, so the bound holds for
    // every count that it allows. A record that is not pushed may take no interval.
    interval = ceil_divide(55, plusarg_number("multipliers", 6));
    if (counts[3] != 0) begin
        report_error("the case has records that are not pushed, so cycles_per_particle cannot be bounded");
        return;
    end
    least = least_span(interval);
    $display("cycles_per_particle must be at least %0.3f at an interval of %0d cycles", real'(least) / real'(counts[2]),
        interval);
    if (span < real'(least))
        report_error($sformatf("the case took %0.0f cycles, fewer than the least possible %0d", span, least));
endtask

task automatic print_throughput();
    real pairs [$];
    real interval;
    real gap_sum;
    int gaps;
    int multipliers;
    int busy_tiles;
    pairs.delete();
    gap_sum = 0.0;
    gaps = 0;
    busy_tiles = 0;
    for (int tile = 0; tile < TILES; tile++) begin
        if (tile_blocks[tile] > 0)
            busy_tiles++;
        for (int block = 1; block < tile_blocks[tile]; block++) begin
            int unit;
            int index;
            unit = tile_block_unit[tile][block];
            index = tile_block_index[tile][block];
            if (unit == tile_block_unit[tile][block - 1] && index < unit_blocks_in[unit]
                    && block_in_cycle[unit][index] + STEADY_MARGIN <= tile_block_cycle[tile][block - 1]) begin
                pairs.push_back(real'(tile_block_cycle[tile][block] - tile_block_cycle[tile][block - 1])
                    / real'(tile_block_count[tile][block]));
            end
        end
    end
    if (busy_tiles != TILES)
        report_error($sformatf("only %0d tiles pushed blocks in the workload", busy_tiles));
    if (pairs.size() == 0) begin
        report_error("no pair of blocks ran in steady state, so the particle interval was not measured");
        return;
    end
    interval = median(pairs);
    for (int tile = 0; tile < TILES; tile++)
        for (int block = 1; block < tile_blocks[tile]; block++)
            if (tile_block_unit[tile][block] != tile_block_unit[tile][block - 1]) begin
                gap_sum += real'(tile_block_cycle[tile][block] - tile_block_cycle[tile][block - 1])
                    - interval * real'(tile_block_count[tile][block]);
                gaps++;
            end
    $display("FIGURE particle_interval %0.3f", interval);
    if (gaps > 0)
        $display("FIGURE unit_gap_cycles %0d", int'(gap_sum / real'(gaps)));
    else
        report_error("no tile ran two units, so unit_gap_cycles was not measured");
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

// BIST over APB
task automatic wait_bist_done(output int polls);
    logic [31:0] status;
    bit error;
    polls = 0;
    do begin
        repeat (50) next_pclk();
        apb_read(STATUS, status, error);
        polls++;
    end while ((error || !status[5]) && polls < 100);
    if (!status[5])
        report_error("BIST did not finish");
endtask

// macro faults that the models plant, from the plusargs
string stuck_text;
int stuck_address;

bit stuck_map [0:TILES-1][0:6];

task automatic map_stuck_macros();
    for (int tile = 0; tile < TILES; tile++)
        for (int macro = 0; macro < 7; macro++)
            stuck_map[tile][macro] = stuck_text != "" && macro_stuck($sformatf("pic_engine_tb.dut.u_tile_%0d.%s", tile,
                macro_name(macro)), macro, stuck_text, stuck_address);
endtask

function automatic bit result_fails(input int tile, input int macro);
    return stuck_map[tile][macro];
endfunction

function automatic int failing_results();
    int failing;
    failing = 0;
    for (int tile = 0; tile < TILES; tile++)
        for (int macro = 0; macro < 7; macro++)
            failing += result_fails(tile, macro);
    return failing;
endfunction

task automatic check_bist_results();
    logic [31:0] cycles;
    bit error;
    expect_read(STATUS, {25'd0, failing_results() == 0, 2'b10, 4'd0}, 32'h00000070);
    apb_read(BIST_CYCLES, cycles, error);
    if (error || cycles == 0 || cycles > BIST_LIMIT)
        report_error($sformatf("BIST_CYCLES reads %0d with pslverr %b", cycles, error));
    $display("FIGURE bist_cycles %0d", cycles);
    for (int tile = 0; tile < TILES; tile++)
        for (int macro = 0; macro < 7; macro++)
            if (result_fails(tile, macro))
                expect_read(BIST_RESULT + 4 * (8 * tile + macro), 32'h100 | stuck_address, 32'h000001ff);
            else
                expect_read(BIST_RESULT + 4 * (8 * tile + macro), 32'd0, 32'h000001ff);
endtask

// a BIST start that is refused, and ingress that goes on after it
task automatic expect_bist_refused();
    logic [31:0] status;
    bit error;
    expect_write(BIST_CTRL, 32'd1, 1'b1);
    apb_read(STATUS, status, error);
    if (error || status[4])
        report_error($sformatf("STATUS %h with pslverr %b after a refused BIST start", status, error));
endtask

// tests
task automatic test_workload();
    start_background();
    run_case(300000);
    stop_background();
    check_end_registers();
    expect_case_units();
    print_throughput();
    print_rate();
endtask

task automatic test_traffic();
    start_background();
    run_case(300000);
    stop_background();
    check_end_registers();
    expect_case_units();
    print_rate();
endtask

// DR-5: egr_ready low while every tile fills its merge FIFO and stalls. DR-19: once half the beats have
// left, egr_ready stays high and the rest must leave at one tile word a cycle.
task automatic test_egress_hold();
    longint drain_start;
    int drain_words;
    int drain_items;
    int drain_bound;
    egress_hold = 1'b1;
    start_background();
    start_case(0, ingress_beats);
    repeat (20000) next_cycle();
    if (egress_taken != 0)
        report_error("egress beats were taken while egr_ready was low");
    egress_hold = 1'b0;
    egress_ready_percent = 40;
    for (int waited = 0; egress_taken < counts[1] / 2 && waited < 300000; waited++)
        next_cycle();

    // egr_ready high from the next edge on
    egress_ready_percent = 100;
    next_cycle();
    drain_start = now_cycle();
    remaining_egress(drain_words, drain_items);
    drain_bound = drain_words + DRAIN_ITEM_CYCLES * drain_items;
    wait_egress(300000);
    $display("egress drain: %0d words in %0d items left in %0d cycles, bound %0d", drain_words, drain_items,
        last_egress_cycle - drain_start, drain_bound);
    if (last_egress_cycle - drain_start > drain_bound)
        report_error($sformatf("the egress drain took %0d cycles for %0d words in %0d items, over the bound of %0d",
            last_egress_cycle - drain_start, drain_words, drain_items, drain_bound));
    stop_background();
    check_end_registers();
    expect_case_units();
endtask

// DR-16: a ninth field tile sent after the last blocks of eight open units waits with field_waiting set, and
// is taken once the first of those units has closed
task automatic watch_waiting_field();
    logic [31:0] status;
    bit error;
    int reads;
    int seen;
    longint offered;
    string served;
    if (waiting_beat <= reset_beat || waiting_beat + 128 >= ingress_beats || !beat_field_start[waiting_beat]) begin
        report_error($sformatf("beat %0d of the case does not start a waiting field tile", waiting_beat));
        return;
    end
    watched_beat = waiting_beat + 128;
    offered = now_cycle();
    while (!(ing_valid && offered_beat == waiting_beat) && now_cycle() < offered + 100000)
        next_cycle();
    if (!(ing_valid && offered_beat == waiting_beat)) begin
        report_error("the ninth field tile was never offered");
        return;
    end
    offered = now_cycle();

    // no unit may have closed yet, or the field tile would not need to wait
    if (first_close_cycle >= 0)
        report_error("a unit closed before the ninth field tile was offered");
    reads = 0;
    seen = 0;
    while (watched_taken_cycle < 0 && now_cycle() < offered + 50000) begin
        apb_read(STATUS, status, error);
        reads++;
        if (!error && status[0])
            seen++;
    end
    if (watched_taken_cycle < 0) begin
        report_error("the ninth field tile was not taken within 50,000 cycles of its offer");
        return;
    end
    if (first_close_cycle >= 0 && first_close_cycle <= watched_taken_cycle)
        served = $sformatf("%0d cycles after the first unit closed", watched_taken_cycle - first_close_cycle);
    else
        served = "before any unit closed";
    $display("ninth field tile: offered at cycle %0d and taken whole %0d cycles later, %s; %0d of %0d STATUS reads showed field_waiting",
        offered, watched_taken_cycle - offered, served, seen, reads);
    if (seen == 0)
        report_error("no STATUS read showed field_waiting while the ninth field tile waited");
    if (first_close_cycle >= 0 && watched_taken_cycle > first_close_cycle + SERVE_CYCLES)
        report_error($sformatf("the ninth field tile was taken whole %0d cycles after the first unit closed",
            watched_taken_cycle - first_close_cycle));
    apb_read(STATUS, status, error);
    if (error || status[0])
        report_error($sformatf("STATUS %h with pslverr %b after the ninth field tile was taken", status, error));
endtask

// DR-2: nine field tiles deadlock the engine, and rst_n recovers it. The case then sends eight units and a
// ninth field tile after their last blocks, as in DR-16.
task automatic test_ninth();
    logic [31:0] status;
    bit error;
    int quiet;
    start_case(0, reset_beat);
    quiet = 0;
    while (quiet < 3000) begin
        longint accepted_before;
        accepted_before = beats_accepted;
        next_cycle();
        quiet = beats_accepted == accepted_before ? quiet + 1 : 0;
    end
    if (egress_taken != 0)
        report_error("the stalled engine sent egress beats");
    apb_read(STATUS, status, error);
    if (error || status[0] !== counts[7][0] || !status[7])
        report_error($sformatf("STATUS %h with pslverr %b in the deadlock, expected field_waiting and engine_busy", status, error));
    pulse_resets(1'b1, 1'b0, 0.4);
    next_cycle();
    start_case(reset_beat, ingress_beats);
    watch_waiting_field();
    wait_egress(200000);
    check_end_registers();
    expect_case_units();
endtask

// framing errors, then the register map, with each sticky bit cleared on its own
task automatic test_framing();
    logic [31:0] status;
    logic [31:0] sticky;
    bit error;
    run_case(200000);
    check_end_registers();
    expect_case_units();
    sticky = {28'd0, counts[3] != 0, counts[6] != 0, counts[5] != 0, 1'b0};

    expect_write(STATUS_CLEAR, 32'h4, 1'b0);
    sticky[2] = 1'b0;
    expect_read(STATUS, sticky, 32'h0000010e);
    expect_read(OUTSIDE_COUNT, counts[3], 32'hffffffff);
    expect_read(UNITS_DONE, counts[27], 32'hffffffff);

    // overflow alone, which leaves OVERFLOW_TILES as it is
    expect_write(STATUS_CLEAR, 32'h2, 1'b0);
    sticky[1] = 1'b0;
    expect_read(STATUS, sticky, 32'h0000010e);
    expect_read(OUTSIDE_COUNT, counts[3], 32'hffffffff);
    expect_read(OVERFLOW_TILES, counts[5], 32'hffffffff);

    // bits without a flag behind them change nothing, and UNITS_DONE is read-only
    expect_write(STATUS_CLEAR, 32'hfffffef1, 1'b0);
    expect_write(UNITS_DONE, 32'hffffffff, 1'b0);
    expect_read(STATUS, sticky, 32'h0000010e);
    expect_read(OUTSIDE_COUNT, counts[3], 32'hffffffff);
    expect_read(UNITS_DONE, counts[27], 32'hffffffff);

    // bit 8 alone clears UNITS_DONE and leaves outside_seen with its count
    expect_write(STATUS_CLEAR, CLEAR_UNITS, 1'b0);
    units_restart(0);
    expect_read(UNITS_DONE, 32'd0, 32'hffffffff);
    expect_read(STATUS, sticky, 32'h0000010e);
    expect_read(OUTSIDE_COUNT, counts[3], 32'hffffffff);

    expect_write(STATUS_CLEAR, 32'h8, 1'b0);
    expect_read(STATUS, 32'd0, 32'h0000000e);
    expect_read(OUTSIDE_COUNT, 32'd0, 32'hffffffff);
    expect_read(OVERFLOW_TILES, counts[5], 32'hffffffff);
    expect_read(12'h020, 32'd0, 32'hffffffff);
    expect_read(12'h200, 32'd0, 32'hffffffff);
    expect_read(12'hFFC, 32'd0, 32'hffffffff);
    expect_write(12'h020, 32'hffffffff, 1'b0);
    expect_read(12'h020, 32'd0, 32'hffffffff);
    expect_read(ID, ID_VALUE, 32'hffffffff);
    apb_read(STATUS, status, error);
    if (error || status[7:0] !== 8'd0)
        report_error($sformatf("STATUS %h after the clear", status));
endtask

// BIST with the case offered all through it, and a start while BIST runs
longint bist_ready_delay;

task automatic bist_with_ingress();
    logic [31:0] status;
    logic [31:0] cycles;
    bit error;
    int polls;
    longint written;
    expect_read(STATUS, 32'd0, 32'h00000090);
    expect_write(BIST_CTRL, 32'd1, 1'b0);
    written = now_cycle();
    ready_mark = written;
    first_ready_after_mark = -1;
    start_case(0, ingress_beats);
    apb_read(STATUS, status, error);
    if (error || !status[4] || status[5])
        report_error($sformatf("STATUS %h with pslverr %b while BIST runs", status, error));
    expect_write(BIST_CTRL, 32'd1, 1'b1);
    wait_bist_done(polls);
    bist_done_expected = 1'b1;
    bist_pass_expected = 1'b1;
    check_bist_results();

    // ing_ready stays low until every tile is done, and the start came at most one APB handshake before the write ended
    apb_read(BIST_CYCLES, cycles, error);
    if (first_ready_after_mark >= 0 && first_ready_after_mark < written + cycles - 64)
        report_error($sformatf("ing_ready rose %0d cycles after the BIST start was written, and BIST ran %0d",
            first_ready_after_mark - written, cycles));
    bist_ready_delay = first_ready_after_mark >= 0 ? first_ready_after_mark - written : -1;
    ready_mark = -1;
    wait_egress(300000);
    check_end_registers();
endtask

task automatic test_bist();
    logic [31:0] status;
    bit error;
    int polls;
    int shown;
    if (stuck_text == "") begin
        bist_with_ingress();
        return;
    end
    if (failing_results() == 0)
        report_error({"+stuck_macro=", stuck_text, " names no macro of the engine"});
    expect_read(STATUS, 32'd0, 32'h000000ff);
    expect_write(BIST_CTRL, 32'd1, 1'b0);
    apb_read(STATUS, status, error);
    if (error || !status[4] || status[5])
        report_error($sformatf("STATUS %h with pslverr %b while BIST runs", status, error));
    expect_write(BIST_CTRL, 32'd1, 1'b1);
    wait_bist_done(polls);
    bist_done_expected = 1'b1;
    bist_pass_expected = 1'b0;
    check_bist_results();

    // a second run, during which the failures of the first are no longer shown
    expect_write(BIST_CTRL, 32'd1, 1'b0);
    shown = 0;
    for (int tile = 0; tile < TILES && shown < 8; tile++)
        for (int macro = 0; macro < 7 && shown < 8; macro++)
            if (result_fails(tile, macro)) begin
                expect_read(BIST_RESULT + 4 * (8 * tile + macro), 32'd0, 32'hffffffff);
                shown++;
            end
    apb_read(STATUS, status, error);
    if (error || !status[4] || status[5])
        report_error($sformatf("STATUS %h with pslverr %b after the result reads, which should fall inside the run",
            status, error));
    wait_bist_done(polls);
    check_bist_results();
endtask

// a start while each tile alone holds a unit with its field tile loaded and no block yet, so that nothing
// else in the engine is busy. The units of the case go to tiles 0 to 7 in turn, as they do after any
// multiple of eight units.
task automatic busy_in_each_tile();
    logic [31:0] status;
    bit error;
    clear_traffic();
    restart_receiver();
    for (int item = 0; item < case_items; item++) begin
        int unit;
        int waited;
        if (case_item_kind[item] != 0)
            continue;
        unit = case_item_unit[item];
        send_beats(case_item_first[item], case_item_first[item] + case_item_beats[item]);
        repeat (100) next_cycle();
        apb_read(STATUS, status, error);
        if (error || !status[7])
            report_error($sformatf("STATUS %h with pslverr %b while only the tile of unit %0h holds work", status, error, unit));
        expect_bist_refused();
        for (int block = item + 1; block < case_items && !(case_item_kind[block] == 0 && case_item_unit[block] == unit); block++)
            if (case_item_kind[block] == 1 && case_item_unit[block] == unit)
                send_beats(case_item_first[block], case_item_first[block] + case_item_beats[block]);
        waited = 0;
        while (!unit_closed[unit] && waited < 50000) begin
            next_cycle();
            waited++;
        end
        if (!unit_closed[unit])
            report_error($sformatf("the current tile of unit %0h did not leave", unit));
    end
    wait_egress(10000);
    repeat (100) next_cycle();
    apb_read(STATUS, status, error);
    if (error || status[7])
        report_error($sformatf("STATUS %h with pslverr %b after every unit has left", status, error));
endtask

// a single beat offered until it is taken, outside the case
longint single_taken_cycle;

task automatic offer_single_beat(input logic [256:0] beat);
    bit taken;
    single_taken_cycle = -1;
    offered_beat = SPARE_BEAT;
    ing_valid = 1'b1;
    ing_data = beat[255:0];
    ing_last = beat[256];
    do begin
        taken = ing_ready;
        next_cycle();
    end while (!taken);
    single_taken_cycle = now_cycle();
    ing_valid = 1'b0;
    ing_last = 1'b0;
endtask

// a BIST start against the header beat of a block for a unit that is not open, offered at each cycle around
// the moment the request reaches the core. Its payload beat waits for the end of the write, so a header
// taken before the check keeps the engine busy and the start is refused, and one that is not taken by then
// waits until BIST ends. The block is dropped either way.
task automatic bist_meets_beat();
    logic [255:0] header;
    int refused;
    int accepted;
    header = 256'd0;
    header[1:0] = 2'd1;
    header[15:8] = 8'hee;
    header[23:16] = 8'd1;
    refused = 0;
    accepted = 0;
    for (int offset = 0; offset < 150 && accepted == 0; offset++) begin
        logic [31:0] unused;
        logic [31:0] cycles;
        bit error;
        bit refusal;
        bit completed;
        int polls;
        int waited;
        longint done;
        cycles = 0;
        single_taken_cycle = -1;
        fork
            begin
                while (!apb_psel)
                    next_cycle();
                repeat (offset) next_cycle();
                offer_single_beat({1'b0, header});
            end
        join_none
        apb_master::transfer(1'b1, BIST_CTRL, 32'd1, unused, refusal, completed);
        done = now_cycle();
        if (!completed)
            report_error("BIST start against an ingress beat did not complete");
        if (refusal) begin
            refused++;
            if (single_taken_cycle < 0 || single_taken_cycle > done)
                report_error($sformatf("BIST start refused at offset %0d, but the header beat was not taken before", offset));
        end else begin
            accepted++;

            // a start timed from the previous run to reach the core while the results are read out. One
            // that comes later finds the block of the header waiting, so it is refused as well.
            if (bist_ready_delay > 0) begin
                int gap;
                gap = apb_gap_max;
                apb_gap_max = 0;
                while (now_cycle() < done + bist_ready_delay - 60 - offset)
                    next_cycle();
                expect_write(BIST_CTRL, 32'd1, 1'b1);
                apb_gap_max = gap;
            end
            wait_bist_done(polls);
            apb_read(BIST_CYCLES, cycles, error);
        end
        waited = 0;
        while (single_taken_cycle < 0 && waited < 2000) begin
            next_cycle();
            waited++;
        end
        if (single_taken_cycle < 0)
            report_error($sformatf("the header beat offered at offset %0d was never taken", offset));
        else if (!refusal && single_taken_cycle < done + cycles - 100)
            report_error($sformatf("BIST started at offset %0d, but its header beat was taken %0d cycles after the write, and BIST ran %0d",
                offset, single_taken_cycle - done, cycles));
        offer_single_beat({1'b1, 256'd0});
        repeat (100) next_cycle();
    end
    $display("BIST start against an ingress beat: %0d starts refused, then %0d accepted", refused, accepted);
    if (refused == 0 || accepted == 0)
        report_error("the sweep did not reach both outcomes of a BIST start against an ingress beat");
    bist_done_expected = 1'b1;
    bist_pass_expected = 1'b1;
    expect_read(STATUS, 32'h00000004, 32'h00000084);
    expect_write(STATUS_CLEAR, 32'h4, 1'b0);
endtask

// DR-7: starts refused while a tile holds only a field tile, while finished work waits behind a stalled
// egress, and while each tile alone holds a unit; then runs with ingress offered and against one beat
task automatic test_bist_busy();
    start_case(0, 129);
    repeat (600) next_cycle();
    expect_bist_refused();

    // the rest of the case with the egress stalled, so that finished work waits in the tiles and the merge
    egress_hold = 1'b1;
    fork
        send_beats(129, ingress_beats);
    join_none
    repeat (12000) next_cycle();
    expect_bist_refused();
    egress_hold = 1'b0;
    wait_egress(300000);

    busy_in_each_tile();
    bist_with_ingress();
    bist_meets_beat();
    check_end_registers();
endtask

// an egress beat held by egr_ready low when rst_n falls
task automatic hold_egress_beat();
    int waited;
    egress_hold = 1'b1;
    waited = 0;
    repeat (2) next_cycle();
    while (!egr_valid && waited < 2000) begin
        next_cycle();
        waited++;
    end
    if (!egr_valid)
        report_error("no egress beat was offered to hold across the reset");
endtask

bit restarted;

task automatic mid_traffic_core_reset(input real phase, input bit with_apb);
    start_case(0, ingress_beats);
    while (egress_taken < counts[1] / 2 || units_expected() == 0)
        next_cycle();
    hold_egress_beat();
    expect_units("with an egress beat held before rst_n");

    // a new work unit is offered in the first cycle after rst_n rises
    restarted = 1'b0;
    fork
        begin
            wait (!rst_n);
            wait (rst_n);
            next_cycle();
            start_case(0, ingress_beats);
            repeat (3) next_cycle();
            egress_hold = 1'b0;
            restarted = 1'b1;
        end
    join_none
    pulse_resets(1'b1, with_apb, phase);
    wait (restarted);
endtask

bit reset_done;

task automatic sweep_core_reset(input bit core, input bit apb);
    realtime length;
    logic [31:0] value;
    bit error;
    bit completed;
    int refused;
    int late;
    refused = 0;
    late = 0;
    apb_master::transfer(1'b0, STATUS, 32'd0, value, error, completed);
    length = apb_finished - apb_started;
    $display("resets at %0d points across a %0.1f ns core register access", int'(length / period_ns) + 4, length);
    for (int offset = 0; offset < int'(length / period_ns) + 4; offset++) begin
        realtime fall;
        fall = 0;
        reset_done = 1'b0;
        fork
            begin
                while (!apb_psel)
                    next_cycle();
                #(offset * period_ns + 0.37);
                fall = $realtime;
                pulse_resets(core, apb, 0.37);
                reset_done = 1'b1;
            end
        join_none
        apb_master::transfer(1'b0, STATUS, 32'd0, value, error, completed);
        wait (reset_done);
        if (core && !apb) begin
            if (completed && error)
                refused++;
            else if (completed && apb_finished > fall)
                late++;
            if (!completed)
                report_error($sformatf("core access with rst_n at %0d ns did not complete", offset));
            else if (error && value !== 32'd0)
                report_error("a core read with pslverr returned data");
            else if (!error && apb_finished > fall + RESET_NOTICE_NS)
                report_error($sformatf("core access in flight %0.1f ns after rst_n fell completed without pslverr",
                    apb_finished - fall));
        end
        repeat (10) next_pclk();
        expect_read(STATUS, {25'd0, bist_done_expected && bist_pass_expected, bist_done_expected, 5'd0}, 32'h000000ff);
        expect_read(ID, ID_VALUE, 32'hffffffff);
        expect_units($sformatf("after a reset %0d cycles into a STATUS read", offset));
    end
    if (core && !apb)
        $display("core accesses with rst_n asserted in flight: %0d refused, %0d completed with data within %0.0f ns",
            refused, late, RESET_NOTICE_NS);
endtask

// presetn in each clk cycle of a BIST start that the core refuses. The access is abandoned or completes
// with pslverr, nothing starts, and the next access is answered.
task automatic sweep_apb_reset_start();
    realtime length;
    logic [31:0] value;
    bit error;
    bit completed;
    int finished;
    finished = 0;
    apb_master::transfer(1'b1, BIST_CTRL, 32'd1, value, error, completed);
    if (!completed || !error)
        report_error($sformatf("BIST start with a field tile held: completed %b pslverr %b", completed, error));
    length = apb_finished - apb_started;
    for (int offset = 0; offset < int'(length / period_ns) + 4; offset++) begin
        reset_done = 1'b0;
        fork
            begin
                while (!apb_psel)
                    next_cycle();
                #(offset * period_ns + 0.37);
                pulse_resets(1'b0, 1'b1, 0.37);
                reset_done = 1'b1;
            end
        join_none
        apb_master::transfer(1'b1, BIST_CTRL, 32'd1, value, error, completed);
        wait (reset_done);
        if (completed) begin
            finished++;
            if (!error)
                report_error($sformatf("BIST start with presetn at %0d cycles completed without pslverr", offset));
        end
        repeat (10) next_pclk();
        expect_read(STATUS, 32'h00000080, 32'h00000090);
    end
    $display("presetn across %0d refused BIST starts: %0d completed before it", int'(length / period_ns) + 4, finished);
endtask

// rst_n alone in mid-traffic, then in each clk cycle of a core register access
task automatic test_reset_core();
    logic [31:0] value;
    bit error;
    bit completed;
    egress_ready_percent = 70;
    mid_traffic_core_reset(0.37, 1'b0);
    apb_gap_max = 0;

    // an access to a core register right after the reset ends may still be refused, but it completes
    apb_master::transfer(1'b0, STATUS, 32'd0, value, error, completed);
    if (!completed || (error && value !== 32'd0))
        report_error($sformatf("core read after rst_n: completed %b pslverr %b data %h", completed, error, value));
    apb_gap_max = 3;
    expect_units("after rst_n in mid-traffic");
    wait_egress(300000);
    check_end_registers();
    expect_case_units();
    sweep_core_reset(1'b1, 1'b0);
endtask

// presetn alone: the core keeps working, and the APB side answers in the first cycle after the reset
task automatic test_reset_apb();
    logic [31:0] value;
    bit error;
    int polls;
    egress_ready_percent = 70;
    start_background();
    start_case(0, ingress_beats);
    while (egress_taken < counts[1] / 2)
        next_cycle();
    while (!(apb_psel && apb_penable))
        next_pclk();

    // presetn abandons the background access, and the next one starts in the first cycle after it
    background_on = 1'b0;
    pulse_resets(1'b0, 1'b1, 0.37);
    apb_gap_max = 0;
    expect_read(ID, ID_VALUE, 32'hffffffff);
    stop_background();
    apb_gap_max = 3;
    expect_units("after presetn in mid-traffic");
    apb_read(STATUS, value, error);
    if (error || !value[7])
        report_error($sformatf("STATUS %h with pslverr %b after presetn, with units open", value, error));
    wait_egress(300000);
    check_end_registers();
    expect_case_units();

    // a BIST start accepted before presetn still runs
    expect_write(BIST_CTRL, 32'd1, 1'b0);
    pulse_resets(1'b0, 1'b1, 0.5);
    wait_bist_done(polls);
    bist_done_expected = 1'b1;
    bist_pass_expected = 1'b1;
    check_bist_results();
    sweep_core_reset(1'b0, 1'b1);

    // presetn across BIST starts that the core holds for its busy check and refuses, because a tile holds a
    // field tile
    start_case(0, 129);
    repeat (600) next_cycle();
    sweep_apb_reset_start();
    fork
        send_beats(129, ingress_beats);
    join_none
    wait_egress(300000);
    check_end_registers();
endtask

// test_mode high: each reset passes around its synchronizer and acts at the next rising edge of its clock.
// That moves the stream window of rst_n, so the bench checks the outputs here itself.
task automatic test_reset_bypass();
    bit seen;
    stream_watch = 1'b0;
    test_mode = 1'b1;
    pulse_resets(1'b1, 1'b1, 0.5);
    repeat (4) next_pclk();
    apb_gap_max = 0;
    expect_read(STATUS, 32'd0, 32'h000000ff);
    expect_read(ID, ID_VALUE, 32'hffffffff);

    // presetn in the setup phase and in each cycle of the access phase of an ID read. The read before leaves
    // the ID on apb_prdata and this one would answer two edges after the access phase begins, so a reset
    // that acts late shows on apb_prdata or apb_pready.
    for (int cycles = 0; cycles < 3; cycles++) begin
        next_pclk();
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = ID;
        repeat (cycles) begin
            next_pclk();
            apb_penable = 1'b1;
        end
        #(0.3 * pclk_ns);
        presetn = 1'b0;
        for (int cycle = 1; cycle <= APB_RESET_CYCLES; cycle++) begin
            next_pclk();
            apb_penable = 1'b1;
            if ({apb_pready, apb_pslverr, apb_prdata} !== 34'd0)
                report_error($sformatf("test mode, presetn %0d cycles into an ID read: pready %b pslverr %b prdata %h at pclk edge %0d after it fell",
                    cycles, apb_pready, apb_pslverr, apb_prdata, cycle));
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        #(0.3 * pclk_ns);
        presetn = 1'b1;
        expect_read(ID, ID_VALUE, 32'hffffffff);
    end

    // rst_n alone, from an idle engine whose ing_ready is seen high first
    seen = 1'b0;
    repeat (4) begin
        next_cycle();
        seen |= ing_ready;
    end
    if (!seen)
        report_error("test mode: ing_ready stayed low on the idle engine before rst_n fell");
    #(0.3 * period_ns);
    rst_n = 1'b0;
    on_core_reset();
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
        next_cycle();
        if (ing_ready !== 1'b0 || egr_valid !== 1'b0)
            report_error($sformatf("test mode: ing_ready %b egr_valid %b at clk edge %0d after rst_n fell", ing_ready,
                egr_valid, cycle));
    end
    #(0.3 * period_ns);
    rst_n = 1'b1;
    seen = 1'b0;
    repeat (8) begin
        next_cycle();
        seen |= ing_ready;
    end
    if (!seen)
        report_error("test mode: ing_ready stayed low for 8 cycles after rst_n rose");
endtask

task automatic test_reset_both();
    logic [31:0] value;
    bit error;
    bit completed;
    egress_ready_percent = 70;
    mid_traffic_core_reset(0.37, 1'b1);
    apb_gap_max = 0;
    apb_master::transfer(1'b0, ID, 32'd0, value, error, completed);
    if (!completed || error || value !== ID_VALUE)
        report_error($sformatf("ID read after both resets: completed %b pslverr %b data %h", completed, error, value));
    apb_gap_max = 3;
    expect_units("after both resets in mid-traffic");
    wait_egress(300000);
    check_end_registers();
    expect_case_units();
    sweep_core_reset(1'b1, 1'b1);

    // scan mode passes the raw resets around their synchronizers. It ends while they are held, and the
    // engine then runs the case as after any reset.
    test_mode = 1'b1;
    fork
        begin
            repeat (RESET_CYCLES / 2) next_cycle();
            test_mode = 1'b0;
        end
    join_none
    pulse_resets(1'b1, 1'b1, 0.5);
    if (test_mode)
        report_error("test_mode was still high when the resets ended");
    next_cycle();
    start_case(0, ingress_beats);
    wait_egress(300000);
    check_end_registers();
    test_reset_bypass();
endtask

// the case one unit at a time: each credit lets the sender open one more unit, and the case starts again
// once every unit of the last pass has left
int units_given;

task automatic give_unit();
    if (units_given >= counts[4]) begin
        wait_egress(100000);
        start_case(0, ingress_beats);
        units_given = 0;
    end
    unit_credits++;
    units_given++;
endtask

task automatic start_metered();
    unit_credits = 0;
    units_given = 0;
    start_case(0, ingress_beats);
endtask

task automatic wait_units(input int count);
    int waited;
    waited = 0;
    while (units_expected() < count && waited < 20000) begin
        next_cycle();
        waited++;
    end
    if (units_expected() < count)
        report_error($sformatf("only %0d of %0d current tiles left", units_expected(), count));
endtask

// the given units leave with egr_ready at random, and the sender then stops
task automatic finish_units();
    int waited;
    step_on = 1'b0;
    step_pause = 1'b0;
    unit_credits = 0;
    waited = 0;
    while (pass_closed < units_given && waited < 20000) begin
        next_cycle();
        waited++;
    end
    if (pass_closed < units_given)
        report_error($sformatf("only %0d of the %0d units given have left", pass_closed, units_given));
endtask

task automatic step_wait(input int kind, input int beat, input bit marked, input string what);
    int waited;
    step_stop_kind = kind;
    step_stop_beat = beat;
    step_stop_marked = marked;
    step_pause = 1'b0;
    step_held = 1'b0;
    waited = 0;
    while (!step_held && waited < 20000) begin
        next_cycle();
        waited++;
    end
    if (!step_held)
        report_error({"the egress never stopped at ", what});
endtask

// the held beat goes at the next edge
task automatic step_take();
    int taken;
    taken = egress_taken;
    step_release = 1;
    while (egress_taken == taken)
        next_cycle();
    step_stop_kind = -1;
endtask

// release the held beat a number of clk cycles after apb_psel next rises
task automatic release_into_access(input int offset);
    fork
        begin
            while (!apb_psel)
                next_cycle();
            repeat (offset) next_cycle();
            step_release = 1;
        end
    join_none
endtask

task automatic wait_released(input int counted);
    while (units_times.size() == counted)
        next_cycle();
    step_stop_kind = -1;
endtask

// DR-30, DR-31: UNITS_DONE at the beats of each item, one unit at a time, with egr_ready at random between
// the stops. The egress stops at a beat of each current tile before its last, at its last, and at the last
// beat of each block whose first payload word has 2 in bits 1:0. The last beat of each current tile goes at
// a later point of a UNITS_DONE read, so that the reads fall before, inside and after it.
task automatic test_units();
    int units [$];
    int early [0:3];
    int positions [0:2];
    logic [31:0] value;
    bit error;
    early = '{0, 1, 37, 63};
    positions = '{0, 0, 0};
    for (int item = 0; item < case_items; item++)
        if (case_item_kind[item] == 0)
            units.push_back(case_item_unit[item]);
    step_on = 1'b1;
    step_ready_percent = 60;
    start_metered();
    expect_units("before any unit");
    foreach (units[index]) begin
        int counted;
        int offset;
        give_unit();
        if (unit_marked[units[index]]) begin
            step_wait(1, -1, 1'b1, $sformatf("the last beat of the marked block of unit %0h", units[index]));
            expect_units("with the last beat of a marked block held");
            step_pause = 1'b1;
            step_take();
            expect_units("after a marked block left");
        end
        step_wait(2, early[index % 4], 1'b0, $sformatf("beat %0d of a current tile", early[index % 4]));
        expect_units($sformatf("with beat %0d of a current tile held", early[index % 4]));
        step_wait(2, -1, 1'b0, "the last beat of a current tile");
        repeat (random_below(20)) next_cycle();
        expect_units("with the last beat of a current tile held");

        counted = units_times.size();
        offset = 7 * index;
        step_pause = 1'b1;
        release_into_access(offset);
        apb_read(UNITS_DONE, value, error);
        check_units_read(value, error, $sformatf("with the last beat released %0d cycles after apb_psel", offset));
        wait_released(counted);
        if (units_times[$] < access_start())
            positions[0]++;
        else if (units_times[$] > access_end())
            positions[2]++;
        else
            positions[1]++;
        expect_units("after the last beat of a current tile left");
        step_pause = 1'b0;
    end
    $display("UNITS_DONE reads against the last beat of a current tile: %0d taken before the read, %0d during it, %0d after it",
        positions[0], positions[1], positions[2]);
    if (positions[0] == 0 || positions[1] == 0 || positions[2] == 0)
        report_error("the last beats did not fall before, inside and after the reads");

    // rst_n cuts a current tile short. It is not counted, and the first beat after the reset is a header.
    give_unit();
    step_wait(2, 20, 1'b0, "beat 20 of a current tile");
    expect_units("with a current tile held halfway");
    step_on = 1'b0;
    egress_hold = 1'b1;
    pulse_resets(1'b1, 1'b0, 0.37);
    egress_hold = 1'b0;
    repeat (20) next_pclk();
    expect_units("after rst_n cut a current tile short");

    // five passes with egr_ready at random, so that the count carries into bit 6
    unit_credits = -1;
    egress_ready_percent = 70;
    for (int pass = 0; pass < 5; pass++) begin
        start_case(0, ingress_beats);
        wait_egress(100000);
    end
    if (units_expected() != 5 * counts[27])
        report_error($sformatf("%0d current tiles left in five passes of the case, the model gives %0d each",
            units_expected(), counts[27]));
    check_end_registers();
endtask

// DR-32: a clear of UNITS_DONE against the last beat of a current tile, released at each clk cycle from before
// the clear starts until after it ends. A clear removes a count taken before it started and keeps one taken
// after it ended, and the sweep must see both outcomes of a last beat taken during the clear.
task automatic test_units_clear();
    int clear_cycles;
    int outcomes [0:3];
    bit ahead;
    logic [31:0] value;
    bit error;
    outcomes = '{0, 0, 0, 0};
    step_on = 1'b1;
    step_ready_percent = 80;
    start_metered();

    // a clear on an idle engine
    give_unit();
    wait_units(1);
    repeat (200) next_cycle();
    expect_units("before a clear on an idle engine");
    expect_write(STATUS_CLEAR, CLEAR_UNITS, 1'b0);
    clear_cycles = int'((access_end() - access_start()) / period_ns);
    units_restart(0);
    expect_units("after a clear on an idle engine");

    ahead = 1'b0;
    for (int offset = 0; offset < clear_cycles + 12; offset++) begin
        realtime start;
        realtime finish;
        realtime moment;
        int counted;
        if (!ahead)
            give_unit();
        step_wait(2, -1, 1'b0, "the last beat of a current tile");
        ahead = units_given < counts[4];
        if (ahead)
            give_unit();

        counted = units_times.size();
        step_pause = 1'b1;
        release_into_access(offset);
        apb_write(STATUS_CLEAR, CLEAR_UNITS, error);
        start = access_start();
        finish = access_end();
        if (error)
            report_error("a clear of UNITS_DONE set pslverr");
        wait_released(counted);
        moment = units_times[$];
        apb_read(UNITS_DONE, value, error);
        if (error || value > 1 || (moment < start && value != 0) || (moment > finish && value != 1))
            report_error($sformatf("UNITS_DONE read %0d with pslverr %b after a clear from %0.3f to %0.3f ns and a last beat at %0.3f ns",
                value, error, start, finish, moment));
        outcomes[moment < start ? 0 : moment > finish ? 3 : value == 0 ? 1 : 2]++;
        units_restart(value == 0 ? 0 : 1);
        step_pause = 1'b0;
    end
    $display("clears of UNITS_DONE against a last beat at %0d points: %0d taken before the clear, %0d during it and removed, %0d during it and kept, %0d after it",
        clear_cycles + 12, outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0 || outcomes[3] == 0)
        report_error("the sweep of a clear against a last beat did not reach both outcomes inside the clear");
    finish_units();
    check_end_registers();
endtask

// UNITS_DONE around each reset, with a clear in the first cycle after each reset ends, and a read and a clear
// while rst_n is asserted
task automatic test_units_reset();
    int gap;
    logic [31:0] value;
    bit error;
    bit completed;
    realtime fall;
    gap = apb_gap_max;
    start_metered();
    give_unit();
    give_unit();
    wait_units(2);

    // presetn alone leaves the count, and a clear in the first cycle after it acts
    pulse_resets(1'b0, 1'b1, 0.37);
    apb_gap_max = 0;
    expect_units("in the first cycle after presetn");
    pulse_resets(1'b0, 1'b1, 0.61);
    expect_write(STATUS_CLEAR, CLEAR_UNITS, 1'b0);
    units_restart(0);
    apb_gap_max = gap;
    expect_units("after a clear in the first cycle after presetn");

    // a last beat taken while presetn is asserted is counted
    give_unit();
    step_on = 1'b1;
    step_ready_percent = 80;
    step_wait(2, -1, 1'b0, "the last beat of a current tile");
    fork
        begin
            wait (!presetn);
            repeat (20) next_cycle();
            step_release = 1;
        end
    join_none
    pulse_resets(1'b0, 1'b1, 0.37);
    step_on = 1'b0;
    if (units_expected() != 1)
        report_error("the last beat of a current tile was not taken while presetn was asserted");
    expect_units("after a last beat taken while presetn was asserted");

    // rst_n alone, held until a read and a clear of UNITS_DONE have completed inside it
    give_unit();
    wait_units(2);
    @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    on_core_reset();
    fall = $realtime;
    #(RESET_NOTICE_NS);
    apb_master::transfer(1'b0, UNITS_DONE, 32'd0, value, error, completed);
    if (!completed || !error || value !== 32'd0)
        report_error($sformatf("UNITS_DONE read while rst_n is asserted: completed %b pslverr %b data %h", completed,
            error, value));
    apb_master::transfer(1'b1, STATUS_CLEAR, CLEAR_UNITS, value, error, completed);
    if (!completed || !error)
        report_error($sformatf("clear of UNITS_DONE while rst_n is asserted: completed %b pslverr %b", completed, error));
    while ($realtime < fall + RESET_CYCLES * period_ns)
        next_cycle();
    #(0.27 * period_ns);
    rst_n = 1'b1;
    apb_gap_max = 0;
    apb_master::transfer(1'b1, STATUS_CLEAR, CLEAR_UNITS, value, error, completed);
    if (!completed)
        report_error("a clear of UNITS_DONE in the first cycle after rst_n did not complete");
    apb_gap_max = gap;
    expect_units("after rst_n with a read and a clear inside it");

    // both resets, then rst_n alone, at their minimum lengths, each with a clear in the first cycle after it,
    // and the count starts again from the first current tile after them
    for (int both = 1; both >= 0; both--) begin
        next_cycle();
        start_metered();
        give_unit();
        wait_units(1);
        expect_units("before the resets");
        pulse_resets(1'b1, both, 0.37);
        apb_gap_max = 0;
        apb_master::transfer(1'b1, STATUS_CLEAR, CLEAR_UNITS, value, error, completed);
        if (!completed)
            report_error("a clear of UNITS_DONE in the first cycle after the resets did not complete");
        apb_gap_max = gap;
        expect_units(both ? "after both resets" : "after rst_n");
    end
    next_cycle();
    start_metered();
    give_unit();
    wait_units(1);
    finish_units();
    check_end_registers();
endtask

// DR-33: presetn in each clk cycle of a clear of UNITS_DONE. A clear that completed before presetn has acted,
// one that presetn abandons may or may not, and the count is otherwise left as it was.
task automatic test_reset_apb_clear();
    realtime length;
    logic [31:0] value;
    bit error;
    bit completed;
    int acted;
    int kept;
    acted = 0;
    kept = 0;
    start_metered();
    give_unit();
    wait_units(1);
    apb_master::transfer(1'b1, STATUS_CLEAR, CLEAR_UNITS, value, error, completed);
    if (!completed || error)
        report_error($sformatf("clear of UNITS_DONE: completed %b pslverr %b", completed, error));
    length = apb_finished - apb_started;
    units_restart(0);
    for (int offset = 0; offset < int'(length / period_ns) + 4; offset++) begin
        int count;
        if (units_expected() == 0) begin
            give_unit();
            wait_units(1);
        end
        count = units_expected();
        reset_done = 1'b0;
        fork
            begin
                while (!apb_psel)
                    next_cycle();
                #(offset * period_ns + 0.37);
                pulse_resets(1'b0, 1'b1, 0.37);
                reset_done = 1'b1;
            end
        join_none
        apb_master::transfer(1'b1, STATUS_CLEAR, CLEAR_UNITS, value, error, completed);
        wait (reset_done);
        if (completed && error)
            report_error($sformatf("clear of UNITS_DONE with presetn %0d cycles after apb_psel completed with pslverr",
                offset));
        repeat (10) next_pclk();
        apb_read(UNITS_DONE, value, error);
        if (error || (value !== 32'd0 && value !== count) || (completed && value !== 32'd0))
            report_error($sformatf("UNITS_DONE read %0d with pslverr %b after a clear that presetn met %0d cycles after apb_psel, completed %b, from %0d",
                value, error, offset, completed, count));
        if (value == 0)
            acted++;
        else
            kept++;
        units_restart(value == 0 ? 0 : count);
    end
    $display("presetn across %0d clears of UNITS_DONE: %0d acted, %0d left the count", int'(length / period_ns) + 4,
        acted, kept);
    if (acted == 0 || kept == 0)
        report_error("the sweep of presetn across a clear did not reach both outcomes");
    finish_units();
    check_end_registers();
endtask

task automatic run_test(input string name);
    case (name)
        "workload": test_workload();
        "traffic": test_traffic();
        "egress_hold": test_egress_hold();
        "ninth": test_ninth();
        "framing": test_framing();
        "bist": test_bist();
        "bist_busy": test_bist_busy();
        "reset_core": test_reset_core();
        "reset_apb": test_reset_apb();
        "reset_apb_clear": test_reset_apb_clear();
        "reset_both": test_reset_both();
        "reset_bypass": test_reset_bypass();
        "units": test_units();
        "units_clear": test_units_clear();
        "units_reset": test_units_reset();
        default: report_error({"unknown test ", name});
    endcase
endtask

string tests [$];
string cases [$];

task automatic split_list(input string text, ref string parts [$]);
    int first;
    parts.delete();
    first = 0;
    for (int place = 0; place <= text.len(); place++)
        if (place == text.len() || text[place] == ",") begin
            parts.push_back(text.substr(first, place - 1));
            first = place + 1;
        end
endtask

// watchdog
initial begin
    int limit;
    limit = plusarg_number("timeout_cycles", 800000);
    #1;
    repeat (limit) next_cycle();
    report_error($sformatf("watchdog: the run did not end within %0d cycles", limit));
    finish_bench();
end

initial begin
    errors = 0;
    error_limit = 20;
    random_state = plusarg_number("seed", 1) * 32'h9e3779b9 + 32'h7654321;
    rst_n = 1'b0;
    presetn = 1'b0;
    ing_valid = 1'b0;
    ing_data = 256'd0;
    ing_last = 1'b0;
    egr_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_scan_in = 34'd0;
    traffic_epoch = 0;
    egress_hold = 1'b0;
    units_open = 0;
    offered_beat = 0;
    first_accept_cycle = -1;
    last_egress_cycle = 0;
    first_close_cycle = -1;
    watched_beat = -1;
    watched_taken_cycle = -1;
    beats_accepted = 0;
    ready_mark = -1;
    first_ready_after_mark = -1;
    low_edges = 0;
    high_edges = 0;
    last_low_run = 0;
    must_be_low = 1'b0;
    stream_watch = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_beat = 257'd0;
    payload_pending = 1'b0;
    clear_rules();
    item_open = 1'b0;
    item_tile = 0;
    item_left = 0;
    item_kind = 0;
    item_unit = 0;
    egress_taken = 0;
    current_group = 0;
    phase_watch = 1'b0;
    last_clk_edge = 0.0;
    last_pclk_edge = 0.0;
    apb_busy = 1'b0;
    apb_started = 0.0;
    apb_finished = 0.0;
    background_on = 1'b0;
    background_running = 1'b0;
    bist_done_expected = 1'b0;
    bist_pass_expected = 1'b0;
    for (int tile = 0; tile < TILES; tile++)
        tile_next[tile] = 0;
    item_index = 0;
    item_marked = 1'b0;
    unit_credits = -1;
    pass_closed = 0;
    units_given = 0;
    units_base = 0;
    units_times.delete();
    core_reset_end = 0.0;
    step_on = 1'b0;
    step_pause = 1'b0;
    step_ready_percent = 100;
    step_stop_kind = -1;
    step_stop_beat = -1;
    step_stop_marked = 1'b0;
    step_held = 1'b0;
    step_release = 0;
    stuck_text = plusarg_text("stuck_macro", "");
    stuck_address = plusarg_number("stuck_addr", 0);
    map_stuck_macros();
    ingress_gap_percent = plusarg_number("gap_percent", 0);

    // tests listed with commas run in turn, each after both resets, and each takes the case in the same place
    // of the case list, or else its last
    split_list(plusarg_text("test", "workload"), tests);
    split_list(plusarg_text("case", "top_workload"), cases);
    foreach (tests[index]) begin
        test_name = tests[index];
        case_name = cases[index < cases.size() ? index : cases.size() - 1];
        egress_ready_percent = plusarg_number("ready_percent", 100);
        apb_gap_max = plusarg_number("apb_gap", 3);
        egress_hold = 1'b0;
        step_on = 1'b0;
        unit_credits = -1;
        test_mode = 1'b0;
        load_case();
        clear_traffic();
        $display("pic_engine_tb: test %s, case %s, %0d ingress beats", test_name, case_name, ingress_beats);

        // both resets at their minimum lengths, the first from whatever state the design starts in
        if (index == 0) begin
            hold_resets(1'b1, 1'b1);
            stream_watch = 1'b1;
            repeat (8) next_cycle();
            phase_watch = 1'b1;
        end else begin
            pulse_resets(1'b1, 1'b1, 0.37);
            repeat (8) next_cycle();
        end
        repeat (4) next_pclk();
        expect_read(ID, ID_VALUE, 32'hffffffff);
        expect_units("after both resets");
        run_test(test_name);
    end
    repeat (10) next_cycle();
    finish_bench();
end

endmodule
