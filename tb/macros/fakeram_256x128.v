module fakeram_256x128 (
    input clk,
    input ce_in,
    input we_in,
    input [7:0] addr_in,
    input [127:0] wd_in,
    output reg [127:0] rd_out
);

reg [127:0] memory [0:255];
reg [8*256-1:0] instance_path;
reg [8*256-1:0] stuck_macro;
reg stuck_here;
integer stuck_addr;
integer stuck_bit;
integer stuck_value;
integer index;
reg [127:0] read_word;

// random start content, so a missing clear shows up
initial begin
    for (index = 0; index < 256; index = index + 1)
        memory[index] = {$random, $random, $random, $random};
    rd_out = 128'd0;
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

// plain overwrite on write, read data held while not reading
always @(posedge clk) begin
    if (ce_in && we_in)
        memory[addr_in] <= wd_in;
    if (ce_in && !we_in) begin
        read_word = memory[addr_in];
        if (stuck_here && addr_in == stuck_addr)
            read_word[stuck_bit] = stuck_value[0];
        rd_out <= read_word;
    end
end

endmodule
