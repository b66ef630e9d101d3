module fakeregfile_64x64 (
    input wclk,
    input wen_in,
    input [5:0] waddr_in,
    input [63:0] wdata_in,
    input [63:0] wmask_in,
    input rclk,
    input ren_in,
    input [5:0] raddr_in,
    output reg [63:0] rdata_out
);

reg [63:0] memory [0:63];
reg [8*256-1:0] instance_path;
reg [8*256-1:0] stuck_macro;
reg stuck_here;
integer stuck_addr;
integer stuck_bit;
integer stuck_value;
integer index;
reg [63:0] read_word;

// random start content, so a missing clear shows up
initial begin
    for (index = 0; index < 64; index = index + 1)
        memory[index] = {$random, $random};
    rdata_out = 64'd0;
    stuck_here = 1'b0;
    stuck_addr = 0;
    stuck_bit = 0;
    stuck_value = 0;
    stuck_macro = 0;
    $sformat(instance_path, "%m");
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
        stuck_here = 1'b1;
        for (index = 0; index < 256; index = index + 1)
            if (stuck_macro[8*index +: 8] != 8'd0 && stuck_macro[8*index +: 8] != instance_path[8*index +: 8])
                stuck_here = 1'b0;
    end
    if (stuck_here) begin
        if (!$value$plusargs("stuck_addr=%d", stuck_addr))
            stuck_addr = 0;
        if (!$value$plusargs("stuck_bit=%d", stuck_bit))
            stuck_bit = 0;
        if (!$value$plusargs("stuck_value=%d", stuck_value))
            stuck_value = 0;
        $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_addr, stuck_value);
    end
end

// write port, masked overwrite
always @(posedge wclk) begin
    if (wen_in)
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
end

// read port; a read of the word written at the same edge returns the old content
always @(posedge rclk) begin
    if (ren_in) begin
        read_word = memory[raddr_in];
        if (stuck_here && raddr_in == stuck_addr)
            read_word[stuck_bit] = stuck_value[0];
        rdata_out <= read_word;
    end
end

endmodule
