module dispatcher (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_mode,
    input  wire         hold,

    input  wire         word_valid,
    input  wire [1:0]   word_kind,
    input  wire [127:0] word_data,
    input  wire         word_last,
    output wire         word_take,

    input  wire [7:0]   credit_field,
    input  wire [7:0]   credit_block,

    output wire [1:0]   send_valid,
    output wire [1:0]   send_column,
    output wire [1:0]   send_kind,
    output wire [127:0] send_data,
    output wire         send_last,

    output reg          field_waiting,
    output reg          framing_error,
    output reg          busy
);

    // local reset register
    reg reset_n_q;

    always @(posedge clk) begin
        reset_n_q <= reset_n;
    end

    localparam STATE_IDLE    = 2'd0;
    localparam STATE_DECIDED = 2'd1;
    localparam STATE_SEND    = 2'd2;
    localparam STATE_DROP    = 2'd3;

    // returned credits
    reg [7:0] credit_field_q;
    reg [7:0] credit_block_q;

    always @(posedge clk) begin
        if (!reset_n_q) begin
            credit_field_q <= 8'd0;
            credit_block_q <= 8'd0;
        end else begin
            credit_field_q <= credit_field;
            credit_block_q <= credit_block;
        end
    end

    // head word
    reg         head_valid_q;
    reg [1:0]   head_kind_q;
    reg [127:0] head_data_q;
    reg         head_last_q;
    reg [1:0]   state_q;
    reg [2:0]   target_q;

    wire head_leave;

    assign head_leave = head_valid_q & (state_q != STATE_IDLE);
    assign word_take = ~head_valid_q | head_leave;

    always @(posedge clk) begin
        if (!reset_n_q) begin
            head_valid_q <= 1'b0;
        end else if (word_take) begin
            head_valid_q <= word_valid;
        end
    end

    // the head word is clock gated, which keeps its wide enable off the take logic
    wire head_clk;

    clock_gate u_gate_head (
        .clk         (clk),
        .enable      (word_take),
        .reset_n     (reset_n_q),
        .test_enable (test_mode),
        .gclk        (head_clk)
    );

    always @(posedge head_clk) begin
        head_kind_q <= word_kind;
        head_data_q <= word_data;
        head_last_q <= word_last;
    end

    wire       head_is_header;
    wire       head_is_field;
    wire       head_final_block;
    wire [7:0] head_unit;

    assign head_is_header = head_valid_q & (head_kind_q == 2'd0);
    assign head_is_field = (head_data_q[1:0] == 2'd0);
    assign head_final_block = head_data_q[2];
    assign head_unit = head_data_q[15:8];

    // tile state
    reg [7:0] field_credit_q;
    reg [1:0] block_credit_q [0:7];
    reg [7:0] unit_open_q;
    reg [7:0] unit_number_q [0:7];
    reg [7:0] round_robin_mask_q;

    // target choice
    reg [7:0] unit_match;
    reg [7:0] match_select;
    reg [7:0] upper_free;
    reg [7:0] upper_select;
    reg [7:0] any_select;
    reg [7:0] block_ready;
    integer   index;

    always @(*) begin
        for (index = 0; index < 8; index = index + 1) begin
            unit_match[index] = unit_open_q[index] & (unit_number_q[index] == head_unit);
            block_ready[index] = (block_credit_q[index] != 2'd0);
        end
        upper_free = field_credit_q & round_robin_mask_q;
        match_select[0] = unit_match[0];
        upper_select[0] = upper_free[0];
        any_select[0] = field_credit_q[0];
        for (index = 1; index < 8; index = index + 1) begin
            match_select[index] = unit_match[index] & ~(|(unit_match & ((8'd1 << index) - 8'd1)));
            upper_select[index] = upper_free[index] & ~(|(upper_free & ((8'd1 << index) - 8'd1)));
            any_select[index] = field_credit_q[index] & ~(|(field_credit_q & ((8'd1 << index) - 8'd1)));
        end
    end

    wire [7:0] free_select;
    wire       free_found;
    wire       match_found;
    reg  [2:0] free_tile;
    reg  [2:0] match_tile;

    assign free_select = (|upper_free) ? upper_select : any_select;
    assign free_found = |field_credit_q;
    assign match_found = |unit_match;

    always @(*) begin
        free_tile = 3'd0;
        match_tile = 3'd0;
        for (index = 0; index < 8; index = index + 1) begin
            if (free_select[index]) begin
                free_tile = free_tile | index[2:0];
            end
            if (match_select[index]) begin
                match_tile = match_tile | index[2:0];
            end
        end
    end

    // the choice is registered and used a cycle later, which is safe because only a decision takes
    // credits or changes the table
    reg       settled_q;
    reg       field_q;
    reg       acceptable_q;
    reg       drop_q;
    reg [2:0] target_next_q;
    reg [7:0] target_select_q;

    wire waiting;
    wire decide;
    wire decide_field;
    wire decide_block;

    assign waiting = head_is_header & (state_q == STATE_IDLE);
    assign decide = settled_q & acceptable_q & ~hold;
    assign decide_field = decide & field_q;
    assign decide_block = decide & ~field_q & ~drop_q;

    always @(posedge clk) begin
        if (!reset_n_q) begin
            settled_q <= 1'b0;
        end else begin
            settled_q <= waiting & ~decide;
        end
    end

    always @(posedge clk) begin
        field_q <= head_is_field;
        drop_q <= ~head_is_field & ~match_found;
        if (head_is_field) begin
            acceptable_q <= free_found;
            target_next_q <= free_tile;
            target_select_q <= free_select;
        end else begin
            acceptable_q <= ~match_found | (|(match_select & block_ready));
            target_next_q <= match_tile;
            target_select_q <= match_select;
        end
    end

    always @(posedge clk) begin
        if (!reset_n_q) begin
            state_q <= STATE_IDLE;
            target_q <= 3'd0;
            round_robin_mask_q <= 8'hff;
            field_waiting <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            field_waiting <= settled_q & field_q & ~acceptable_q;
            framing_error <= decide & drop_q;
            case (state_q)
                STATE_IDLE: begin
                    if (decide) begin
                        state_q <= drop_q ? STATE_DROP : STATE_DECIDED;
                        target_q <= target_next_q;
                    end
                end
                STATE_DECIDED: begin
                    if (head_leave) begin
                        state_q <= STATE_SEND;
                    end
                end
                default: begin
                    if (head_leave && head_last_q) begin
                        state_q <= STATE_IDLE;
                    end
                end
            endcase
            if (decide_field) begin
                round_robin_mask_q <= ~((target_select_q << 1) - 8'd1);
            end
        end
    end

    // credits and the unit table
    integer tile;

    always @(posedge clk) begin
        if (!reset_n_q) begin
            field_credit_q <= 8'hff;
            unit_open_q <= 8'd0;
            for (tile = 0; tile < 8; tile = tile + 1) begin
                block_credit_q[tile] <= 2'd2;
            end
        end else begin
            for (tile = 0; tile < 8; tile = tile + 1) begin
                if (decide_field && target_select_q[tile]) begin
                    field_credit_q[tile] <= 1'b0;
                    unit_open_q[tile] <= 1'b1;
                    unit_number_q[tile] <= head_unit;
                end else if (credit_field_q[tile]) begin
                    field_credit_q[tile] <= 1'b1;
                end
                if (decide_block && target_select_q[tile] && head_final_block) begin
                    unit_open_q[tile] <= 1'b0;
                end
                if (decide_block && target_select_q[tile] && !credit_block_q[tile]) begin
                    block_credit_q[tile] <= block_credit_q[tile] - 2'd1;
                end else if (!(decide_block && target_select_q[tile]) && credit_block_q[tile]) begin
                    block_credit_q[tile] <= block_credit_q[tile] + 2'd1;
                end
            end
        end
    end

    // row bus request
    wire sending;

    assign sending = head_leave & ((state_q == STATE_DECIDED) | (state_q == STATE_SEND));
    assign send_valid = {sending & target_q[2], sending & ~target_q[2]};
    assign send_column = target_q[1:0];
    assign send_kind = head_kind_q;
    assign send_data = head_data_q;
    assign send_last = head_last_q;

    // busy is held for 24 cycles after the last word, because a tile lowers idle only some cycles
    // after the word has left its row bus stage, and its idle reaches the band one column a cycle
    reg [4:0] settle_count_q;

    always @(posedge clk) begin
        if (!reset_n_q) begin
            settle_count_q <= 5'd0;
            busy <= 1'b0;
        end else begin
            if (sending) begin
                settle_count_q <= 5'd24;
            end else if (settle_count_q != 5'd0) begin
                settle_count_q <= settle_count_q - 5'd1;
            end
            busy <= head_valid_q | (state_q != STATE_IDLE) | (settle_count_q != 5'd0);
        end
    end

endmodule
