module pic_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         ing_valid,
    output wire         ing_ready,
    input  wire [255:0] ing_data,
    input  wire         ing_last,
    output wire         egr_valid,
    input  wire         egr_ready,
    output wire [255:0] egr_data,
    output wire         egr_last,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    input  wire         test_mode,
    input  wire         test_scan_en,
    input  wire [33:0]  test_scan_in,
    output wire [33:0]  test_scan_out
);

    // resets
    wire core_reset_n;
    wire apb_reset_n;

    reset_sync u_rst_sync_core (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    reset_sync u_rst_sync_apb (
        .clk         (pclk),
        .reset_n_in  (presetn),
        .test_mode   (test_mode),
        .reset_n_out (apb_reset_n)
    );

    // each tile takes the core reset through a register of its own, placed in its column, and every
    // other unit through one of its own
    reg [7:0] tile_reset_n_q;

    always @(posedge clk) begin
        tile_reset_n_q <= {8{core_reset_n}};
    end

    // tile signals
    wire [7:0]    tile_in_valid;
    wire [15:0]   tile_in_kind;
    wire [1023:0] tile_in_data;
    wire [7:0]    tile_in_last;
    wire [7:0]    tile_credit_field;
    wire [7:0]    tile_credit_block;
    wire [7:0]    tile_out_valid;
    wire [15:0]   tile_out_kind;
    wire [1023:0] tile_out_data;
    wire [7:0]    tile_out_last;
    wire [7:0]    tile_out_credit;
    wire          tile_bist_start;
    wire [7:0]    tile_bist_done;
    wire [2:0]    tile_bist_sel;
    wire [7:0]    tile_bist_pass;
    wire [63:0]   tile_bist_fail_addr;
    wire [7:0]    tile_idle;
    wire [7:0]    tile_count_overflow;
    wire [7:0]    tile_outside;

    // ingress
    wire         ingress_hold;
    wire         dispatch_hold;
    wire         parser_word_valid;
    wire [1:0]   parser_word_kind;
    wire [127:0] parser_word_data;
    wire         parser_word_last;
    wire         parser_word_take;
    wire         parser_busy;
    wire         parser_framing_error;

    ingress_parser u_parser (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .test_mode     (test_mode),
        .hold          (ingress_hold),
        .ing_valid     (ing_valid),
        .ing_ready     (ing_ready),
        .ing_data      (ing_data),
        .ing_last      (ing_last),
        .word_valid    (parser_word_valid),
        .word_kind     (parser_word_kind),
        .word_data     (parser_word_data),
        .word_last     (parser_word_last),
        .word_take     (parser_word_take),
        .busy          (parser_busy),
        .framing_error (parser_framing_error)
    );

    wire         result_load;
    wire [8:0]   south_result;
    wire [8:0]   north_result;
    wire [1:0]   send_valid;
    wire [1:0]   send_column;
    wire [1:0]   send_kind;
    wire [127:0] send_data;
    wire         send_last;
    wire         field_waiting;
    wire         dispatch_framing_error;
    wire         dispatch_busy;

    dispatcher u_dispatch (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .test_mode     (test_mode),
        .hold          (dispatch_hold),
        .word_valid    (parser_word_valid),
        .word_kind     (parser_word_kind),
        .word_data     (parser_word_data),
        .word_last     (parser_word_last),
        .word_take     (parser_word_take),
        .credit_field  (tile_credit_field),
        .credit_block  (tile_credit_block),
        .send_valid    (send_valid),
        .send_column   (send_column),
        .send_kind     (send_kind),
        .send_data     (send_data),
        .send_last     (send_last),
        .field_waiting (field_waiting),
        .framing_error (dispatch_framing_error),
        .busy          (dispatch_busy)
    );

    // row buses
    row_bus u_row_bus_0 (
        .clk                 (clk),
        .reset_n             (core_reset_n),
        .in_valid            (send_valid[0]),
        .in_column           (send_column),
        .in_kind             (send_kind),
        .in_data             (send_data),
        .in_last             (send_last),
        .tile_valid          (tile_in_valid[3:0]),
        .tile_kind           (tile_in_kind[7:0]),
        .tile_data           (tile_in_data[511:0]),
        .tile_last           (tile_in_last[3:0]),
        .tile_bist_pass      (tile_bist_pass[3:0]),
        .tile_bist_fail_addr (tile_bist_fail_addr[31:0]),
        .result_load         (result_load),
        .result_out          (south_result)
    );

    row_bus u_row_bus_1 (
        .clk                 (clk),
        .reset_n             (core_reset_n),
        .in_valid            (send_valid[1]),
        .in_column           (send_column),
        .in_kind             (send_kind),
        .in_data             (send_data),
        .in_last             (send_last),
        .tile_valid          (tile_in_valid[7:4]),
        .tile_kind           (tile_in_kind[15:8]),
        .tile_data           (tile_in_data[1023:512]),
        .tile_last           (tile_in_last[7:4]),
        .tile_bist_pass      (tile_bist_pass[7:4]),
        .tile_bist_fail_addr (tile_bist_fail_addr[63:32]),
        .result_load         (result_load),
        .result_out          (north_result)
    );

    // push tiles
    push_tile u_tile_0 (
        .clk            (clk),
        .rst_n          (tile_reset_n_q[0]),
        .in_valid       (tile_in_valid[0]),
        .in_kind        (tile_in_kind[1:0]),
        .in_data        (tile_in_data[127:0]),
        .in_last        (tile_in_last[0]),
        .credit_field   (tile_credit_field[0]),
        .credit_block   (tile_credit_block[0]),
        .out_valid      (tile_out_valid[0]),
        .out_kind       (tile_out_kind[1:0]),
        .out_data       (tile_out_data[127:0]),
        .out_last       (tile_out_last[0]),
        .out_credit     (tile_out_credit[0]),
        .bist_start     (tile_bist_start),
        .bist_done      (tile_bist_done[0]),
        .bist_sel       (tile_bist_sel),
        .bist_pass      (tile_bist_pass[0]),
        .bist_fail_addr (tile_bist_fail_addr[7:0]),
        .idle           (tile_idle[0]),
        .count_overflow (tile_count_overflow[0]),
        .outside        (tile_outside[0]),
        .test_mode      (test_mode),
        .test_scan_en   (test_scan_en),
        .test_scan_in   (test_scan_in[3:0]),
        .test_scan_out  (test_scan_out[3:0])
    );

    push_tile u_tile_1 (
        .clk            (clk),
        .rst_n          (tile_reset_n_q[1]),
        .in_valid       (tile_in_valid[1]),
        .in_kind        (tile_in_kind[3:2]),
        .in_data        (tile_in_data[255:128]),
        .in_last        (tile_in_last[1]),
        .credit_field   (tile_credit_field[1]),
        .credit_block   (tile_credit_block[1]),
        .out_valid      (tile_out_valid[1]),
        .out_kind       (tile_out_kind[3:2]),
        .out_data       (tile_out_data[255:128]),
        .out_last       (tile_out_last[1]),
        .out_credit     (tile_out_credit[1]),
        .bist_start     (tile_bist_start),
        .bist_done      (tile_bist_done[1]),
        .bist_sel       (tile_bist_sel),
        .bist_pass      (tile_bist_pass[1]),
        .bist_fail_addr (tile_bist_fail_addr[15:8]),
        .idle           (tile_idle[1]),
        .count_overflow (tile_count_overflow[1]),
        .outside        (tile_outside[1]),
        .test_mode      (test_mode),
        .test_scan_en   (test_scan_en),
        .test_scan_in   (test_scan_in[7:4]),
        .test_scan_out  (test_scan_out[7:4])
    );

    push_tile u_tile_2 (
        .clk            (clk),
        .rst_n          (tile_reset_n_q[2]),
        .in_valid       (tile_in_valid[2]),
        .in_kind        (tile_in_kind[5:4]),
        .in_data        (tile_in_data[383:256]),
        .in_last        (tile_in_last[2]),
        .credit_field   (tile_credit_field[2]),
        .credit_block   (tile_credit_block[2]),
        .out_valid      (tile_out_valid[2]),
        .out_kind       (tile_out_kind[5:4]),
        .out_data       (tile_out_data[383:256]),
        .out_last       (tile_out_last[2]),
        .out_credit     (tile_out_credit[2]),
        .bist_start     (tile_bist_start),
        .bist_done      (tile_bist_done[2]),
        .bist_sel       (tile_bist_sel),
        .bist_pass      (tile_bist_pass[2]),
        .bist_fail_addr (tile_bist_fail_addr[23:16]),
        .idle           (tile_idle[2]),
        .count_overflow (tile_count_overflow[2]),
        .outside        (tile_outside[2]),
        .test_mode      (test_mode),
        .test_scan_en   (test_scan_en),
        .test_scan_in   (test_scan_in[11:8]),
        .test_scan_out  (test_scan_out[11:8])
    );

    push_tile u_tile_3 (
        .clk            (clk),
        .rst_n          (tile_reset_n_q[3]),
        .in_valid       (tile_in_valid[3]),
        .in_kind        (tile_in_kind[7:6]),
        .in_data        (tile_in_data[511:384]),
        .in_last        (tile_in_last[3]),
        .credit_field   (tile_credit_field[3]),
        .credit_block   (tile_credit_block[3]),
        .out_valid      (tile_out_valid[3]),
        .out_kind       (tile_out_kind[7:6]),
        .out_data       (tile_out_data[511:384]),
        .out_last       (tile_out_last[3]),
        .out_credit     (tile_out_credit[3]),
        .bist_start     (tile_bist_start),
        .bist_done      (tile_bist_done[3]),
        .bist_sel       (tile_bist_sel),
        .bist_pass      (tile_bist_pass[3]),
        .bist_fail_addr (tile_bist_fail_addr[31:24]),
        .idle           (tile_idle[3]),
        .count_overflow (tile_count_overflow[3]),
        .outside        (tile_outside[3]),
        .test_mode      (test_mode),
        .test_scan_en   (test_scan_en),
        .test_scan_in   (test_scan_in[15:12]),
        .test_scan_out  (test_scan_out[15:12])
    );

    push_tile u_tile_4 (
        .clk            (clk),
        .rst_n          (tile_reset_n_q[4]),
        .in_valid       (tile_in_valid[4]),
        .in_kind        (tile_in_kind[9:8]),
        .in_data        (tile_in_data[639:512]),
        .in_last        (tile_in_last[4]),
        .credit_field   (tile_credit_field[4]),
        .credit_block   (tile_credit_block[4]),
        .out_valid      (tile_out_valid[4]),
        .out_kind       (tile_out_kind[9:8]),
        .out_data       (tile_out_data[639:512]),
        .out_last       (tile_out_last[4]),
        .out_credit     (tile_out_credit[4]),
        .bist_start     (tile_bist_start),
        .bist_done      (tile_bist_done[4]),
        .bist_sel       (tile_bist_sel),
        .bist_pass      (tile_bist_pass[4]),
        .bist_fail_addr (tile_bist_fail_addr[39:32]),
        .idle           (tile_idle[4]),
        .count_overflow (tile_count_overflow[4]),
        .outside        (tile_outside[4]),
        .test_mode      (test_mode),
        .test_scan_en   (test_scan_en),
        .test_scan_in   (test_scan_in[19:16]),
        .test_scan_out  (test_scan_out[19:16])
    );

    push_tile u_tile_5 (
        .clk            (clk),
        .rst_n          (tile_reset_n_q[5]),
        .in_valid       (tile_in_valid[5]),
        .in_kind        (tile_in_kind[11:10]),
        .in_data        (tile_in_data[767:640]),
        .in_last        (tile_in_last[5]),
        .credit_field   (tile_credit_field[5]),
        .credit_block   (tile_credit_block[5]),
        .out_valid      (tile_out_valid[5]),
        .out_kind       (tile_out_kind[11:10]),
        .out_data       (tile_out_data[767:640]),
        .out_last       (tile_out_last[5]),
        .out_credit     (tile_out_credit[5]),
        .bist_start     (tile_bist_start),
        .bist_done      (tile_bist_done[5]),
        .bist_sel       (tile_bist_sel),
        .bist_pass      (tile_bist_pass[5]),
        .bist_fail_addr (tile_bist_fail_addr[47:40]),
        .idle           (tile_idle[5]),
        .count_overflow (tile_count_overflow[5]),
        .outside        (tile_outside[5]),
        .test_mode      (test_mode),
        .test_scan_en   (test_scan_en),
        .test_scan_in   (test_scan_in[23:20]),
        .test_scan_out  (test_scan_out[23:20])
    );

    push_tile u_tile_6 (
        .clk            (clk),
        .rst_n          (tile_reset_n_q[6]),
        .in_valid       (tile_in_valid[6]),
        .in_kind        (tile_in_kind[13:12]),
        .in_data        (tile_in_data[895:768]),
        .in_last        (tile_in_last[6]),
        .credit_field   (tile_credit_field[6]),
        .credit_block   (tile_credit_block[6]),
        .out_valid      (tile_out_valid[6]),
        .out_kind       (tile_out_kind[13:12]),
        .out_data       (tile_out_data[895:768]),
        .out_last       (tile_out_last[6]),
        .out_credit     (tile_out_credit[6]),
        .bist_start     (tile_bist_start),
        .bist_done      (tile_bist_done[6]),
        .bist_sel       (tile_bist_sel),
        .bist_pass      (tile_bist_pass[6]),
        .bist_fail_addr (tile_bist_fail_addr[55:48]),
        .idle           (tile_idle[6]),
        .count_overflow (tile_count_overflow[6]),
        .outside        (tile_outside[6]),
        .test_mode      (test_mode),
        .test_scan_en   (test_scan_en),
        .test_scan_in   (test_scan_in[27:24]),
        .test_scan_out  (test_scan_out[27:24])
    );

    push_tile u_tile_7 (
        .clk            (clk),
        .rst_n          (tile_reset_n_q[7]),
        .in_valid       (tile_in_valid[7]),
        .in_kind        (tile_in_kind[15:14]),
        .in_data        (tile_in_data[1023:896]),
        .in_last        (tile_in_last[7]),
        .credit_field   (tile_credit_field[7]),
        .credit_block   (tile_credit_block[7]),
        .out_valid      (tile_out_valid[7]),
        .out_kind       (tile_out_kind[15:14]),
        .out_data       (tile_out_data[1023:896]),
        .out_last       (tile_out_last[7]),
        .out_credit     (tile_out_credit[7]),
        .bist_start     (tile_bist_start),
        .bist_done      (tile_bist_done[7]),
        .bist_sel       (tile_bist_sel),
        .bist_pass      (tile_bist_pass[7]),
        .bist_fail_addr (tile_bist_fail_addr[63:56]),
        .idle           (tile_idle[7]),
        .count_overflow (tile_count_overflow[7]),
        .outside        (tile_outside[7]),
        .test_mode      (test_mode),
        .test_scan_en   (test_scan_en),
        .test_scan_in   (test_scan_in[31:28]),
        .test_scan_out  (test_scan_out[31:28])
    );

    // the top's own chains are stitched in the layout flow
    assign test_scan_out[33:32] = 2'b00;

    // egress merge chains, from the east end of each row to the band
    wire [7:0]    merge_out_valid;
    wire [15:0]   merge_out_kind;
    wire [1023:0] merge_out_data;
    wire [7:0]    merge_out_last;
    wire [7:0]    merge_chain_ready;
    wire [7:0]    merge_busy;
    wire [1:0]    packer_row_ready;

    egress_merge #(
        .TILE_INDEX  (0),
        .CHAIN_INPUT (1)
    ) u_merge_0_0 (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .test_mode   (test_mode),
        .tile_valid  (tile_out_valid[0]),
        .tile_kind   (tile_out_kind[1:0]),
        .tile_data   (tile_out_data[127:0]),
        .tile_last   (tile_out_last[0]),
        .tile_credit (tile_out_credit[0]),
        .chain_valid (merge_out_valid[1]),
        .chain_kind  (merge_out_kind[3:2]),
        .chain_data  (merge_out_data[255:128]),
        .chain_last  (merge_out_last[1]),
        .chain_ready (merge_chain_ready[0]),
        .out_valid   (merge_out_valid[0]),
        .out_kind    (merge_out_kind[1:0]),
        .out_data    (merge_out_data[127:0]),
        .out_last    (merge_out_last[0]),
        .out_ready   (packer_row_ready[0]),
        .busy        (merge_busy[0])
    );

    egress_merge #(
        .TILE_INDEX  (1),
        .CHAIN_INPUT (1)
    ) u_merge_0_1 (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .test_mode   (test_mode),
        .tile_valid  (tile_out_valid[1]),
        .tile_kind   (tile_out_kind[3:2]),
        .tile_data   (tile_out_data[255:128]),
        .tile_last   (tile_out_last[1]),
        .tile_credit (tile_out_credit[1]),
        .chain_valid (merge_out_valid[2]),
        .chain_kind  (merge_out_kind[5:4]),
        .chain_data  (merge_out_data[383:256]),
        .chain_last  (merge_out_last[2]),
        .chain_ready (merge_chain_ready[1]),
        .out_valid   (merge_out_valid[1]),
        .out_kind    (merge_out_kind[3:2]),
        .out_data    (merge_out_data[255:128]),
        .out_last    (merge_out_last[1]),
        .out_ready   (merge_chain_ready[0]),
        .busy        (merge_busy[1])
    );

    egress_merge #(
        .TILE_INDEX  (2),
        .CHAIN_INPUT (1)
    ) u_merge_0_2 (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .test_mode   (test_mode),
        .tile_valid  (tile_out_valid[2]),
        .tile_kind   (tile_out_kind[5:4]),
        .tile_data   (tile_out_data[383:256]),
        .tile_last   (tile_out_last[2]),
        .tile_credit (tile_out_credit[2]),
        .chain_valid (merge_out_valid[3]),
        .chain_kind  (merge_out_kind[7:6]),
        .chain_data  (merge_out_data[511:384]),
        .chain_last  (merge_out_last[3]),
        .chain_ready (merge_chain_ready[2]),
        .out_valid   (merge_out_valid[2]),
        .out_kind    (merge_out_kind[5:4]),
        .out_data    (merge_out_data[383:256]),
        .out_last    (merge_out_last[2]),
        .out_ready   (merge_chain_ready[1]),
        .busy        (merge_busy[2])
    );

    egress_merge #(
        .TILE_INDEX  (3),
        .CHAIN_INPUT (0)
    ) u_merge_0_3 (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .test_mode   (test_mode),
        .tile_valid  (tile_out_valid[3]),
        .tile_kind   (tile_out_kind[7:6]),
        .tile_data   (tile_out_data[511:384]),
        .tile_last   (tile_out_last[3]),
        .tile_credit (tile_out_credit[3]),
        .chain_valid (1'b0),
        .chain_kind  (2'b00),
        .chain_data  (128'd0),
        .chain_last  (1'b0),
        .chain_ready (merge_chain_ready[3]),
        .out_valid   (merge_out_valid[3]),
        .out_kind    (merge_out_kind[7:6]),
        .out_data    (merge_out_data[511:384]),
        .out_last    (merge_out_last[3]),
        .out_ready   (merge_chain_ready[2]),
        .busy        (merge_busy[3])
    );

    egress_merge #(
        .TILE_INDEX  (4),
        .CHAIN_INPUT (1)
    ) u_merge_1_0 (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .test_mode   (test_mode),
        .tile_valid  (tile_out_valid[4]),
        .tile_kind   (tile_out_kind[9:8]),
        .tile_data   (tile_out_data[639:512]),
        .tile_last   (tile_out_last[4]),
        .tile_credit (tile_out_credit[4]),
        .chain_valid (merge_out_valid[5]),
        .chain_kind  (merge_out_kind[11:10]),
        .chain_data  (merge_out_data[767:640]),
        .chain_last  (merge_out_last[5]),
        .chain_ready (merge_chain_ready[4]),
        .out_valid   (merge_out_valid[4]),
        .out_kind    (merge_out_kind[9:8]),
        .out_data    (merge_out_data[639:512]),
        .out_last    (merge_out_last[4]),
        .out_ready   (packer_row_ready[1]),
        .busy        (merge_busy[4])
    );

    egress_merge #(
        .TILE_INDEX  (5),
        .CHAIN_INPUT (1)
    ) u_merge_1_1 (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .test_mode   (test_mode),
        .tile_valid  (tile_out_valid[5]),
        .tile_kind   (tile_out_kind[11:10]),
        .tile_data   (tile_out_data[767:640]),
        .tile_last   (tile_out_last[5]),
        .tile_credit (tile_out_credit[5]),
        .chain_valid (merge_out_valid[6]),
        .chain_kind  (merge_out_kind[13:12]),
        .chain_data  (merge_out_data[895:768]),
        .chain_last  (merge_out_last[6]),
        .chain_ready (merge_chain_ready[5]),
        .out_valid   (merge_out_valid[5]),
        .out_kind    (merge_out_kind[11:10]),
        .out_data    (merge_out_data[767:640]),
        .out_last    (merge_out_last[5]),
        .out_ready   (merge_chain_ready[4]),
        .busy        (merge_busy[5])
    );

    egress_merge #(
        .TILE_INDEX  (6),
        .CHAIN_INPUT (1)
    ) u_merge_1_2 (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .test_mode   (test_mode),
        .tile_valid  (tile_out_valid[6]),
        .tile_kind   (tile_out_kind[13:12]),
        .tile_data   (tile_out_data[895:768]),
        .tile_last   (tile_out_last[6]),
        .tile_credit (tile_out_credit[6]),
        .chain_valid (merge_out_valid[7]),
        .chain_kind  (merge_out_kind[15:14]),
        .chain_data  (merge_out_data[1023:896]),
        .chain_last  (merge_out_last[7]),
        .chain_ready (merge_chain_ready[6]),
        .out_valid   (merge_out_valid[6]),
        .out_kind    (merge_out_kind[13:12]),
        .out_data    (merge_out_data[895:768]),
        .out_last    (merge_out_last[6]),
        .out_ready   (merge_chain_ready[5]),
        .busy        (merge_busy[6])
    );

    egress_merge #(
        .TILE_INDEX  (7),
        .CHAIN_INPUT (0)
    ) u_merge_1_3 (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .test_mode   (test_mode),
        .tile_valid  (tile_out_valid[7]),
        .tile_kind   (tile_out_kind[15:14]),
        .tile_data   (tile_out_data[1023:896]),
        .tile_last   (tile_out_last[7]),
        .tile_credit (tile_out_credit[7]),
        .chain_valid (1'b0),
        .chain_kind  (2'b00),
        .chain_data  (128'd0),
        .chain_last  (1'b0),
        .chain_ready (merge_chain_ready[7]),
        .out_valid   (merge_out_valid[7]),
        .out_kind    (merge_out_kind[15:14]),
        .out_data    (merge_out_data[1023:896]),
        .out_last    (merge_out_last[7]),
        .out_ready   (merge_chain_ready[6]),
        .busy        (merge_busy[7])
    );

    wire packer_busy;
    wire unit_closed;

    egress_packer u_packer (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .test_mode    (test_mode),
        .row_valid    ({merge_out_valid[4], merge_out_valid[0]}),
        .row_kind     ({merge_out_kind[9:8], merge_out_kind[1:0]}),
        .row_data     ({merge_out_data[639:512], merge_out_data[127:0]}),
        .row_last     ({merge_out_last[4], merge_out_last[0]}),
        .row_ready    (packer_row_ready),
        .egr_valid    (egr_valid),
        .egr_ready    (egr_ready),
        .egr_data     (egr_data),
        .egr_last     (egr_last),
        .unit_closed  (unit_closed),
        .busy         (packer_busy)
    );

    // registers and BIST
    wire        core_start;
    wire [12:0] core_request;
    wire        core_busy;
    wire        core_done;
    wire        core_error;
    wire [32:0] core_response;
    wire        core_request_valid;
    wire [12:0] core_request_word;
    wire        core_response_valid;
    wire [32:0] core_response_word;

    apb_regs u_apb (
        .pclk          (pclk),
        .reset_n       (apb_reset_n),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .core_start    (core_start),
        .core_request  (core_request),
        .core_busy     (core_busy),
        .core_done     (core_done),
        .core_error    (core_error),
        .core_response (core_response)
    );

    cdc_handshake #(
        .REQUEST_WIDTH  (13),
        .RESPONSE_WIDTH (33)
    ) u_register_cdc (
        .src_clk            (pclk),
        .src_reset_n        (apb_reset_n),
        .src_start          (core_start),
        .src_request        (core_request),
        .src_busy           (core_busy),
        .src_done           (core_done),
        .src_error          (core_error),
        .src_response       (core_response),
        .dst_clk            (clk),
        .dst_reset_n        (core_reset_n),
        .dst_request_valid  (core_request_valid),
        .dst_request        (core_request_word),
        .dst_response_valid (core_response_valid),
        .dst_response       (core_response_word)
    );

    wire        bist_start_request;
    wire        bist_start_response;
    wire        bist_start_refused;
    wire        bist_running;
    wire        bist_done;
    wire        bist_pass;
    wire [15:0] bist_cycles;
    wire        engine_busy;
    wire [5:0]  result_index;
    wire [8:0]  result_word;

    core_regs u_core_regs (
        .clk                    (clk),
        .reset_n                (core_reset_n),
        .request_valid          (core_request_valid),
        .request                (core_request_word),
        .response_valid         (core_response_valid),
        .response_word          (core_response_word),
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

    // each column's tile idle and merge node busy reach the band one column a cycle, with the tile's
    // idle delayed so that a word leaving a tile is always seen in the tile or in its merge node
    reg [7:0] tile_idle_q;
    reg [7:0] tile_idle_late_q;
    reg [7:0] column_busy_q;
    wire [1:0] row_busy;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            tile_idle_q <= 8'd0;
            tile_idle_late_q <= 8'd0;
            column_busy_q <= 8'hff;
        end else begin
            tile_idle_q <= tile_idle;
            tile_idle_late_q <= tile_idle_q;
            column_busy_q[3] <= merge_busy[3] | ~tile_idle_late_q[3];
            column_busy_q[2] <= merge_busy[2] | ~tile_idle_late_q[2] | column_busy_q[3];
            column_busy_q[1] <= merge_busy[1] | ~tile_idle_late_q[1] | column_busy_q[2];
            column_busy_q[0] <= merge_busy[0] | ~tile_idle_late_q[0] | column_busy_q[1];
            column_busy_q[7] <= merge_busy[7] | ~tile_idle_late_q[7];
            column_busy_q[6] <= merge_busy[6] | ~tile_idle_late_q[6] | column_busy_q[7];
            column_busy_q[5] <= merge_busy[5] | ~tile_idle_late_q[5] | column_busy_q[6];
            column_busy_q[4] <= merge_busy[4] | ~tile_idle_late_q[4] | column_busy_q[5];
        end
    end

    assign row_busy = {column_busy_q[4], column_busy_q[0]};

    bist_top u_bist (
        .clk                 (clk),
        .reset_n             (core_reset_n),
        .test_mode           (test_mode),
        .start_request       (bist_start_request),
        .start_response      (bist_start_response),
        .start_refused       (bist_start_refused),
        .parser_busy         (parser_busy),
        .dispatch_busy       (dispatch_busy),
        .row_busy            (row_busy),
        .packer_busy         (packer_busy),
        .ingress_hold        (ingress_hold),
        .dispatch_hold       (dispatch_hold),
        .tile_bist_start     (tile_bist_start),
        .tile_bist_sel       (tile_bist_sel),
        .tile_bist_done      (tile_bist_done),
        .result_load         (result_load),
        .south_result        (south_result),
        .north_result        (north_result),
        .bist_running        (bist_running),
        .bist_done           (bist_done),
        .bist_pass           (bist_pass),
        .bist_cycles         (bist_cycles),
        .engine_busy         (engine_busy),
        .result_index        (result_index),
        .result_word         (result_word)
    );

endmodule
