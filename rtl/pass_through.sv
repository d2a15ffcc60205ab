// ============================================================================
// pass_through.sv : neighbour read-return bus, two register stages
// ============================================================================

module pass_through (
    input  logic         clk,
    input  logic [287:0] west,
    output logic [287:0] east
);

    logic [287:0] stage_west;
    logic [287:0] stage_east;

    // No reset, so a reset of this slice leaves the neighbour's bus running
    always_ff @(posedge clk) begin
        stage_west <= west;
        stage_east <= stage_west;
    end

    assign east = stage_east;

endmodule
