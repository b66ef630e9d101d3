module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire reset_n,
    input  wire test_enable,
    output wire gclk
);

    // the gate opens during reset so that synchronous resets behind it still see clock edges
    wire gate_enable;
    assign gate_enable = enable | ~reset_n;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
