module clock_gate #(
    parameter OPEN_IN_RESET = 1
) (
    input  wire clk,
    input  wire enable,
    input  wire reset_n,
    input  wire test_enable,
    output wire gclk
);

    // the gate opens during reset so that synchronous resets behind it still see clock edges. A gate
    // with nothing behind it that resets leaves the reset out.
    wire gate_enable;
    assign gate_enable = OPEN_IN_RESET ? (enable | ~reset_n) : enable;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
