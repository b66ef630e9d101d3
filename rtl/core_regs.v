module core_regs (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        request_valid,
    input  wire [12:0] request,
    output reg         response_valid,
    output wire [32:0] response_word,

    output wire        bist_start_request,
    input  wire        bist_start_response,
    input  wire        bist_start_refused,

    input  wire        field_waiting,
    input  wire        parser_framing_error,
    input  wire        dispatch_framing_error,
    input  wire [7:0]  tile_count_overflow,
    input  wire [7:0]  tile_outside,

    input  wire        bist_running,
    input  wire        bist_done,
    input  wire        bist_pass,
    input  wire [15:0] bist_cycles,
    input  wire        engine_busy,
    input  wire        unit_closed,

    output wire [5:0]  result_index,
    input  wire [8:0]  result_word
);

    // local reset register
    reg reset_n_q;

    always @(posedge clk) begin
        reset_n_q <= reset_n;
    end

    localparam INDEX_BIST_CTRL      = 7'd1;
    localparam INDEX_STATUS         = 7'd2;
    localparam INDEX_STATUS_CLEAR   = 7'd3;
    localparam INDEX_OUTSIDE_COUNT  = 7'd4;
    localparam INDEX_OVERFLOW_TILES = 7'd5;
    localparam INDEX_BIST_CYCLES    = 7'd6;
    localparam INDEX_UNITS_DONE     = 7'd7;

    // request fields
    wire       request_write;
    wire [6:0] request_index;
    wire [3:0] request_data;
    wire       request_clear_units;

    assign request_clear_units = request[12];
    assign request_write = request[11];
    assign request_index = request[10:4];
    assign request_data = request[3:0];
    assign result_index = request_index[5:0];

    wire bist_write;
    wire clear_write;
    reg  [3:1] clear_bits;

    assign bist_write = request_valid & request_write & (request_index == INDEX_BIST_CTRL) & request_data[0];
    assign bist_start_request = bist_write;
    assign clear_write = request_valid & request_write & (request_index == INDEX_STATUS_CLEAR);

    // a clear takes effect one cycle after the request, long before the access completes
    always @(posedge clk) begin
        if (!reset_n_q) begin
            clear_bits <= 3'd0;
        end else begin
            clear_bits <= clear_write ? request_data[3:1] : 3'd0;
        end
    end

    // units closed
    // only the low six bits add in the cycle of a count. The middle and upper parts take a carry
    // at most every 64th count, and never in the cycle after a clear, so their increments and
    // all-ones flags are prepared a cycle ahead. A count that meets a clear is kept
    reg        units_clear_q;
    reg [31:0] units_done_q;
    reg [11:0] units_middle_plus_q;
    reg        units_middle_full_q;
    reg [13:0] units_upper_plus_q;
    reg        units_upper_full_q;

    always @(posedge clk) begin
        if (!reset_n_q) begin
            units_clear_q <= 1'b0;
        end else begin
            units_clear_q <= clear_write & request_clear_units;
        end
    end

    always @(posedge clk) begin
        units_middle_plus_q <= units_done_q[17:6] + 12'd1;
        units_middle_full_q <= &units_done_q[17:6];
        units_upper_plus_q <= units_done_q[31:18] + 14'd1;
        units_upper_full_q <= &units_done_q[31:18];
    end

    always @(posedge clk) begin
        if (!reset_n_q) begin
            units_done_q <= 32'd0;
        end else if (units_clear_q) begin
            units_done_q <= {31'd0, unit_closed};
        end else if (unit_closed && (units_done_q[5:0] != 6'h3f)) begin
            units_done_q[5:0] <= units_done_q[5:0] + 6'd1;
        end else if (unit_closed && !units_middle_full_q) begin
            units_done_q[17:0] <= {units_middle_plus_q, 6'd0};
        end else if (unit_closed && !units_upper_full_q) begin
            units_done_q <= {units_upper_plus_q, 18'd0};
        end
    end

    // tile pulses
    reg [7:0] overflow_pulse_q;
    reg [7:0] outside_pulse_q;
    reg [3:0] outside_add_q;
    reg [3:0] outside_pulse_count;
    integer   tile;

    always @(*) begin
        outside_pulse_count = 4'd0;
        for (tile = 0; tile < 8; tile = tile + 1) begin
            outside_pulse_count = outside_pulse_count + {3'd0, outside_pulse_q[tile]};
        end
    end

    always @(posedge clk) begin
        if (!reset_n_q) begin
            overflow_pulse_q <= 8'd0;
            outside_pulse_q <= 8'd0;
            outside_add_q <= 4'd0;
        end else begin
            overflow_pulse_q <= tile_count_overflow;
            outside_pulse_q <= tile_outside;
            outside_add_q <= outside_pulse_count;
        end
    end

    // sticky status and counters
    // an event wins over a clear in the same cycle
    reg        overflow_seen_q;
    reg        framing_seen_q;
    reg        outside_seen_q;
    reg [7:0]  overflow_tiles_q;
    reg [31:0] outside_count_q;

    // the upper part takes a carry at most every fourth cycle, because at most eight pulses come in
    // a cycle, so its increment and its all-ones flag are prepared over two cycles ahead of use
    reg  [13:0] outside_lower_plus_q;
    reg         outside_lower_full_q;
    reg  [12:0] outside_higher_plus_q;
    reg         outside_higher_full_q;
    reg  [26:0] outside_upper_plus_q;
    reg         outside_upper_full_q;
    wire [5:0]  outside_low_sum;

    assign outside_low_sum = {1'b0, outside_count_q[4:0]} + {2'd0, outside_add_q};

    always @(posedge clk) begin
        outside_lower_plus_q <= outside_count_q[18:5] + 14'd1;
        outside_lower_full_q <= &outside_count_q[18:5];
        outside_higher_plus_q <= outside_count_q[31:19] + 13'd1;
        outside_higher_full_q <= &outside_count_q[31:19];
        outside_upper_plus_q <= {outside_lower_full_q ? outside_higher_plus_q : outside_count_q[31:19], outside_lower_plus_q};
        outside_upper_full_q <= outside_lower_full_q & outside_higher_full_q;
    end

    always @(posedge clk) begin
        if (!reset_n_q) begin
            overflow_seen_q <= 1'b0;
            framing_seen_q <= 1'b0;
            outside_seen_q <= 1'b0;
            overflow_tiles_q <= 8'd0;
            outside_count_q <= 32'd0;
        end else begin
            overflow_seen_q <= (overflow_seen_q & ~clear_bits[1]) | (|overflow_pulse_q);
            framing_seen_q <= (framing_seen_q & ~clear_bits[2]) | parser_framing_error | dispatch_framing_error;
            outside_seen_q <= (outside_seen_q & ~clear_bits[3]) | (outside_add_q != 4'd0);
            overflow_tiles_q <= overflow_tiles_q | overflow_pulse_q;
            if (clear_bits[3]) begin
                outside_count_q <= {28'd0, outside_add_q};
            end else if (outside_low_sum[5] && outside_upper_full_q) begin
                outside_count_q <= 32'hffffffff;
            end else if (outside_low_sum[5]) begin
                outside_count_q <= {outside_upper_plus_q, outside_low_sum[4:0]};
            end else begin
                outside_count_q <= {outside_count_q[31:5], outside_low_sum[4:0]};
            end
        end
    end

    // read data and response
    wire [7:0] status_word;
    reg [31:0] read_data;

    assign status_word = {engine_busy, bist_pass & bist_done, bist_done, bist_running, outside_seen_q, framing_seen_q, overflow_seen_q, field_waiting};

    always @(*) begin
        read_data = 32'd0;
        if (request_index[6]) begin
            read_data = {23'd0, result_word};
        end else begin
            case (request_index)
                INDEX_STATUS: read_data = {24'd0, status_word};
                INDEX_OUTSIDE_COUNT: read_data = outside_count_q;
                INDEX_OVERFLOW_TILES: read_data = {24'd0, overflow_tiles_q};
                INDEX_BIST_CYCLES: read_data = {16'd0, bist_cycles};
                default: read_data = 32'd0;
            endcase
        end
    end

    always @(posedge clk) begin
        if (!reset_n_q) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= (request_valid & ~bist_write) | bist_start_response;
        end
    end

    // UNITS_DONE joins the read data after the response register, which keeps the read
    // multiplexer of release 1.2, so a read of it returns the count of the cycle after the request
    reg [32:0] response;
    reg        units_read_q;

    assign response_word = {response[32], response[31:0] | (units_read_q ? units_done_q : 32'd0)};

    always @(posedge clk) begin
        if (bist_start_response) begin
            units_read_q <= 1'b0;
        end else if (request_valid) begin
            units_read_q <= ~request_write & (request_index == INDEX_UNITS_DONE);
        end
    end

    always @(posedge clk) begin
        if (bist_start_response) begin
            response <= {bist_start_refused, 32'd0};
        end else if (request_valid && !request_write) begin
            response <= {1'b0, read_data};
        end else if (request_valid) begin
            response <= 33'd0;
        end
    end

endmodule
