module egress_packer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_mode,

    input  wire [1:0]   row_valid,
    input  wire [3:0]   row_kind,
    input  wire [255:0] row_data,
    input  wire [1:0]   row_last,
    output reg  [1:0]   row_ready,

    output reg          egr_valid,
    input  wire         egr_ready,
    output reg  [255:0] egr_data,
    output reg          egr_last,

    output wire         unit_closed,

    output reg          busy
);

    // local reset register, bypassed by the port handshake registers to keep their reset timing
    reg reset_n_q;

    always @(posedge clk) begin
        reset_n_q <= reset_n;
    end

    // row skid buffers
    reg [1:0] write_pointer_q;
    reg [1:0] read_pointer_q;
    reg [1:0] count_q [0:1];
    reg [1:0] available_q;
    reg [3:0] last_q;
    reg [3:0] header_q;

    wire [1:0]   row_write;
    wire [511:0] row_entries;

    genvar row;
    genvar slot;
    generate
        for (row = 0; row < 2; row = row + 1) begin : g_row
            assign row_write[row] = row_valid[row] & row_ready[row];
            for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
                wire         slot_clk;
                reg  [127:0] slot_q;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (row_write[row] & (write_pointer_q[row] == slot)),
                    .reset_n     (reset_n_q),
                    .test_enable (test_mode),
                    .gclk        (slot_clk)
                );

                always @(posedge slot_clk) begin
                    slot_q <= row_data[128*row +: 128];
                end

                always @(posedge clk) begin
                    if (row_write[row] && (write_pointer_q[row] == slot)) begin
                        last_q[2*row+slot] <= row_last[row];
                        header_q[2*row+slot] <= (row_kind[2*row +: 2] == 2'd0);
                    end
                end

                assign row_entries[(2*row+slot)*128 +: 128] = slot_q;
            end
        end
    endgenerate

    // row arbitration
    reg       locked_q;
    reg       owner_row_q;
    reg       last_row_q;
    reg       select_row_q;
    reg [3:0] word_select_q;

    reg [127:0] word_data;
    integer     source;

    always @(*) begin
        word_data = 128'd0;
        for (source = 0; source < 4; source = source + 1) begin
            if (word_select_q[source]) begin
                word_data = word_data | row_entries[source*128 +: 128];
            end
        end
    end

    wire [1:0] head_slot;
    wire       word_valid;
    wire       word_last;
    wire       word_header;

    assign head_slot = {select_row_q, read_pointer_q[select_row_q]};
    assign word_valid = available_q[select_row_q];
    assign word_last = last_q[head_slot];
    assign word_header = header_q[head_slot];

    // beat assembly, low half first
    // pair_q copies low_valid_q to steer the wide port data, away from the control path
    reg         low_valid_q;
    reg         pair_q;
    reg [127:0] low_data_q;

    // the port register holds a beat until it is taken, and a spare register takes the next beat
    // while the port waits; the assembly looks only at the registered spare state, so the ready
    // input steers the port and spare registers alone
    reg         spare_valid_q;
    reg         spare_last_q;
    reg [255:0] spare_data_q;

    wire beat_taken;
    wire port_free;
    wire beat_free;
    wire beat_complete;
    wire beat_load;
    wire word_pop;

    wire [255:0] beat_data;

    assign beat_taken = egr_valid & egr_ready;
    assign port_free = ~egr_valid | egr_ready;
    assign beat_free = ~spare_valid_q;
    assign beat_complete = word_header | low_valid_q | word_last;
    assign beat_load = word_valid & beat_complete & beat_free;
    assign word_pop = beat_load | (word_valid & ~beat_complete);
    assign beat_data = pair_q ? {word_data, low_data_q} : {128'd0, word_data};

    // the low half is clock gated to keep its enable off the pop logic, while the port register
    // stays on the ungated clock with the other egress port registers
    wire low_clk;

    clock_gate u_gate_low (
        .clk         (clk),
        .enable      (word_valid & ~beat_complete),
        .reset_n     (reset_n_q),
        .test_enable (test_mode),
        .gclk        (low_clk)
    );

    always @(posedge clk) begin
        if (port_free) begin
            if (spare_valid_q) begin
                egr_data <= spare_data_q;
            end else begin
                egr_data <= beat_data;
            end
        end
    end

    always @(posedge clk) begin
        if (!port_free && beat_load) begin
            spare_data_q <= beat_data;
        end
    end

    always @(posedge low_clk) begin
        low_data_q <= word_data;
    end

    wire [1:0] row_pop;
    wire [1:0] count_next [0:1];
    wire [1:0] read_pointer_next;
    wire [1:0] available_next;
    wire       locked_next;
    wire       owner_row_next;
    wire       last_row_next;
    reg        select_row_next;

    assign row_pop = {word_pop & select_row_q, word_pop & ~select_row_q};
    assign count_next[0] = count_q[0] + {1'b0, row_write[0]} - {1'b0, row_pop[0]};
    assign count_next[1] = count_q[1] + {1'b0, row_write[1]} - {1'b0, row_pop[1]};
    assign read_pointer_next = read_pointer_q ^ row_pop;
    assign available_next = {count_next[1] != 2'd0, count_next[0] != 2'd0};
    assign locked_next = word_pop ? ~word_last : locked_q;
    assign owner_row_next = word_pop ? select_row_q : owner_row_q;
    assign last_row_next = (word_pop & word_last) ? select_row_q : last_row_q;

    always @(*) begin
        if (locked_next) begin
            select_row_next = owner_row_next;
        end else if (available_next[0] && available_next[1]) begin
            select_row_next = ~last_row_next;
        end else begin
            select_row_next = available_next[1];
        end
    end

    always @(posedge clk) begin
        if (!reset_n_q) begin
            write_pointer_q <= 2'd0;
            read_pointer_q <= 2'd0;
            count_q[0] <= 2'd0;
            count_q[1] <= 2'd0;
            available_q <= 2'd0;
            row_ready <= 2'd0;
            locked_q <= 1'b0;
            owner_row_q <= 1'b0;
            last_row_q <= 1'b0;
            select_row_q <= 1'b0;
            word_select_q <= 4'b0001;
            low_valid_q <= 1'b0;
            pair_q <= 1'b0;
            busy <= 1'b0;
        end else begin
            count_q[0] <= count_next[0];
            count_q[1] <= count_next[1];
            available_q <= available_next;
            row_ready[0] <= (count_next[0] <= 2'd1);
            row_ready[1] <= (count_next[1] <= 2'd1);
            write_pointer_q <= write_pointer_q ^ row_write;
            read_pointer_q <= read_pointer_next;
            locked_q <= locked_next;
            owner_row_q <= owner_row_next;
            last_row_q <= last_row_next;
            select_row_q <= select_row_next;
            word_select_q[0] <= ~select_row_next & ~read_pointer_next[0];
            word_select_q[1] <= ~select_row_next & read_pointer_next[0];
            word_select_q[2] <= select_row_next & ~read_pointer_next[1];
            word_select_q[3] <= select_row_next & read_pointer_next[1];
            if (beat_load) begin
                low_valid_q <= 1'b0;
                pair_q <= 1'b0;
            end else if (word_pop) begin
                low_valid_q <= 1'b1;
                pair_q <= 1'b1;
            end
            busy <= available_q[0] | available_q[1] | low_valid_q | egr_valid | spare_valid_q | locked_q;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            egr_valid <= 1'b0;
            egr_last <= 1'b0;
            spare_valid_q <= 1'b0;
            spare_last_q <= 1'b0;
        end else if (port_free) begin
            egr_valid <= spare_valid_q | beat_load;
            egr_last <= spare_valid_q ? spare_last_q : word_last;
            spare_valid_q <= 1'b0;
        end else if (beat_load) begin
            spare_valid_q <= 1'b1;
            spare_last_q <= word_last;
        end
    end

    // current tiles that leave, from the kind in each item's header beat
    reg egress_open_q;
    reg egress_current_q;
    reg unit_closed_q;

    wire egress_current_header;

    assign egress_current_header = (egr_data[1:0] == 2'd2);
    assign unit_closed = unit_closed_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            egress_open_q <= 1'b0;
            egress_current_q <= 1'b0;
            unit_closed_q <= 1'b0;
        end else begin
            if (beat_taken) begin
                egress_open_q <= ~egr_last;
            end
            if (beat_taken && !egress_open_q) begin
                egress_current_q <= egress_current_header;
            end
            unit_closed_q <= beat_taken & egr_last & (egress_open_q ? egress_current_q : egress_current_header);
        end
    end

endmodule
