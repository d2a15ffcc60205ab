// ============================================================================
// sync_2ff.sv : two-stage level synchronizer
// ============================================================================

module sync_2ff (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic u_sync_first;
    logic u_sync_second;

    always_ff @(posedge clk) begin
        u_sync_first  <= d;
        u_sync_second <= u_sync_first;
    end

    assign q = u_sync_second;

endmodule
