// ============================================================================
// read_xbar.sv : 4x4 response crossbar on the tag port field
// ============================================================================

module read_xbar (
    input  logic         clk,
    input  logic         core_reset,

    // Group offers, group g in field g
    input  logic [3:0]   offer,
    input  logic [7:0]   offer_port,
    input  logic [3:0]   offer_single,
    output logic [3:0]   taken,
    input  logic [511:0] group_data,
    input  logic [31:0]  group_tag,
    input  logic [3:0]   group_last,

    // One-beat responses of the host ports, port p in field p
    input  logic [3:0]   local_valid,
    output logic [3:0]   local_taken,
    input  logic [511:0] local_data,
    input  logic [31:0]  local_tag,

    // Host response registers
    input  logic [3:0]   pop,
    output logic [3:0]   push_valid,
    output logic [511:0] push_data,
    output logic [31:0]  push_tag,
    output logic [3:0]   push_last
);

    // Sources 0 to 3 are the groups and source 4 is the port's own slot.
    localparam int SOURCES = 5;

    // ------------------------------------------------------------------------
    // Grant, one edge ahead of the first beat
    // ------------------------------------------------------------------------

    logic [3:0][SOURCES-1:0] request;
    logic [3:0][SOURCES-1:0] winner;
    logic [3:0][SOURCES-1:0] source_q;
    logic [3:0][2:0]         last_q;
    logic [3:0][1:0]         beats_q;
    logic [3:0][2:0]         reserved_q;
    logic [3:0]              port_free;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            for (int g = 0; g < 4; g++) begin
                request[p][g] = offer[g] & (offer_port[g*2 +: 2] == 2'(p));
            end
            request[p][4] = local_valid[p];
        end
    end

    // A port takes a new burst once its last beat is leaving, and only with
    // room for both beats beside those not yet popped.
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            port_free[p] = (beats_q[p] != 2'd2) & (reserved_q[p] <= 3'd2);
        end
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            winner[p] = '0;
            for (int offset = SOURCES; offset >= 1; offset--) begin
                logic [2:0] source;
                source = 3'((int'(last_q[p]) + offset) % SOURCES);
                if (request[p][source] && port_free[p]) begin
                    winner[p]         = '0;
                    winner[p][source] = 1'b1;
                end
            end
        end
    end

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            taken[g] = winner[0][g] | winner[1][g] | winner[2][g] | winner[3][g];
        end
        for (int p = 0; p < 4; p++) begin
            local_taken[p] = winner[p][4];
        end
    end

    // ------------------------------------------------------------------------
    // Port state
    // ------------------------------------------------------------------------

    logic [3:0][1:0] beats_new;

    // LINK_ABORT and the port's own responses are one beat
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            if (winner[p][4] | ((winner[p][3:0] & offer_single) != 4'd0)) begin
                beats_new[p] = 2'd1;
            end else if (winner[p] != '0) begin
                beats_new[p] = 2'd2;
            end else begin
                beats_new[p] = 2'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            beats_q    <= '0;
            reserved_q <= '0;
            last_q     <= '0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                if (winner[p] != '0) begin
                    beats_q[p] <= beats_new[p];
                end else if (beats_q[p] != 2'd0) begin
                    beats_q[p] <= beats_q[p] - 2'd1;
                end
                reserved_q[p] <= reserved_q[p] + 3'(beats_new[p]) - 3'(pop[p]);
                for (int source = 0; source < SOURCES; source++) begin
                    if (winner[p][source]) begin
                        last_q[p] <= 3'(source);
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (winner[p] != '0) begin
                source_q[p] <= winner[p];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat mux into the host response registers
    // ------------------------------------------------------------------------

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            push_valid[p]          = beats_q[p] != 2'd0;
            push_data[p*128 +: 128] = '0;
            push_tag[p*8 +: 8]     = '0;
            push_last[p]           = 1'b0;
            for (int g = 0; g < 4; g++) begin
                if (source_q[p][g]) begin
                    push_data[p*128 +: 128] = push_data[p*128 +: 128] | group_data[g*128 +: 128];
                    push_tag[p*8 +: 8]      = push_tag[p*8 +: 8] | group_tag[g*8 +: 8];
                    push_last[p]            = push_last[p] | group_last[g];
                end
            end
            if (source_q[p][4]) begin
                push_data[p*128 +: 128] = push_data[p*128 +: 128] | local_data[p*128 +: 128];
                push_tag[p*8 +: 8]      = push_tag[p*8 +: 8] | local_tag[p*8 +: 8];
                push_last[p]            = 1'b1;
            end
        end
    end

endmodule
