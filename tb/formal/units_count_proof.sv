module units_count_proof (
    input wire        clk,
    input wire        reset_n,
    input wire        request_valid,
    input wire [12:0] request,
    input wire        bist_start_response,
    input wire        bist_start_refused,
    input wire        field_waiting,
    input wire        parser_framing_error,
    input wire        dispatch_framing_error,
    input wire [7:0]  tile_count_overflow,
    input wire [7:0]  tile_outside,
    input wire        bist_running,
    input wire        bist_done,
    input wire        bist_pass,
    input wire [15:0] bist_cycles,
    input wire        engine_busy,
    input wire        unit_closed,
    input wire [8:0]  result_word
);

    wire        response_valid;
    wire [32:0] response_word;
    wire        bist_start_request;
    wire [5:0]  result_index;

    core_regs u_core_regs (
        .clk                    (clk),
        .reset_n                (reset_n),
        .request_valid          (request_valid),
        .request                (request),
        .response_valid         (response_valid),
        .response_word          (response_word),
        .bist_start_request     (bist_start_request),
        .bist_start_response    (bist_start_response),
        .bist_start_refused     (bist_start_refused),
        .field_waiting          (field_waiting),
        .parser_framing_error   (parser_framing_error),
        .dispatch_framing_error (dispatch_framing_error),
        .tile_count_overflow    (tile_count_overflow),
        .tile_outside           (tile_outside),
        .bist_running           (bist_running),
        .bist_done              (bist_done),
        .bist_pass              (bist_pass),
        .bist_cycles            (bist_cycles),
        .engine_busy            (engine_busy),
        .unit_closed            (unit_closed),
        .result_index           (result_index),
        .result_word            (result_word)
    );

    // requests of the register map
    wire clear_request;
    wire read_request;

    assign clear_request = request_valid & request[11] & (request[10:4] == 7'd3) & request[12];
    assign read_request = request_valid & ~request[11] & (request[10:4] == 7'd7);

    // the count as the interface manual gives it: zero from the core reset, one more in the cycle after each
    // pulse and held at all ones, and a clear one cycle after its request that keeps a pulse of that cycle.
    // The core takes reset_n through a register of its own, as every core register does.
    reg        started_q = 1'b0;
    reg        reset_seen_q = 1'b0;
    reg        reset_q;
    reg        clear_due_q;
    reg        read_due_q;
    reg [31:0] expected_q;

    always @(posedge clk) begin
        started_q <= 1'b1;
        reset_q <= reset_n;
        read_due_q <= read_request & ~bist_start_response;
        if (!reset_q) begin
            reset_seen_q <= started_q;
            clear_due_q <= 1'b0;
            expected_q <= 32'd0;
        end else begin
            clear_due_q <= clear_request;
            if (clear_due_q) begin
                expected_q <= {31'd0, unit_closed};
            end else if (unit_closed && expected_q != 32'hffffffff) begin
                expected_q <= expected_q + 32'd1;
            end
        end
    end

    // the cycle before, for the named cases
    reg        previous_reset_q;
    reg        previous_clear_q;
    reg        previous_closed_q;
    reg [31:0] previous_count_q;

    always @(posedge clk) begin
        previous_reset_q <= reset_q;
        previous_clear_q <= clear_due_q;
        previous_closed_q <= unit_closed;
        previous_count_q <= u_core_regs.units_done_q;
    end

    wire [31:0] count;
    wire        counting;

    assign count = u_core_regs.units_done_q;
    assign counting = started_q && reset_seen_q && previous_reset_q;

    always @(posedge clk) begin
        if (started_q) begin
            assert (u_core_regs.reset_n_q == reset_q);
        end
        if (started_q && reset_seen_q) begin
            assert (count == expected_q);
            assert (u_core_regs.units_clear_q == clear_due_q);

            // the middle and upper increments are stale only in the cycle after a change, when the low bits
            // are 0 or 1 and no carry can use them
            if (count[5:0] > 6'd1) begin
                assert (u_core_regs.units_middle_plus_q == count[17:6] + 12'd1);
                assert (u_core_regs.units_middle_full_q == &count[17:6]);
                assert (u_core_regs.units_upper_plus_q == count[31:18] + 14'd1);
                assert (u_core_regs.units_upper_full_q == &count[31:18]);
            end
        end

        // saturation
        if (counting && !previous_clear_q && previous_count_q == 32'hffffffff) begin
            assert (count == 32'hffffffff);
        end

        // a clear meeting a count leaves 1
        if (counting && previous_clear_q) begin
            assert (count == {31'd0, previous_closed_q});
        end

        // a pulse counts in the cycle after it, and nothing else moves the count
        if (counting && !previous_clear_q && previous_count_q != 32'hffffffff) begin
            assert (count == previous_count_q + {31'd0, previous_closed_q});
        end

        // a read of UNITS_DONE answers with the count of the cycle after its request
        if (started_q && reset_seen_q && read_due_q && response_valid) begin
            assert (response_word == {1'b0, expected_q});
        end
    end

    // the cases are reached
    always @(posedge clk) begin
        cover (counting && previous_clear_q && previous_closed_q && count == 32'd1);
        cover (counting && read_due_q && response_valid && response_word[31:0] == 32'd2);
    end

endmodule
