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

    // scan takes the raw reset so the tester controls it directly
    assign reset_n_out = test_mode ? reset_n_in : reset_n_synced;

endmodule
