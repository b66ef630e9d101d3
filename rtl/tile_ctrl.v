module tile_ctrl (
    input clk,
    input rst_n,
    input test_mode,
    input field_header,
    input block_header,
    input header_buffer,
    input [7:0] header_unit,
    input [7:0] header_count,
    input [8:0] header_records,
    input header_last,
    input block_loaded,
    input loaded_buffer,
    input ingress_busy,
    output reg blk_start,
    output reg blk_buf,
    output reg [7:0] blk_count,
    input blk_ready,
    input blk_gather_done,
    input blk_done,
    input pipe_busy,
    input pipe_outside,
    output pipe_clk,
    output reg drain_ready,
    output drain_buffer,
    output reg [7:0] drain_count,
    output reg [7:0] drain_unit,
    output reg drain_last,
    input drain_start,
    input block_sent,
    input sent_buffer,
    input tile_sent,
    input egress_idle,
    output reg bank_service,
    output reg clear_wen,
    output reg [5:0] clear_addr,
    output reg credit_field,
    output reg credit_block,
    output reg idle,
    output reg count_overflow,
    output reg outside
);

localparam BUFFER_EMPTY = 3'd0;
localparam BUFFER_FILLING = 3'd1;
localparam BUFFER_FULL = 3'd2;
localparam BUFFER_PUSHING = 3'd3;
localparam BUFFER_PUSHED = 3'd4;
localparam BUFFER_DRAINING = 3'd5;

localparam BANK_DIRTY = 3'd0;
localparam BANK_CLEAR = 3'd1;
localparam BANK_OPEN = 3'd2;
localparam BANK_CLOSING = 3'd3;
localparam BANK_DONE = 3'd4;

reg [2:0] buffer_state [0:1];
reg [7:0] buffer_count [0:1];
reg [7:0] buffer_unit [0:1];
reg buffer_last [0:1];
reg push_ptr;
reg push_full;
reg gather_ptr;
reg done_ptr;
reg drain_ptr;
reg [2:0] bank_state;
reg clear_request;
reg [1:0] units_held;
reg [11:0] unit_particles;
reg overflow_seen;
reg pipe_busy_d;
wire start_now;
wire pipe_enable;
wire [11:0] particles_next;
integer k;

// block start, one at a time so that blk_ready is seen after each start
assign start_now = !blk_start && blk_ready && (bank_state == BANK_OPEN) && push_full;

// a full buffer is seen one cycle late, which keeps the start decision short
always @(posedge clk) begin
    if (!rst_n)
        push_full <= 1'b0;
    else
        push_full <= (buffer_state[push_ptr] == BUFFER_FULL) && !start_now;
end

always @(posedge clk) begin
    if (!rst_n) begin
        blk_start <= 1'b0;
        push_ptr <= 1'b0;
    end else begin
        blk_start <= start_now;
        if (start_now)
            push_ptr <= ~push_ptr;
    end
end

always @(posedge clk) begin
    blk_buf <= push_ptr;
    blk_count <= buffer_count[push_ptr];
end

// completion pointers, blocks finish in the order they start
always @(posedge clk) begin
    if (!rst_n) begin
        gather_ptr <= 1'b0;
        done_ptr <= 1'b0;
        drain_ptr <= 1'b0;
    end else begin
        if (blk_gather_done)
            gather_ptr <= ~gather_ptr;
        if (blk_done)
            done_ptr <= ~done_ptr;
        if (drain_start)
            drain_ptr <= ~drain_ptr;
    end
end

// ping-pong buffer states
always @(posedge clk) begin
    if (!rst_n) begin
        for (k = 0; k < 2; k = k + 1)
            buffer_state[k] <= BUFFER_EMPTY;
    end else begin
        for (k = 0; k < 2; k = k + 1) begin
            if (block_header && header_buffer == k[0])
                buffer_state[k] <= BUFFER_FILLING;
            if (block_loaded && loaded_buffer == k[0])
                buffer_state[k] <= BUFFER_FULL;
            if (start_now && push_ptr == k[0])
                buffer_state[k] <= BUFFER_PUSHING;
            if (blk_done && done_ptr == k[0])
                buffer_state[k] <= BUFFER_PUSHED;
            if (drain_start && drain_ptr == k[0])
                buffer_state[k] <= BUFFER_DRAINING;
            if (block_sent && sent_buffer == k[0])
                buffer_state[k] <= BUFFER_EMPTY;
        end
    end
end

always @(posedge clk) begin
    for (k = 0; k < 2; k = k + 1) begin
        if (block_header && header_buffer == k[0]) begin
            buffer_count[k] <= header_count;
            buffer_unit[k] <= header_unit;
            buffer_last[k] <= header_last;
        end
    end
end

// head of the drain order, offered one cycle after its block is pushed
always @(posedge clk) begin
    if (!rst_n)
        drain_ready <= 1'b0;
    else
        drain_ready <= (buffer_state[drain_ptr] == BUFFER_PUSHED) && !drain_start;
end

always @(posedge clk) begin
    drain_count <= buffer_count[drain_ptr];
    drain_unit <= buffer_unit[drain_ptr];
    drain_last <= buffer_last[drain_ptr];
end

assign drain_buffer = drain_ptr;

// current banks: clear, accumulate, read out
always @(posedge clk) begin
    if (!rst_n) begin
        bank_state <= BANK_DIRTY;
        bank_service <= 1'b1;
        clear_request <= 1'b0;
        clear_wen <= 1'b0;
        clear_addr <= 6'd0;
    end else begin
        if (field_header)
            clear_request <= 1'b1;
        case (bank_state)
            BANK_DIRTY: begin
                if (clear_request || field_header) begin
                    bank_state <= BANK_CLEAR;
                    clear_request <= 1'b0;
                    clear_wen <= 1'b1;
                    clear_addr <= 6'd0;
                end
            end
            BANK_CLEAR: begin
                clear_addr <= clear_addr + 6'd1;
                if (clear_addr == 6'd63) begin
                    bank_state <= BANK_OPEN;
                    bank_service <= 1'b0;
                    clear_wen <= 1'b0;
                end
            end
            BANK_OPEN: begin
                if (start_now && buffer_last[push_ptr])
                    bank_state <= BANK_CLOSING;
            end
            BANK_CLOSING: begin
                if (blk_done && buffer_last[done_ptr]) begin
                    bank_state <= BANK_DONE;
                    bank_service <= 1'b1;
                end
            end
            default: begin
                if (tile_sent)
                    bank_state <= BANK_DIRTY;
            end
        endcase
    end
end

// credits, units held and status pulses
assign particles_next = unit_particles + {3'd0, header_records};

always @(posedge clk) begin
    if (!rst_n) begin
        credit_field <= 1'b0;
        credit_block <= 1'b0;
        units_held <= 2'd0;
        unit_particles <= 12'd0;
        overflow_seen <= 1'b0;
        count_overflow <= 1'b0;
        outside <= 1'b0;
        pipe_busy_d <= 1'b0;
        idle <= 1'b0;
    end else begin
        credit_field <= blk_gather_done && buffer_last[gather_ptr];
        credit_block <= block_sent;
        if (field_header && !tile_sent)
            units_held <= units_held + 2'd1;
        else if (tile_sent && !field_header)
            units_held <= units_held - 2'd1;
        count_overflow <= 1'b0;
        if (field_header) begin
            unit_particles <= 12'd0;
            overflow_seen <= 1'b0;
        end else begin
            if (block_header && !overflow_seen)
                unit_particles <= particles_next;
            if (!overflow_seen && unit_particles > 12'd2048) begin
                overflow_seen <= 1'b1;
                count_overflow <= 1'b1;
            end
        end
        outside <= pipe_outside;
        pipe_busy_d <= pipe_busy;
        idle <= (units_held == 2'd0) && !ingress_busy && !blk_start && !pipe_busy && !pipe_busy_d && egress_idle;
    end
end

// pipeline clock, held one cycle past busy so that its last pulses clear, and
// kept running while blk_ready is low so that the pipeline can come out of reset
assign pipe_enable = blk_start | pipe_busy | pipe_busy_d | ~blk_ready;

clock_gate u_pipe_gate (
    .clk(clk),
    .enable(pipe_enable),
    .reset_n(rst_n),
    .test_enable(test_mode),
    .gclk(pipe_clk)
);

endmodule
