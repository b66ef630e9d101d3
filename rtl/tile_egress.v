module tile_egress (
    input clk,
    input rst_n,
    input out_credit,
    output reg out_valid,
    output reg [1:0] out_kind,
    output reg [127:0] out_data,
    output reg out_last,
    input drain_ready,
    input drain_buffer,
    input [7:0] drain_count,
    input [7:0] drain_unit,
    input drain_last,
    output drain_start,
    output reg block_sent,
    output reg sent_buffer,
    output reg tile_sent,
    output idle,
    output reg buffer_ren,
    output reg buffer_sel,
    output reg [7:0] buffer_addr,
    input [127:0] buffer_0_rdata,
    input [127:0] buffer_1_rdata,
    output reg bank_ren,
    output reg [5:0] bank_addr,
    input [255:0] bank_rdata
);

localparam SOURCE_HEADER = 3'd0;
localparam SOURCE_BUFFER_0 = 3'd1;
localparam SOURCE_BUFFER_1 = 3'd2;
localparam SOURCE_BANK_LOW = 3'd3;
localparam SOURCE_BANK_HIGH = 3'd4;

reg credit_q;
reg [3:0] credits;
reg item_active;
reg item_is_tile;
reg header_due;
reg tile_due;
reg [7:0] slot_index;
reg item_buffer;
reg [7:0] item_count;
reg [7:0] item_unit;
reg item_last;
reg tag_valid_1;
reg tag_valid_2;
reg tag_valid_3;
reg [2:0] tag_source_1;
reg [2:0] tag_source_2;
reg [2:0] tag_source_3;
reg tag_last_1;
reg tag_last_2;
reg tag_last_3;
reg pipe_empty;
wire start_tile;
wire issue;
wire slot_last;
wire [2:0] slot_source;
wire [127:0] header_word;
wire take_header;
wire take_buffer_0;
wire take_buffer_1;
wire take_bank_low;
wire take_bank_high;
wire [127:0] word_next;

// pin register
always @(posedge clk) begin
    if (!rst_n)
        credit_q <= 1'b0;
    else
        credit_q <= out_credit;
end

// item start, after the previous item has left the read pipeline
always @(posedge clk) begin
    if (!rst_n)
        pipe_empty <= 1'b1;
    else
        pipe_empty <= !issue && !tag_valid_1 && !tag_valid_2;
end

assign start_tile = !item_active && pipe_empty && tile_due;
assign drain_start = !item_active && pipe_empty && !tile_due && drain_ready;

// one word slot a cycle while a credit is left, a returning credit counts at once
assign issue = item_active && (credits != 4'd0 || credit_q);
assign slot_last = !header_due && (item_is_tile ? (slot_index == 8'd127) : (slot_index == item_count));
assign slot_source = header_due ? SOURCE_HEADER : item_is_tile ? (slot_index[0] ? SOURCE_BANK_HIGH : SOURCE_BANK_LOW) : (item_buffer ? SOURCE_BUFFER_1 : SOURCE_BUFFER_0);

always @(posedge clk) begin
    if (!rst_n) begin
        credits <= 4'd8;
        item_active <= 1'b0;
        item_is_tile <= 1'b0;
        header_due <= 1'b0;
        tile_due <= 1'b0;
        slot_index <= 8'd0;
    end else begin
        credits <= credits - {3'd0, issue} + {3'd0, credit_q};
        if (drain_start) begin
            item_active <= 1'b1;
            item_is_tile <= 1'b0;
            header_due <= 1'b1;
            slot_index <= 8'd0;
        end else if (start_tile) begin
            item_active <= 1'b1;
            item_is_tile <= 1'b1;
            header_due <= 1'b1;
            tile_due <= 1'b0;
            slot_index <= 8'd0;
        end else if (issue) begin
            if (header_due)
                header_due <= 1'b0;
            else
                slot_index <= slot_index + 8'd1;
            if (slot_last) begin
                item_active <= 1'b0;
                if (!item_is_tile && item_last)
                    tile_due <= 1'b1;
            end
        end
    end
end

// the tile header takes the unit of the last block
always @(posedge clk) begin
    if (drain_start) begin
        item_buffer <= drain_buffer;
        item_count <= drain_count;
        item_unit <= drain_unit;
        item_last <= drain_last;
    end
end

// read requests
always @(posedge clk) begin
    if (!rst_n) begin
        buffer_ren <= 1'b0;
        bank_ren <= 1'b0;
    end else begin
        buffer_ren <= issue && !header_due && !item_is_tile;
        bank_ren <= issue && !header_due && item_is_tile;
    end
end

always @(posedge clk) begin
    buffer_sel <= item_buffer;
    buffer_addr <= slot_index;
    bank_addr <= slot_index[6:1];
end

// slot tags, aligned with the read data
always @(posedge clk) begin
    if (!rst_n) begin
        tag_valid_1 <= 1'b0;
        tag_valid_2 <= 1'b0;
        tag_valid_3 <= 1'b0;
    end else begin
        tag_valid_1 <= issue;
        tag_valid_2 <= tag_valid_1;
        tag_valid_3 <= tag_valid_2;
    end
end

always @(posedge clk) begin
    tag_source_1 <= slot_source;
    tag_source_2 <= tag_source_1;
    tag_source_3 <= tag_source_2;
    tag_last_1 <= slot_last;
    tag_last_2 <= tag_last_1;
    tag_last_3 <= tag_last_2;
end

// output word
assign header_word = {104'd0, item_is_tile ? 8'd0 : item_count, item_unit, 5'd0, item_is_tile | item_last, item_is_tile ? 2'd2 : 2'd1};
assign take_header = tag_valid_3 && (tag_source_3 == SOURCE_HEADER);
assign take_buffer_0 = tag_valid_3 && (tag_source_3 == SOURCE_BUFFER_0);
assign take_buffer_1 = tag_valid_3 && (tag_source_3 == SOURCE_BUFFER_1);
assign take_bank_low = tag_valid_3 && (tag_source_3 == SOURCE_BANK_LOW);
assign take_bank_high = tag_valid_3 && (tag_source_3 == SOURCE_BANK_HIGH);
assign word_next = ({128{take_header}} & header_word) | ({128{take_buffer_0}} & buffer_0_rdata) | ({128{take_buffer_1}} & buffer_1_rdata) | ({128{take_bank_low}} & bank_rdata[127:0]) | ({128{take_bank_high}} & bank_rdata[255:128]);

always @(posedge clk) begin
    if (!rst_n) begin
        out_valid <= 1'b0;
        out_kind <= 2'd0;
        out_last <= 1'b0;
        block_sent <= 1'b0;
        sent_buffer <= 1'b0;
        tile_sent <= 1'b0;
    end else begin
        out_valid <= tag_valid_3;
        out_kind <= (take_buffer_0 || take_buffer_1) ? 2'd1 : (take_bank_low || take_bank_high) ? 2'd2 : 2'd0;
        out_last <= tag_valid_3 && tag_last_3;
        block_sent <= (take_buffer_0 || take_buffer_1) && tag_last_3;
        sent_buffer <= take_buffer_1;
        tile_sent <= take_bank_high && tag_last_3;
    end
end

// out_data is zero while no word is sent
always @(posedge clk) begin
    out_data <= word_next;
end

assign idle = !item_active && !tile_due && pipe_empty && !out_valid;

endmodule
