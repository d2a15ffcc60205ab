// ============================================================================
// clock_mux.sv : glitch-free root clock switch
// ============================================================================

module clock_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic select,
    input  logic select_held,
    output logic clk
);

    logic sync_clk;
    logic clk0_enable;
    logic clk0_gated;
    logic clk1_gated;

    // ------------------------------------------------------------------------
    // clk0 side
    // ------------------------------------------------------------------------

    // select drops the enable at once and the synchronizer raises it again
    // on the second clk0 edge after select falls. The gate latch takes the
    // enable only while clk0 is low, so no clk0 pulse is cut or added. The
    // synchronizer runs on either clock, because clk1 is held low outside
    // scan and the enable is held low inside it.
    assign sync_clk = clk0 | clk1;

    reset_sync u_clk0_sync (
        .clk        (sync_clk),
        .rst_n      (~select),
        .rst_sync_n (clk0_enable)
    );

    clock_gate u_gate_clk0 (
        .clk         (clk0),
        .enable      (clk0_enable),
        .test_enable (1'b0),
        .gclk        (clk0_gated)
    );

    // ------------------------------------------------------------------------
    // clk1 side
    // ------------------------------------------------------------------------

    // select changes only while clk1 is low, so a plain gate is clean.
    assign clk1_gated = clk1 & select_held;

    assign clk = clk0_gated | clk1_gated;

endmodule
