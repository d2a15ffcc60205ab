// ============================================================================
// map_table.sv : bank mapping table of one host port
// ============================================================================

module map_table #(
    parameter int MAP_DEPTH = 64
) (
    input  logic                   clk,
    input  logic                   mgt_next_early,
    input  logic                   scan_mode,
    input  logic                   map_reset,
    input  logic                   write,
    input  logic [5:0]             index,
    input  logic [7:0]             wdata,
    output logic [MAP_DEPTH*8-1:0] entries
);

    localparam int INDEX_BITS = $clog2(MAP_DEPTH);

    // ------------------------------------------------------------------------
    // Local ck_mgt
    // ------------------------------------------------------------------------

    logic gate_enable;
    logic ck_mgt;

    always_ff @(posedge clk) begin
        gate_enable <= mgt_next_early;
    end

    clock_gate u_mgt_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_mode),
        .gclk        (ck_mgt)
    );

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // Entry i resets to group i mod 4 and bank i
    always_ff @(posedge ck_mgt) begin
        for (int i = 0; i < MAP_DEPTH; i++) begin
            if (map_reset) begin
                entries[i*8 +: 8] <= {2'(i), 6'(i)};
            end else if (write && index[INDEX_BITS-1:0] == INDEX_BITS'(i)) begin
                entries[i*8 +: 8] <= wdata;
            end
        end
    end

endmodule
