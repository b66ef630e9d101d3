module tile_ingress (
    input clk,
    input rst_n,
    input in_valid,
    input [1:0] in_kind,
    input [127:0] in_data,
    input in_last,
    output field_wen,
    output buffer_wen,
    output buffer_sel,
    output [7:0] word_addr,
    output [127:0] word_data,
    output reg field_header,
    output reg block_header,
    output reg header_buffer,
    output reg [7:0] header_unit,
    output reg [7:0] header_count,
    output reg [8:0] header_records,
    output reg header_last,
    output reg block_loaded,
    output reg loaded_buffer,
    output busy
);

reg valid_q;
reg [1:0] kind_q;
reg [127:0] data_q;
reg last_q;
reg [7:0] word_count;
reg fill_buffer;
wire header_word;
wire field_word;
wire particle_word;

// pin registers
always @(posedge clk) begin
    if (!rst_n)
        valid_q <= 1'b0;
    else
        valid_q <= in_valid;
end

always @(posedge clk) begin
    kind_q <= in_kind;
    data_q <= in_data;
    last_q <= in_last;
end

// word decode
assign header_word = valid_q && (kind_q == 2'd0);
assign field_word = valid_q && (kind_q == 2'd1);
assign particle_word = valid_q && (kind_q == 2'd2);

// memory writes straight from the pin registers
assign field_wen = field_word;
assign buffer_wen = particle_word;
assign buffer_sel = fill_buffer;
assign word_addr = word_count;
assign word_data = data_q;

// word address and buffer being filled
always @(posedge clk) begin
    if (!rst_n) begin
        word_count <= 8'd0;
        fill_buffer <= 1'b0;
    end else begin
        if (header_word)
            word_count <= 8'd0;
        else if (field_word || particle_word)
            word_count <= word_count + 8'd1;
        if (particle_word && last_q)
            fill_buffer <= ~fill_buffer;
    end
end

// header and completion pulses
always @(posedge clk) begin
    if (!rst_n) begin
        field_header <= 1'b0;
        block_header <= 1'b0;
        block_loaded <= 1'b0;
    end else begin
        field_header <= header_word && (data_q[1:0] == 2'd0);
        block_header <= header_word && (data_q[1:0] == 2'd1);
        block_loaded <= particle_word && last_q;
    end
end

always @(posedge clk) begin
    header_buffer <= fill_buffer;
    header_unit <= data_q[15:8];
    header_count <= data_q[23:16];
    header_records <= {1'b0, data_q[23:16]} + 9'd1;
    header_last <= data_q[2];
    loaded_buffer <= fill_buffer;
end

assign busy = valid_q | field_header | block_header | block_loaded;

endmodule
