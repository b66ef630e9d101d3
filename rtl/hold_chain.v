module hold_chain #(
    parameter WIDTH = 1,
    parameter COPIES = 0
) (
    input                         clk,
    input                         load,
    input  [WIDTH-1:0]            d,
    output [WIDTH*(COPIES+1)-1:0] taps
);

// d is a register loaded when load is high, and copy k holds its value of k loads earlier
generate
    if (COPIES == 0) begin : g_none
        assign taps = d;
    end else if (COPIES == 1) begin : g_one
        reg [WIDTH-1:0] copy;

        always @(posedge clk) begin
            if (load)
                copy <= d;
        end

        assign taps = {copy, d};
    end else begin : g_many
        reg [WIDTH*COPIES-1:0] copy;

        always @(posedge clk) begin
            if (load)
                copy <= {copy[WIDTH*(COPIES-1)-1:0], d};
        end

        assign taps = {copy, d};
    end
endgenerate

endmodule
