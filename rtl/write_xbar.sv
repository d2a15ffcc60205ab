// ============================================================================
// write_xbar.sv : 4x4 request crossbar from steering to egress
// ============================================================================

module write_xbar (
    input  logic           clk,
    input  logic           core_reset,
    input  logic           tsv_next_early,
    input  logic           mgt_next_early,

    // Requests held by steering, port p in field p
    input  logic [3:0]     request_valid,
    input  logic [7:0]     request_group,
    input  logic [3:0]     request_write,
    input  logic [159:0]   request_cmd,
    input  logic [511:0]   request_data0,
    input  logic [511:0]   request_data1,
    output logic [3:0]     port_granted,

    // Group state
    input  logic [3:0]     space,
    input  logic [3:0]     throttle,
    output logic [3:0]     group_granted,
    output logic [3:0]     group_granted_write,
    output logic [11:0]    precount,

    // Beats to the egress, group g in field g
    output logic [3:0]     beat_valid,
    output logic [3:0]     beat_write,
    output logic [159:0]   beat_cmd,
    output logic [511:0]   beat_data
);

    logic tsv_next;
    logic mgt_next;
    logic mgt_after;

    always_ff @(posedge clk) begin
        tsv_next  <= tsv_next_early;
        mgt_next  <= mgt_next_early;
        mgt_after <= mgt_next;
    end

    // ------------------------------------------------------------------------
    // Throttle, taken once a ck_mgt period
    // ------------------------------------------------------------------------

    logic [3:0] throttle_q;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            throttle_q <= 4'd0;
        end else if (mgt_after) begin
            throttle_q <= throttle;
        end
    end

    // ------------------------------------------------------------------------
    // Grant, round robin per group on A edges
    // ------------------------------------------------------------------------

    logic [3:0]      grant_valid_q;
    logic [3:0][1:0] grant_port_q;
    logic [3:0]      grant_write_q;
    logic [3:0][1:0] last_port_q;

    logic [3:0]      win_valid;
    logic [3:0][1:0] win_port;
    logic [3:0]      win_write;

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            win_valid[g] = 1'b0;
            win_port[g]  = 2'd0;
            win_write[g] = 1'b0;
            for (int offset = 4; offset >= 1; offset--) begin
                logic [1:0] port;
                port = last_port_q[g] + 2'(offset);
                if (request_valid[port] && request_group[port*2 +: 2] == 2'(g)) begin
                    win_valid[g] = space[g] & ~throttle_q[g];
                    win_port[g]  = port;
                    win_write[g] = request_write[port];
                end
            end
        end
    end

    logic [3:0] port_win;

    always_comb begin
        port_win = 4'd0;
        for (int g = 0; g < 4; g++) begin
            if (win_valid[g]) begin
                port_win[win_port[g]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            grant_valid_q <= 4'd0;
            port_granted  <= 4'd0;
        end else if (tsv_next) begin
            grant_valid_q <= win_valid;
            port_granted  <= port_win;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            last_port_q <= '0;
        end else if (tsv_next) begin
            for (int g = 0; g < 4; g++) begin
                if (win_valid[g]) begin
                    last_port_q[g] <= win_port[g];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tsv_next) begin
            grant_port_q  <= win_port;
            grant_write_q <= win_write;
        end
    end

    assign group_granted       = grant_valid_q;
    assign group_granted_write = grant_valid_q & grant_write_q;

    // ------------------------------------------------------------------------
    // Burst pre-counts for the meters
    // ------------------------------------------------------------------------

    // A ck_mgt edge is always an A edge, so a grant on it opens the next
    // period's count.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            precount <= '0;
        end else if (tsv_next) begin
            for (int g = 0; g < 4; g++) begin
                if (mgt_next) begin
                    precount[g*3 +: 3] <= {2'd0, win_valid[g]};
                end else begin
                    precount[g*3 +: 3] <= precount[g*3 +: 3] + {2'd0, win_valid[g]};
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Data mux, beat 0 on B edges and beat 1 on A edges
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (core_reset) begin
            beat_valid <= 4'd0;
        end else begin
            beat_valid <= grant_valid_q & {4{~tsv_next}};
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 4; g++) begin
            if (~tsv_next) begin
                beat_cmd[g*40 +: 40]   <= request_cmd[grant_port_q[g]*40 +: 40];
                beat_write[g]          <= grant_write_q[g];
                beat_data[g*128 +: 128] <= request_data0[grant_port_q[g]*128 +: 128];
            end else begin
                beat_data[g*128 +: 128] <= request_data1[grant_port_q[g]*128 +: 128];
            end
        end
    end

endmodule
