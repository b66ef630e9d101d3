module row_bus (
    input  wire         clk,
    input  wire         reset_n,

    input  wire         in_valid,
    input  wire [1:0]   in_column,
    input  wire [1:0]   in_kind,
    input  wire [127:0] in_data,
    input  wire         in_last,

    output wire [3:0]   tile_valid,
    output wire [7:0]   tile_kind,
    output wire [511:0] tile_data,
    output wire [3:0]   tile_last,

    input  wire [3:0]   tile_bist_pass,
    input  wire [31:0]  tile_bist_fail_addr,
    input  wire         result_load,
    output wire [8:0]   result_out
);

    // column stages
    reg [3:0]   here_valid_q;
    reg [2:0]   onward_valid_q;
    reg [1:0]   column_q [0:2];
    reg [1:0]   kind_q [0:3];
    reg [127:0] data_q [0:3];
    reg [3:0]   last_q;

    // each column stage takes the reset through a register of its own
    reg [3:0] stage_reset_n_q;

    always @(posedge clk) begin
        stage_reset_n_q <= {4{reset_n}};
    end

    always @(posedge clk) begin
        here_valid_q[0] <= stage_reset_n_q[0] & in_valid & (in_column == 2'd0);
        onward_valid_q[0] <= stage_reset_n_q[0] & in_valid & (in_column != 2'd0);
        here_valid_q[1] <= stage_reset_n_q[1] & onward_valid_q[0] & (column_q[0] == 2'd1);
        onward_valid_q[1] <= stage_reset_n_q[1] & onward_valid_q[0] & column_q[0][1];
        here_valid_q[2] <= stage_reset_n_q[2] & onward_valid_q[1] & (column_q[1] == 2'd2);
        onward_valid_q[2] <= stage_reset_n_q[2] & onward_valid_q[1] & (column_q[1] == 2'd3);
        here_valid_q[3] <= stage_reset_n_q[3] & onward_valid_q[2];
    end

    always @(posedge clk) begin
        column_q[0] <= in_column;
        kind_q[0] <= in_kind;
        data_q[0] <= in_data;
        last_q[0] <= in_last;
        column_q[1] <= column_q[0];
        kind_q[1] <= kind_q[0];
        data_q[1] <= data_q[0];
        last_q[1] <= last_q[0];
        column_q[2] <= column_q[1];
        kind_q[2] <= kind_q[1];
        data_q[2] <= data_q[1];
        last_q[2] <= last_q[1];
        kind_q[3] <= kind_q[2];
        data_q[3] <= data_q[2];
        last_q[3] <= last_q[2];
    end

    // result bus, loaded from every tile together and shifted towards the band; each stage takes
    // the load through a register of its own, so the band's broadcast ends at a register
    reg [8:0] result_q [0:3];
    reg [3:0] load_q;

    always @(posedge clk) begin
        load_q <= {4{result_load}};
    end

    always @(posedge clk) begin
        if (load_q[0]) begin
            result_q[0] <= {~tile_bist_pass[0], tile_bist_fail_addr[7:0]};
        end else begin
            result_q[0] <= result_q[1];
        end
        if (load_q[1]) begin
            result_q[1] <= {~tile_bist_pass[1], tile_bist_fail_addr[15:8]};
        end else begin
            result_q[1] <= result_q[2];
        end
        if (load_q[2]) begin
            result_q[2] <= {~tile_bist_pass[2], tile_bist_fail_addr[23:16]};
        end else begin
            result_q[2] <= result_q[3];
        end
        if (load_q[3]) begin
            result_q[3] <= {~tile_bist_pass[3], tile_bist_fail_addr[31:24]};
        end else begin
            result_q[3] <= 9'd0;
        end
    end

    assign result_out = result_q[0];

    assign tile_valid = here_valid_q;
    assign tile_kind = {kind_q[3], kind_q[2], kind_q[1], kind_q[0]};
    assign tile_data = {data_q[3], data_q[2], data_q[1], data_q[0]};
    assign tile_last = last_q;

endmodule
