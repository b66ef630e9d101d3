module metal_revision (
    output wire [7:0] revision
);

    wire tie_high;
    wire tie_low;

    TIEHIx1_ASAP7_75t_R u_tie_high (
        .H (tie_high)
    );

    TIELOx1_ASAP7_75t_R u_tie_low (
        .L (tie_low)
    );

    // a bit is set by the tie net that its buffer reads, so that a change of metal alone moves
    // it. Synthesis and layout keep the ten cells and their nets.
    BUFx2_ASAP7_75t_R u_bit0 (
        .A (tie_high),
        .Y (revision[0])
    );

    BUFx2_ASAP7_75t_R u_bit1 (
        .A (tie_high),
        .Y (revision[1])
    );

    BUFx2_ASAP7_75t_R u_bit2 (
        .A (tie_low),
        .Y (revision[2])
    );

    BUFx2_ASAP7_75t_R u_bit3 (
        .A (tie_low),
        .Y (revision[3])
    );

    BUFx2_ASAP7_75t_R u_bit4 (
        .A (tie_low),
        .Y (revision[4])
    );

    BUFx2_ASAP7_75t_R u_bit5 (
        .A (tie_low),
        .Y (revision[5])
    );

    BUFx2_ASAP7_75t_R u_bit6 (
        .A (tie_low),
        .Y (revision[6])
    );

    BUFx2_ASAP7_75t_R u_bit7 (
        .A (tie_low),
        .Y (revision[7])
    );

endmodule
