// ============================================================================
// reset_sync.sv : two-stage reset synchronizer, asynchronous assertion
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst_sync_n
);

    logic u_sync_first;
    logic u_sync_second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_sync_first  <= 1'b0;
            u_sync_second <= 1'b0;
        end else begin
            u_sync_first  <= 1'b1;
            u_sync_second <= u_sync_first;
        end
    end

    assign rst_sync_n = u_sync_second;

endmodule
