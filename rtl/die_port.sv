// ============================================================================
// die_port.sv : ck_tsv port registers and link state of one group
// ============================================================================

module die_port (
    input  logic         clk,
    input  logic         tsv_next_early,
    input  logic         scan_mode,
    input  logic         output_hold,
    input  logic         tsv_reset,
    input  logic [7:0]   tsv_reset_lane,

    // From the egress output registers
    input  logic         send_valid,
    input  logic [39:0]  send_cmd,
    input  logic         send_write,
    input  logic [255:0] send_data,
    input  logic         send_valid_cmd,
    input  logic [7:0]   send_valid_lane,
    input  logic [7:0]   send_write_lane,

    // From the ingress credit register
    input  logic         grant_credit,

    // To the ingress and egress crossing registers
    output logic         link_up,
    output logic         cmd_credit,
    output logic         read_valid,
    output logic [7:0]   read_valid_lane,
    output logic [255:0] read_data,
    output logic [7:0]   read_tag,

    // Die pins
    output logic         dg_cmd_valid,
    output logic [63:0]  dg_cmd,
    input  logic         dg_cmd_credit,
    output logic         dg_wdata_valid,
    output logic [255:0] dg_wdata,
    input  logic         dg_rdata_valid,
    input  logic [255:0] dg_rdata,
    input  logic [7:0]   dg_rdata_tag,
    output logic         dg_rdata_credit,
    output logic         dg_link_ready,
    input  logic         dg_die_ready,
    output logic         ck_tsv_out
);

    // ------------------------------------------------------------------------
    // Control lane clock
    // ------------------------------------------------------------------------

    logic gate_enable;
    logic ck_tsv;

    always_ff @(posedge clk) begin
        gate_enable <= tsv_next_early;
    end

    clock_gate u_tsv_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_mode),
        .gclk        (ck_tsv)
    );

    assign ck_tsv_out = ck_tsv;

    // ------------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------------

    logic link_ready_q;
    logic link_up_q;
    logic up;
    logic hold_outputs;

    // The link is up at an edge where the slice's link_ready and the die's
    // die_ready are both high.
    assign up = ~tsv_reset & link_ready_q & dg_die_ready;

    always_ff @(posedge ck_tsv) begin
        hold_outputs <= output_hold | scan_mode;
        link_ready_q <= ~tsv_reset;
        link_up_q    <= up;
    end

    // ------------------------------------------------------------------------
    // Command, write data and read credit out
    // ------------------------------------------------------------------------

    localparam int CMD_LOW_BITS = 28;

    logic         cmd_valid_q;
    logic [39:0]  cmd_q;
    logic         wdata_valid_q;
    logic [255:0] wdata_q;
    logic         rdata_credit_q;

    always_ff @(posedge ck_tsv) begin
        cmd_valid_q    <= up & send_valid;
        wdata_valid_q  <= up & send_valid & send_write;
        rdata_credit_q <= up & grant_credit;
    end

    always_ff @(posedge ck_tsv) begin
        if (send_valid) begin
            cmd_q[39:CMD_LOW_BITS] <= send_cmd[39:CMD_LOW_BITS];
        end
    end

    // Command lane. The low command bits take a gate and a copy of send_valid
    // of their own, so that neither control lane drives more than about 28
    // registers a side. The block is named so that the gate's path ends in
    // u_tsv_gate like that of every other divider gate.
    if (1) begin : g_cmd_lane

        logic gate_enable;
        logic ck_tsv_lane;

        always_ff @(posedge clk) begin
            gate_enable <= tsv_next_early;
        end

        clock_gate u_tsv_gate (
            .clk         (clk),
            .enable      (gate_enable),
            .test_enable (scan_mode),
            .gclk        (ck_tsv_lane)
        );

        always_ff @(posedge ck_tsv_lane) begin
            if (send_valid_cmd) begin
                cmd_q[CMD_LOW_BITS-1:0] <= send_cmd[CMD_LOW_BITS-1:0];
            end
        end

    end

    // Write lanes. Each 32-bit lane has its own gate and its own copy of
    // every control bit that it reads from ck_core, so that all its crossing
    // pairs can sit under one leaf pair.
    for (genvar lane = 0; lane < 8; lane++) begin : g_write_lane

        logic gate_enable;
        logic ck_tsv_lane;

        always_ff @(posedge clk) begin
            gate_enable <= tsv_next_early;
        end

        clock_gate u_tsv_gate (
            .clk         (clk),
            .enable      (gate_enable),
            .test_enable (scan_mode),
            .gclk        (ck_tsv_lane)
        );

        always_ff @(posedge ck_tsv_lane) begin
            if (send_valid_lane[lane] & send_write_lane[lane]) begin
                wdata_q[lane*32 +: 32] <= send_data[lane*32 +: 32];
            end
        end

    end

    // ------------------------------------------------------------------------
    // Read data and command credit in
    // ------------------------------------------------------------------------

    logic         read_valid_q;
    logic [255:0] read_data_q;
    logic [7:0]   read_tag_q;
    logic         cmd_credit_q;

    always_ff @(posedge ck_tsv) begin
        read_valid_q <= up & dg_rdata_valid;
        cmd_credit_q <= up & dg_cmd_credit;
    end

    always_ff @(posedge ck_tsv) begin
        if (dg_rdata_valid) begin
            read_tag_q <= dg_rdata_tag;
        end
    end

    // Read lanes, with a copy of read_valid_q for each lane's crossing register
    logic [7:0] read_valid_lane_q;

    for (genvar lane = 0; lane < 8; lane++) begin : g_read_lane

        logic gate_enable;
        logic ck_tsv_lane;
        logic up_lane;

        always_ff @(posedge clk) begin
            gate_enable <= tsv_next_early;
        end

        clock_gate u_tsv_gate (
            .clk         (clk),
            .enable      (gate_enable),
            .test_enable (scan_mode),
            .gclk        (ck_tsv_lane)
        );

        assign up_lane = ~tsv_reset_lane[lane] & link_ready_q & dg_die_ready;

        always_ff @(posedge ck_tsv_lane) begin
            read_valid_lane_q[lane] <= up_lane & dg_rdata_valid;
        end

        always_ff @(posedge ck_tsv_lane) begin
            if (dg_rdata_valid) begin
                read_data_q[lane*32 +: 32] <= dg_rdata[lane*32 +: 32];
            end
        end

    end

    assign link_up         = link_up_q;
    assign cmd_credit      = cmd_credit_q;
    assign read_valid      = read_valid_q;
    assign read_valid_lane = read_valid_lane_q;
    assign read_data       = read_data_q;
    assign read_tag        = read_tag_q;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    logic outputs_on;

    assign outputs_on = ~scan_mode & ~hold_outputs;

    assign dg_cmd_valid    = cmd_valid_q & outputs_on;
    assign dg_cmd          = {cmd_q, 24'd0};
    assign dg_wdata_valid  = wdata_valid_q & outputs_on;
    assign dg_wdata        = wdata_q;
    assign dg_rdata_credit = rdata_credit_q & outputs_on;
    assign dg_link_ready   = link_ready_q & outputs_on;

endmodule
