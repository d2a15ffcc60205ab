// ============================================================================
// clock_gate_cells.v : ICG behaviour for netlist simulation
// ============================================================================

// The kit's Liberty describes its ICG cells by a state table, which the
// Liberty reader leaves out. Every ICG master of a netlist gets a wrapper
// around this module, written by scan_chains.py.
module clock_gate_cell (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule
