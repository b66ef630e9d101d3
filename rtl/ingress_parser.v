module ingress_parser (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_mode,
    input  wire         hold,

    input  wire         ing_valid,
    output reg          ing_ready,
    input  wire [255:0] ing_data,
    input  wire         ing_last,

    output wire         word_valid,
    output wire [1:0]   word_kind,
    output wire [127:0] word_data,
    output wire         word_last,
    input  wire         word_take,

    output reg          busy,
    output reg          framing_error
);

    // local reset register, bypassed by the port handshake registers to keep their reset timing
    reg reset_n_q;

    always @(posedge clk) begin
        reset_n_q <= reset_n;
    end

    localparam KIND_FIELD = 2'd0;
    localparam KIND_BLOCK = 2'd1;

    // port registers
    reg         port_valid_q;
    reg [255:0] port_data_q;
    reg         port_last_q;
    reg         ready_sampled_q;

    always @(posedge clk) begin
        port_valid_q <= ing_valid;
        port_data_q <= ing_data;
        port_last_q <= ing_last;
    end

    always @(posedge clk) begin
        if (!reset_n_q) begin
            ready_sampled_q <= 1'b0;
        end else begin
            ready_sampled_q <= ing_ready;
        end
    end

    wire beat_taken;
    assign beat_taken = port_valid_q & ready_sampled_q;

    // item framing
    reg       expect_header_q;
    reg [7:0] beats_left_q;
    reg       item_field_q;
    reg       odd_tail_q;

    wire [1:0] header_kind;
    wire [7:0] header_count;
    wire       header_known;
    wire       final_beat;

    assign header_kind = port_data_q[1:0];
    assign header_count = port_data_q[23:16];
    assign header_known = (header_kind == KIND_FIELD) | (header_kind == KIND_BLOCK);
    assign final_beat = (beats_left_q == 8'd1);

    reg entry_write;
    reg entry_header;
    reg entry_single;
    reg entry_last;
    reg beat_framing_error;

    always @(*) begin
        entry_write = 1'b0;
        entry_header = 1'b0;
        entry_single = 1'b0;
        entry_last = 1'b0;
        beat_framing_error = 1'b0;
        if (beat_taken) begin
            if (expect_header_q) begin
                entry_write = header_known;
                entry_header = 1'b1;
                entry_single = 1'b1;
                beat_framing_error = ~header_known | port_last_q;
            end else begin
                entry_write = 1'b1;
                entry_single = final_beat & ~item_field_q & odd_tail_q;
                entry_last = final_beat;
                beat_framing_error = port_last_q ^ final_beat;
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n_q) begin
            expect_header_q <= 1'b1;
            beats_left_q <= 8'd0;
            item_field_q <= 1'b0;
            odd_tail_q <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            framing_error <= beat_framing_error;
            if (beat_taken && expect_header_q && header_known) begin
                expect_header_q <= 1'b0;
                item_field_q <= (header_kind == KIND_FIELD);
                odd_tail_q <= ~header_count[0];
                if (header_kind == KIND_FIELD) begin
                    beats_left_q <= 8'd128;
                end else begin
                    beats_left_q <= {1'b0, header_count[7:1]} + 8'd1;
                end
            end else if (beat_taken && !expect_header_q) begin
                beats_left_q <= beats_left_q - 8'd1;
                if (final_beat) begin
                    expect_header_q <= 1'b1;
                end
            end
        end
    end

    // beat queue of two entries, each read out as one or two words
    // the flags of each entry are kept apart from its data, and the data is read through its own
    // one-hot selects, so the wide read mux does not load the control path
    reg       write_pointer_q;
    reg       read_pointer_q;
    reg       read_half_q;
    reg [1:0] count_q;
    reg [3:0] flags_q [0:1];
    reg [1:0] data_select_q;
    reg [1:0] half_select_q;

    wire entry_0_clk;
    wire entry_1_clk;
    reg  [255:0] entry_0_q;
    reg  [255:0] entry_1_q;

    clock_gate u_gate_entry_0 (
        .clk         (clk),
        .enable      (entry_write & ~write_pointer_q),
        .reset_n     (reset_n_q),
        .test_enable (test_mode),
        .gclk        (entry_0_clk)
    );

    clock_gate u_gate_entry_1 (
        .clk         (clk),
        .enable      (entry_write & write_pointer_q),
        .reset_n     (reset_n_q),
        .test_enable (test_mode),
        .gclk        (entry_1_clk)
    );

    always @(posedge entry_0_clk) begin
        entry_0_q <= port_data_q;
    end

    always @(posedge entry_1_clk) begin
        entry_1_q <= port_data_q;
    end

    always @(posedge clk) begin
        if (entry_write) begin
            flags_q[write_pointer_q] <= {entry_header, entry_single, entry_last, item_field_q};
        end
    end

    wire [3:0] head_flags;
    wire       head_header;
    wire       head_single;
    wire       head_last;
    wire       head_field;
    wire       head_final_word;

    assign head_flags = flags_q[read_pointer_q];
    assign head_header = head_flags[3];
    assign head_single = head_flags[2];
    assign head_last = head_flags[1];
    assign head_field = head_flags[0];
    assign head_final_word = read_half_q | head_single;

    wire [255:0] head_entry;

    assign head_entry = ({256{data_select_q[0]}} & entry_0_q) | ({256{data_select_q[1]}} & entry_1_q);

    assign word_valid = (count_q != 2'd0);
    assign word_data = ({128{half_select_q[0]}} & head_entry[127:0]) | ({128{half_select_q[1]}} & head_entry[255:128]);
    assign word_kind = head_header ? 2'd0 : (head_field ? 2'd1 : 2'd2);
    assign word_last = head_last & head_final_word;

    wire       word_pop;
    wire       entry_pop;
    wire [1:0] count_next;
    wire       read_pointer_next;
    wire       read_half_next;

    assign word_pop = word_valid & word_take;
    assign entry_pop = word_pop & head_final_word;
    assign count_next = count_q + {1'b0, entry_write} - {1'b0, entry_pop};
    assign read_pointer_next = read_pointer_q ^ entry_pop;
    assign read_half_next = entry_pop ? 1'b0 : (read_half_q | word_pop);

    always @(posedge clk) begin
        if (!reset_n_q) begin
            write_pointer_q <= 1'b0;
            read_pointer_q <= 1'b0;
            read_half_q <= 1'b0;
            data_select_q <= 2'b01;
            half_select_q <= 2'b01;
            count_q <= 2'd0;
            busy <= 1'b0;
        end else begin
            count_q <= count_next;
            if (entry_write) begin
                write_pointer_q <= ~write_pointer_q;
            end
            read_pointer_q <= read_pointer_next;
            read_half_q <= read_half_next;
            data_select_q <= {read_pointer_next, ~read_pointer_next};
            half_select_q <= {read_half_next, ~read_half_next};
            busy <= beat_taken | (count_q != 2'd0) | ~expect_header_q;
        end
    end

    // a beat taken while ready is high reaches the queue two edges later, so ready is raised only
    // for every second cycle and only while an entry is sure to be free then
    always @(posedge clk) begin
        if (!reset_n) begin
            ing_ready <= 1'b0;
        end else begin
            ing_ready <= ~hold & ~ing_ready & (count_next != 2'd2);
        end
    end

endmodule
