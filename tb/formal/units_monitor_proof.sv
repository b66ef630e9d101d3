module units_monitor_proof (
    input wire         clk,
    input wire         reset_n,
    input wire [1:0]   row_valid,
    input wire [3:0]   row_kind,
    input wire [255:0] row_data,
    input wire [1:0]   row_last,
    input wire         egr_ready
);

    wire [1:0]   row_ready;
    wire         egr_valid;
    wire [255:0] egr_data;
    wire         egr_last;
    wire         unit_closed;
    wire         busy;

    egress_packer u_packer (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_mode   (1'b0),
        .row_valid   (row_valid),
        .row_kind    (row_kind),
        .row_data    (row_data),
        .row_last    (row_last),
        .row_ready   (row_ready),
        .egr_valid   (egr_valid),
        .egr_ready   (egr_ready),
        .egr_data    (egr_data),
        .egr_last    (egr_last),
        .unit_closed (unit_closed),
        .busy        (busy)
    );

    // items at the port as the interface manual gives them: a header is the first beat taken after reset or
    // after a beat with egr_last, and bits 1:0 of its data give the kind of the item
    wire taken;
    wire header_beat;
    wire item_current;

    reg  started_q = 1'b0;
    reg  reset_seen_q = 1'b0;
    reg  inside_q;
    reg  current_q;
    reg  closed_q;

    assign taken = egr_valid & egr_ready;
    assign header_beat = taken & ~inside_q;
    assign item_current = inside_q ? current_q : (egr_data[1:0] == 2'd2);

    always @(posedge clk) begin
        started_q <= 1'b1;
        if (!reset_n) begin
            reset_seen_q <= 1'b1;
            inside_q <= 1'b0;
            current_q <= 1'b0;
            closed_q <= 1'b0;
        end else begin
            if (taken) begin
                inside_q <= ~egr_last;
            end
            if (header_beat) begin
                current_q <= (egr_data[1:0] == 2'd2);
            end
            closed_q <= taken & egr_last & item_current;
        end
    end

    // the pulse follows the transfer of a current tile's last beat at the next edge, and nothing else
    always @(posedge clk) begin
        if (reset_seen_q) begin
            assert (unit_closed == closed_q);
            assert (u_packer.egress_open_q == inside_q);
            if (inside_q) begin
                assert (u_packer.egress_current_q == current_q);
            end
        end
    end

    // a block whose first payload word has 2 in bits 1:0, and a current tile, each to its last beat
    reg block_marked_q;
    reg stalled_q;

    always @(posedge clk) begin
        if (!reset_n || (taken && egr_last)) begin
            block_marked_q <= 1'b0;
            stalled_q <= 1'b0;
        end else begin
            if (taken && inside_q && !current_q && egr_data[1:0] == 2'd2) begin
                block_marked_q <= 1'b1;
            end
            if (egr_valid && !egr_ready && inside_q) begin
                stalled_q <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        cover (reset_seen_q && taken && egr_last && block_marked_q);
        cover (reset_seen_q && stalled_q && taken && egr_last && inside_q && current_q);
    end

endmodule
