module egress_merge #(
    parameter TILE_INDEX  = 0,
    parameter CHAIN_INPUT = 1
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_mode,

    input  wire         tile_valid,
    input  wire [1:0]   tile_kind,
    input  wire [127:0] tile_data,
    input  wire         tile_last,
    output reg          tile_credit,

    input  wire         chain_valid,
    input  wire [1:0]   chain_kind,
    input  wire [127:0] chain_data,
    input  wire         chain_last,
    output reg          chain_ready,

    output reg          out_valid,
    output wire [1:0]   out_kind,
    output wire [127:0] out_data,
    output reg          out_last,
    input  wire         out_ready,

    output reg          busy
);

    // local reset register
    reg reset_n_q;

    always @(posedge clk) begin
        reset_n_q <= reset_n;
    end

    localparam WIDTH = 130;
    localparam [2:0] TILE_FIELD = TILE_INDEX;

    // eight words cover the seven-cycle loop from a tile's word to its returned credit, so one tile
    // can send a word every cycle
    localparam TILE_DEPTH = 8;

    // tile number into headers
    wire [2:0]       tile_field;
    wire [WIDTH-1:0] tile_word;

    assign tile_field = (tile_kind == 2'd0) ? TILE_FIELD : tile_data[29:27];
    assign tile_word = {tile_kind, tile_data[127:30], tile_field, tile_data[26:0]};

    // tile queue and credits
    reg [2:0] tile_write_pointer_q;
    reg [2:0] tile_read_pointer_q;
    reg [3:0] tile_count_q;
    reg       tile_available_q;
    reg [7:0] tile_last_q;

    wire [TILE_DEPTH*WIDTH-1:0] tile_entries;

    genvar slot;
    generate
        for (slot = 0; slot < TILE_DEPTH; slot = slot + 1) begin : g_tile_slot
            wire             slot_clk;
            reg  [WIDTH-1:0] slot_q;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (tile_valid & (tile_write_pointer_q == slot)),
                .reset_n     (reset_n_q),
                .test_enable (test_mode),
                .gclk        (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_q <= tile_word;
            end

            assign tile_entries[slot*WIDTH +: WIDTH] = slot_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (tile_valid) begin
            tile_last_q[tile_write_pointer_q] <= tile_last;
        end
    end

    // chain skid buffer
    reg       chain_write_pointer_q;
    reg       chain_read_pointer_q;
    reg [1:0] chain_count_q;
    reg       chain_available_q;
    reg [1:0] chain_last_q;

    wire [2*WIDTH-1:0] chain_entries;
    wire               chain_write;

    assign chain_write = chain_valid & chain_ready;

    generate
        if (CHAIN_INPUT != 0) begin : g_chain
            genvar chain_slot;
            for (chain_slot = 0; chain_slot < 2; chain_slot = chain_slot + 1) begin : g_chain_slot
                wire             slot_clk;
                reg  [WIDTH-1:0] slot_q;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (chain_write & (chain_write_pointer_q == chain_slot)),
                    .reset_n     (reset_n_q),
                    .test_enable (test_mode),
                    .gclk        (slot_clk)
                );

                always @(posedge slot_clk) begin
                    slot_q <= {chain_kind, chain_data};
                end

                assign chain_entries[chain_slot*WIDTH +: WIDTH] = slot_q;
            end
        end else begin : g_no_chain
            assign chain_entries = {2*WIDTH{1'b0}};
        end
    endgenerate

    always @(posedge clk) begin
        if (chain_write) begin
            chain_last_q[chain_write_pointer_q] <= chain_last;
        end
    end

    // item arbitration
    // the word is steered by registered one-hot selects to keep their load off the control path
    reg       locked_q;
    reg       owner_chain_q;
    reg       last_chain_q;
    reg       select_chain_q;
    reg [7:0] tile_select_q;
    reg [1:0] chain_select_q;

    reg [WIDTH-1:0] head_word;
    integer         source;

    always @(*) begin
        head_word = {WIDTH{1'b0}};
        for (source = 0; source < TILE_DEPTH; source = source + 1) begin
            if (tile_select_q[source]) begin
                head_word = head_word | tile_entries[source*WIDTH +: WIDTH];
            end
        end
        for (source = 0; source < 2; source = source + 1) begin
            if (chain_select_q[source]) begin
                head_word = head_word | chain_entries[source*WIDTH +: WIDTH];
            end
        end
    end

    // the selected word moves into an output register, so that the wide select stays inside the node
    // and the next hop starts from a flip-flop
    wire head_valid;
    wire head_last;
    wire output_free;

    reg [WIDTH-1:0] out_word_q;

    assign head_valid = select_chain_q ? chain_available_q : tile_available_q;
    assign head_last = select_chain_q ? chain_last_q[chain_read_pointer_q] : tile_last_q[tile_read_pointer_q];
    assign output_free = ~out_valid | out_ready;
    assign out_kind = out_word_q[129:128];
    assign out_data = out_word_q[127:0];

    always @(posedge clk) begin
        if (output_free) begin
            out_word_q <= head_word;
        end
    end

    always @(posedge clk) begin
        if (!reset_n_q) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
        end else if (output_free) begin
            out_valid <= head_valid;
            out_last <= head_last;
        end
    end

    wire       out_pop;
    wire       tile_pop;
    wire       chain_pop;
    wire [3:0] tile_count_next;
    wire [1:0] chain_count_next;
    wire [2:0] tile_read_pointer_next;
    wire       chain_read_pointer_next;
    wire       tile_available_next;
    wire       chain_available_next;
    wire       locked_next;
    wire       owner_chain_next;
    wire       last_chain_next;
    reg        select_chain_next;

    assign out_pop = head_valid & output_free;
    assign tile_pop = out_pop & ~select_chain_q;
    assign chain_pop = out_pop & select_chain_q;
    assign tile_count_next = tile_count_q + {3'd0, tile_valid} - {3'd0, tile_pop};
    assign chain_count_next = chain_count_q + {1'b0, chain_write} - {1'b0, chain_pop};
    assign tile_read_pointer_next = tile_read_pointer_q + {2'd0, tile_pop};
    assign chain_read_pointer_next = chain_read_pointer_q ^ chain_pop;
    assign tile_available_next = (tile_count_next != 4'd0);
    assign chain_available_next = (CHAIN_INPUT != 0) & (chain_count_next != 2'd0);
    assign locked_next = out_pop ? ~head_last : locked_q;
    assign owner_chain_next = out_pop ? select_chain_q : owner_chain_q;
    assign last_chain_next = (out_pop & head_last) ? select_chain_q : last_chain_q;

    always @(*) begin
        if (locked_next) begin
            select_chain_next = owner_chain_next;
        end else if (tile_available_next && chain_available_next) begin
            select_chain_next = ~last_chain_next;
        end else begin
            select_chain_next = chain_available_next;
        end
    end

    always @(posedge clk) begin
        if (!reset_n_q) begin
            tile_write_pointer_q <= 3'd0;
            tile_read_pointer_q <= 3'd0;
            tile_count_q <= 4'd0;
            tile_available_q <= 1'b0;
            tile_credit <= 1'b0;
            chain_write_pointer_q <= 1'b0;
            chain_read_pointer_q <= 1'b0;
            chain_count_q <= 2'd0;
            chain_available_q <= 1'b0;
            chain_ready <= 1'b0;
            locked_q <= 1'b0;
            owner_chain_q <= 1'b0;
            last_chain_q <= 1'b0;
            select_chain_q <= 1'b0;
            tile_select_q <= 8'b00000001;
            chain_select_q <= 2'b00;
            busy <= 1'b0;
        end else begin
            tile_count_q <= tile_count_next;
            tile_available_q <= tile_available_next;
            tile_credit <= tile_pop;
            if (tile_valid) begin
                tile_write_pointer_q <= tile_write_pointer_q + 3'd1;
            end
            tile_read_pointer_q <= tile_read_pointer_next;
            chain_count_q <= chain_count_next;
            chain_available_q <= chain_available_next;
            chain_ready <= (CHAIN_INPUT != 0) & (chain_count_next <= 2'd1);
            if (chain_write) begin
                chain_write_pointer_q <= ~chain_write_pointer_q;
            end
            chain_read_pointer_q <= chain_read_pointer_next;
            locked_q <= locked_next;
            owner_chain_q <= owner_chain_next;
            last_chain_q <= last_chain_next;
            select_chain_q <= select_chain_next;
            tile_select_q[0] <= ~select_chain_next & (tile_read_pointer_next == 3'd0);
            tile_select_q[1] <= ~select_chain_next & (tile_read_pointer_next == 3'd1);
            tile_select_q[2] <= ~select_chain_next & (tile_read_pointer_next == 3'd2);
            tile_select_q[3] <= ~select_chain_next & (tile_read_pointer_next == 3'd3);
            tile_select_q[4] <= ~select_chain_next & (tile_read_pointer_next == 3'd4);
            tile_select_q[5] <= ~select_chain_next & (tile_read_pointer_next == 3'd5);
            tile_select_q[6] <= ~select_chain_next & (tile_read_pointer_next == 3'd6);
            tile_select_q[7] <= ~select_chain_next & (tile_read_pointer_next == 3'd7);
            chain_select_q[0] <= select_chain_next & ~chain_read_pointer_next;
            chain_select_q[1] <= select_chain_next & chain_read_pointer_next;
            busy <= tile_valid | tile_available_q | chain_available_q | locked_q | out_valid;
        end
    end

endmodule
