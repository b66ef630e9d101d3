module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    // assertion is synchronized as well as release, because no scan flop has an asynchronous clear
    wire reset_n_synced;

    sync_cell u_sync (
        .clk (clk),
        .d   (reset_n_in),
        .q   (reset_n_synced)
    );

    // scan takes the raw reset so the tester controls it directly. The raw reset passes only this kept
    // gate, so that case analysis on test_mode cuts it from the logic in the functional modes.
    wire reset_n_bypass;

    AND2x2_ASAP7_75t_R u_bypass (
        .A (test_mode),
        .B (reset_n_in),
        .Y (reset_n_bypass)
    );

    assign reset_n_out = reset_n_bypass | (~test_mode & reset_n_synced);

endmodule
