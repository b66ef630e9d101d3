module bist_top (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_mode,

    input  wire        start_request,
    output reg         start_response,
    output reg         start_refused,

    input  wire        parser_busy,
    input  wire        dispatch_busy,
    input  wire [1:0]  row_busy,
    input  wire        packer_busy,

    output reg         ingress_hold,
    output wire        dispatch_hold,

    output reg         tile_bist_start,
    output reg  [2:0]  tile_bist_sel,
    input  wire [7:0]  tile_bist_done,
    output wire        result_load,
    input  wire [8:0]  south_result,
    input  wire [8:0]  north_result,

    output wire        bist_running,
    output reg         bist_done,
    output reg         bist_pass,
    output wire [15:0] bist_cycles,
    output reg         engine_busy,

    input  wire [5:0]  result_index,
    output wire [8:0]  result_word
);

    // local reset register
    reg reset_n_q;

    always @(posedge clk) begin
        reset_n_q <= reset_n;
    end

    localparam STATE_IDLE  = 2'd0;
    localparam STATE_CHECK = 2'd1;
    localparam STATE_RUN   = 2'd2;
    localparam STATE_READ  = 2'd3;

    // the check waits for a beat taken just before ingress stopped to show up in the busy flags
    localparam CHECK_CYCLES  = 3'd4;
    localparam DONE_GUARD    = 16'd16;
    localparam SETTLE_CYCLES = 4'd10;

    // tile status
    reg [7:0] tile_done_q;

    always @(posedge clk) begin
        if (!reset_n_q) begin
            tile_done_q <= 8'd0;
            engine_busy <= 1'b0;
        end else begin
            tile_done_q <= tile_bist_done;
            engine_busy <= parser_busy | dispatch_busy | (|row_busy) | packer_busy;
        end
    end

    // start, run and read-out sequence
    reg [1:0] state_q;
    reg [2:0] check_count_q;
    reg [3:0] step_q;
    reg       pass_q;
    reg       results_valid_q;

    wire check_end;
    wire bist_start_accepted;
    wire tiles_done;
    wire read_capture;
    wire read_end;

    assign bist_running = (state_q == STATE_RUN) | (state_q == STATE_READ);
    assign dispatch_hold = bist_running;
    assign check_end = (state_q == STATE_CHECK) & (check_count_q == CHECK_CYCLES);
    assign tiles_done = (state_q == STATE_RUN) & (&tile_done_q) & (bist_cycles >= DONE_GUARD);
    assign bist_start_accepted = check_end & ~engine_busy;
    assign result_load = (state_q == STATE_READ) & (step_q == SETTLE_CYCLES);
    assign read_capture = (state_q == STATE_READ) & (step_q > SETTLE_CYCLES + 4'd1);
    assign read_end = read_capture & (step_q == SETTLE_CYCLES + 4'd5) & (tile_bist_sel == 3'd6);

    always @(posedge clk) begin
        if (!reset_n_q) begin
            state_q <= STATE_IDLE;
            check_count_q <= 3'd0;
            step_q <= 4'd0;
            ingress_hold <= 1'b0;
            start_response <= 1'b0;
            start_refused <= 1'b0;
            tile_bist_start <= 1'b0;
            tile_bist_sel <= 3'd0;
            bist_done <= 1'b0;
            bist_pass <= 1'b0;
            pass_q <= 1'b0;
            results_valid_q <= 1'b0;
        end else begin
            start_response <= 1'b0;
            start_refused <= 1'b0;
            tile_bist_start <= 1'b0;
            case (state_q)
                STATE_IDLE: begin
                    if (start_request) begin
                        state_q <= STATE_CHECK;
                        check_count_q <= 3'd0;
                        ingress_hold <= 1'b1;
                    end
                end
                STATE_CHECK: begin
                    check_count_q <= check_count_q + 3'd1;
                    if (check_end) begin
                        start_response <= 1'b1;
                        start_refused <= engine_busy;
                        if (engine_busy) begin
                            state_q <= STATE_IDLE;
                            ingress_hold <= 1'b0;
                        end else begin
                            state_q <= STATE_RUN;
                            tile_bist_start <= 1'b1;
                            bist_done <= 1'b0;
                            bist_pass <= 1'b0;
                            results_valid_q <= 1'b0;
                        end
                    end
                end
                STATE_RUN: begin
                    if (start_request) begin
                        start_response <= 1'b1;
                        start_refused <= 1'b1;
                    end
                    if (tiles_done) begin
                        state_q <= STATE_READ;
                        step_q <= 4'd0;
                        tile_bist_sel <= 3'd0;
                        pass_q <= 1'b1;
                    end
                end
                default: begin
                    if (start_request) begin
                        start_response <= 1'b1;
                        start_refused <= 1'b1;
                    end
                    if (read_capture) begin
                        pass_q <= pass_q & ~south_result[8] & ~north_result[8];
                    end
                    if (read_end) begin
                        state_q <= STATE_IDLE;
                        ingress_hold <= 1'b0;
                        bist_done <= 1'b1;
                        bist_pass <= pass_q & ~south_result[8] & ~north_result[8];
                        results_valid_q <= 1'b1;
                    end else if (step_q == SETTLE_CYCLES + 4'd5) begin
                        step_q <= 4'd0;
                        tile_bist_sel <= tile_bist_sel + 3'd1;
                    end else begin
                        step_q <= step_q + 4'd1;
                    end
                end
            endcase
        end
    end

    // run length
    reg [7:0] cycles_low_q;
    reg [7:0] cycles_high_q;
    reg       cycles_carry_q;
    reg       cycles_full_q;

    wire cycles_counting;

    assign cycles_counting = bist_running & ~cycles_full_q;
    assign bist_cycles = {cycles_high_q, cycles_low_q};

    always @(posedge clk) begin
        if (!reset_n_q || bist_start_accepted) begin
            cycles_low_q <= 8'd0;
            cycles_high_q <= 8'd0;
            cycles_carry_q <= 1'b0;
            cycles_full_q <= 1'b0;
        end else begin
            if (cycles_counting) begin
                cycles_low_q <= cycles_low_q + 8'd1;
            end
            cycles_carry_q <= cycles_counting & (cycles_low_q == 8'hff);
            if (cycles_carry_q) begin
                cycles_high_q <= cycles_high_q + 8'd1;
            end
            if (cycles_counting && cycles_high_q == 8'hff && cycles_low_q == 8'hfe) begin
                cycles_full_q <= 1'b1;
            end
        end
    end

    // results of each row, shifted in as they arrive, so entry 4 m + column of a row holds macro m
    // of that column once all 28 have arrived
    wire       result_clk;
    reg  [8:0] south_result_q [0:27];
    reg  [8:0] north_result_q [0:27];
    wire [8:0] south_entry [0:31];
    wire [8:0] north_entry [0:31];
    integer    entry;

    clock_gate u_gate_results (
        .clk         (clk),
        .enable      (read_capture),
        .reset_n     (reset_n_q),
        .test_enable (test_mode),
        .gclk        (result_clk)
    );

    always @(posedge result_clk) begin
        south_result_q[27] <= south_result;
        north_result_q[27] <= north_result;
        for (entry = 0; entry < 27; entry = entry + 1) begin
            south_result_q[entry] <= south_result_q[entry + 1];
            north_result_q[entry] <= north_result_q[entry + 1];
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : g_entry
            if (slot < 28) begin : g_used
                assign south_entry[slot] = south_result_q[slot];
                assign north_entry[slot] = north_result_q[slot];
            end else begin : g_spare
                assign south_entry[slot] = 9'd0;
                assign north_entry[slot] = 9'd0;
            end
        end
    endgenerate

    // result read
    wire [2:0] read_tile;
    wire [2:0] read_macro;
    wire [4:0] read_order;

    assign read_tile = result_index[5:3];
    assign read_macro = result_index[2:0];
    assign read_order = {read_macro, read_tile[1:0]};
    assign result_word = (results_valid_q && read_macro != 3'd7) ? (read_tile[2] ? north_entry[read_order] : south_entry[read_order]) : 9'd0;

endmodule
