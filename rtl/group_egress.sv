// ============================================================================
// group_egress.sv : command and write data queues of one group
// ============================================================================

module group_egress (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         tsv_next_early,
    input  logic         tsv_quiesce,

    // Beats from the write crossbar
    input  logic         beat_valid,
    input  logic         beat_write,
    input  logic [39:0]  beat_cmd,
    input  logic [127:0] beat_data,

    // Crossbar grant, for the space count
    input  logic         granted,
    input  logic         granted_write,
    output logic         space,

    // Link state from the ingress
    input  logic         link_up,
    input  logic         aborting,

    // Die port
    input  logic         die_credit,
    output logic         send_valid,
    output logic         send_write,
    output logic [39:0]  send_cmd,
    output logic [255:0] send_data,
    output logic         send_valid_cmd,
    output logic [7:0]   send_valid_lane,
    output logic [7:0]   send_write_lane
);

    localparam logic [3:0] OP_WRITE = 4'd2;

    logic tsv_next;

    always_ff @(posedge clk) begin
        tsv_next <= tsv_next_early;
    end

    // ------------------------------------------------------------------------
    // Burst assembly
    // ------------------------------------------------------------------------

    // Beat 0 arrives on a B edge and is held here while beat 1 sits in the
    // crossbar output register, so the burst is complete on the next B edge.
    logic         hold_valid;
    logic         hold_write;
    logic [39:0]  hold_cmd;
    logic [127:0] hold_data;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            hold_valid <= 1'b0;
        end else if (tsv_next) begin
            hold_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (tsv_next & beat_valid) begin
            hold_write <= beat_write;
            hold_cmd   <= beat_cmd;
            hold_data  <= beat_data;
        end
    end

    // ------------------------------------------------------------------------
    // Credits and pop
    // ------------------------------------------------------------------------

    logic       credit_cross;
    logic [6:0] credits;
    logic [7:0] cmd_write_ptr;
    logic [7:0] cmd_read_ptr;
    logic [6:0] data_write_ptr;
    logic [6:0] data_read_ptr;
    logic       cmd_empty;
    logic       send_allowed;
    logic       pop;
    logic       read_pending;
    logic       bypass;
    logic       store;

    always_ff @(posedge clk) begin
        if (~tsv_next) begin
            credit_cross <= die_credit;
        end
    end

    assign cmd_empty    = cmd_write_ptr == cmd_read_ptr;
    assign send_allowed = (credits != 7'd0) & link_up & ~aborting & ~tsv_quiesce;

    // Pops on A edges, bypass on B edges
    assign pop    = tsv_next & ~cmd_empty & send_allowed;
    assign bypass = ~tsv_next & hold_valid & cmd_empty & ~read_pending & send_allowed;
    assign store  = ~tsv_next & hold_valid & ~bypass;

    always_ff @(posedge clk) begin
        if (core_reset | ~link_up) begin
            credits <= 7'd0;
        end else if (tsv_next) begin
            credits <= credits + 7'(credit_cross) - 7'(pop);
        end else begin
            credits <= credits - 7'(bypass);
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= pop;
        end
    end

    // ------------------------------------------------------------------------
    // Queues
    // ------------------------------------------------------------------------

    logic [63:0]  cmd_read_data;
    logic [255:0] data_read_data;
    logic         popped_write;

    assign popped_write = cmd_read_data[63:60] == OP_WRITE;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            cmd_write_ptr  <= 8'd0;
            cmd_read_ptr   <= 8'd0;
            data_write_ptr <= 7'd0;
            data_read_ptr  <= 7'd0;
        end else begin
            if (store) begin
                cmd_write_ptr <= cmd_write_ptr + 8'd1;
            end
            if (store & hold_write) begin
                data_write_ptr <= data_write_ptr + 7'd1;
            end
            if (pop) begin
                cmd_read_ptr <= cmd_read_ptr + 8'd1;
            end
            if (read_pending & popped_write) begin
                data_read_ptr <= data_read_ptr + 7'd1;
            end
        end
    end

    sram_128x64 u_cmd_queue (
        .clk        (clk),
        .enable     (store | pop),
        .write      (store),
        .address    (store ? cmd_write_ptr[6:0] : cmd_read_ptr[6:0]),
        .write_data ({hold_cmd, 24'd0}),
        .read_data  (cmd_read_data)
    );

    // Read with every command pop, and advanced only when the popped
    // command turns out to be a write.
    sram_64x256 u_data_queue (
        .clk        (clk),
        .enable     ((store & hold_write) | pop),
        .write      (store),
        .address    (store ? data_write_ptr[5:0] : data_read_ptr[5:0]),
        .write_data ({beat_data, hold_data}),
        .read_data  (data_read_data)
    );

    // ------------------------------------------------------------------------
    // Space for bursts granted and not yet sent
    // ------------------------------------------------------------------------

    logic [7:0] cmd_used;
    logic [6:0] data_used;
    logic [7:0] cmd_used_next;
    logic [6:0] data_used_next;
    logic       grant_counted;

    assign grant_counted  = ~tsv_next & granted;
    assign cmd_used_next  = cmd_used + 8'(grant_counted) - 8'(pop) - 8'(bypass);
    assign data_used_next = data_used + 7'(grant_counted & granted_write)
                          - 7'(bypass & hold_write) - 7'(read_pending & popped_write);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            cmd_used  <= 8'd0;
            data_used <= 7'd0;
            space     <= 1'b0;
        end else begin
            cmd_used  <= cmd_used_next;
            data_used <= data_used_next;
            space     <= (cmd_used_next < 8'd128) & (data_used_next < 7'd64);
        end
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    // Loaded on B edges only and held across the A edge, where the die port
    // takes them. The lane copies of send_valid and send_write load the
    // write data lanes, send_valid_cmd loads the command lane, and the
    // originals serve the control lane.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            send_valid      <= 1'b0;
            send_valid_cmd  <= 1'b0;
            send_valid_lane <= 8'd0;
        end else if (~tsv_next) begin
            send_valid      <= read_pending | bypass;
            send_valid_cmd  <= read_pending | bypass;
            send_valid_lane <= {8{read_pending | bypass}};
        end
    end

    always_ff @(posedge clk) begin
        if (~tsv_next) begin
            if (read_pending) begin
                send_cmd        <= cmd_read_data[63:24];
                send_write      <= popped_write;
                send_write_lane <= {8{popped_write}};
            end else if (bypass) begin
                send_cmd        <= hold_cmd;
                send_write      <= hold_write;
                send_write_lane <= {8{hold_write}};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (~tsv_next) begin
            if (read_pending & popped_write) begin
                send_data <= data_read_data;
            end else if (bypass & hold_write) begin
                send_data <= {beat_data, hold_data};
            end
        end
    end

endmodule
