// ============================================================================
// balance.sv : per-group burst meters and credit throttle
// ============================================================================

module balance (
    input  logic            ck_mgt,
    input  logic            mgt_reset,
    input  logic [15:0]     window,
    input  logic [4*16-1:0] share,
    input  logic [4*3-1:0]  precount,
    output logic [3:0]      throttle,
    output logic [4*16-1:0] count
);

    // ------------------------------------------------------------------------
    // Window timer
    // ------------------------------------------------------------------------

    logic [15:0] cycle;
    logic        window_end;

    // WINDOW is at least 16, so the subtraction cannot wrap
    assign window_end = cycle >= window - 16'd1;

    always_ff @(posedge ck_mgt) begin
        if (mgt_reset | window_end) begin
            cycle <= 16'd0;
        end else begin
            cycle <= cycle + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Burst meters
    // ------------------------------------------------------------------------

    // The pre-counts are registered here before they are added, so the 16-bit
    // sum and compare run from ck_mgt registers and have a whole ck_mgt
    // period. The throttle then acts one ck_mgt period later, which still
    // keeps a group within 4 bursts of its share.
    logic [4*3-1:0] carried;

    always_ff @(posedge ck_mgt) begin
        if (mgt_reset) begin
            carried <= '0;
        end else begin
            carried <= precount;
        end
    end

    for (genvar g = 0; g < 4; g++) begin : g_meter

        logic [15:0] bursts;
        logic [16:0] sum;
        logic [15:0] total;

        assign sum   = {1'b0, bursts} + {14'd0, carried[g*3 +: 3]};
        assign total = sum[16] ? 16'hFFFF : sum[15:0];

        always_ff @(posedge ck_mgt) begin
            if (mgt_reset) begin
                bursts            <= 16'd0;
                count[g*16 +: 16] <= 16'd0;
                throttle[g]       <= 1'b0;
            end else if (window_end) begin
                bursts            <= 16'd0;
                count[g*16 +: 16] <= total;
                throttle[g]       <= 1'b0;
            end else begin
                bursts            <= total;
                throttle[g]       <= total >= share[g*16 +: 16];
            end
        end

    end

endmodule
