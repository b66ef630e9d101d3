module cdc_handshake #(
    parameter REQUEST_WIDTH  = 12,
    parameter RESPONSE_WIDTH = 33
) (
    input  wire                      src_clk,
    input  wire                      src_reset_n,
    input  wire                      src_start,
    input  wire [REQUEST_WIDTH-1:0]  src_request,
    output wire                      src_busy,
    output reg                       src_done,
    output reg                       src_error,
    output reg  [RESPONSE_WIDTH-1:0] src_response,

    input  wire                      dst_clk,
    input  wire                      dst_reset_n,
    output reg                       dst_request_valid,
    output reg  [REQUEST_WIDTH-1:0]  dst_request,
    input  wire                      dst_response_valid,
    input  wire [RESPONSE_WIDTH-1:0] dst_response
);

    reg                      src_request_q;
    reg [REQUEST_WIDTH-1:0]  src_request_word_q;
    wire                     src_ack_synced;
    wire                     src_peer_ready;

    reg                      dst_alive_q;
    reg                      dst_armed_q;
    reg                      dst_pending_q;
    reg                      dst_ack_q;
    reg [RESPONSE_WIDTH-1:0] dst_response_word_q;
    wire                     dst_request_synced;

    // crossings
    sync_cell u_sync_request (
        .clk (dst_clk),
        .d   (src_request_q),
        .q   (dst_request_synced)
    );

    sync_cell u_sync_ack (
        .clk (src_clk),
        .d   (dst_ack_q),
        .q   (src_ack_synced)
    );

    sync_cell u_sync_alive (
        .clk (src_clk),
        .d   (dst_alive_q),
        .q   (src_peer_ready)
    );

    // source side
    assign src_busy = src_request_q | src_ack_synced;

    always @(posedge src_clk) begin
        if (!src_reset_n) begin
            src_request_q <= 1'b0;
            src_done <= 1'b0;
            src_error <= 1'b0;
        end else begin
            src_done <= 1'b0;
            src_error <= 1'b0;
            if (!src_request_q) begin
                if (src_start && !src_busy && src_peer_ready) begin
                    src_request_q <= 1'b1;
                    src_request_word_q <= src_request;
                end else if (src_start && !src_peer_ready) begin
                    src_error <= 1'b1;
                end
            end else if (!src_peer_ready) begin
                src_request_q <= 1'b0;
                src_error <= 1'b1;
            end else if (src_ack_synced) begin
                // the response word is held while the acknowledge is high
                src_request_q <= 1'b0;
                src_done <= 1'b1;
                src_response <= dst_response_word_q;
            end
        end
    end

    // destination side
    reg dst_reset_n_q;

    always @(posedge dst_clk) begin
        dst_reset_n_q <= dst_reset_n;
    end

    always @(posedge dst_clk) begin
        if (!dst_reset_n_q) begin
            dst_alive_q <= 1'b0;
            dst_armed_q <= 1'b0;
            dst_pending_q <= 1'b0;
            dst_ack_q <= 1'b0;
            dst_request_valid <= 1'b0;
        end else begin
            dst_alive_q <= 1'b1;
            dst_request_valid <= 1'b0;

            // a request is taken only after the request line has been seen low since reset or the
            // last request, so a request left high across a reset of this side is never replayed
            if (!dst_request_synced) begin
                dst_armed_q <= 1'b1;
            end

            if (dst_armed_q && dst_request_synced && !dst_pending_q && !dst_ack_q) begin
                dst_armed_q <= 1'b0;
                dst_pending_q <= 1'b1;
                dst_request_valid <= 1'b1;
                dst_request <= src_request_word_q;
            end else if (dst_pending_q && !dst_request_synced) begin
                dst_pending_q <= 1'b0;
            end else if (dst_pending_q && dst_response_valid) begin
                dst_pending_q <= 1'b0;
                dst_ack_q <= 1'b1;
                dst_response_word_q <= dst_response;
            end else if (dst_ack_q && !dst_request_synced) begin
                dst_ack_q <= 1'b0;
            end
        end
    end

endmodule
