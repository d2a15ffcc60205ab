// ============================================================================
// steer.sv : mapping lookup and whole-request hold for one port
// ============================================================================

module steer #(
    parameter int PORT      = 0,
    parameter int MAP_DEPTH = 64
) (
    input  logic                   clk,
    input  logic                   core_reset,
    input  logic                   tsv_next_early,

    // Head beat of the host port
    input  logic                   head_valid,
    input  logic                   head_forward,
    input  logic                   head_second,
    input  logic [39:0]            head_cmd,
    input  logic [127:0]           head_data,
    output logic                   head_take,

    // Mapping table, entry i at [i*8 +: 8]
    input  logic [MAP_DEPTH*8-1:0] map_entries,

    // Write crossbar
    input  logic                   granted,
    output logic                   request_valid,
    output logic [1:0]             request_group,
    output logic                   request_write,
    output logic [39:0]            request_cmd,
    output logic [127:0]           request_data0,
    output logic [127:0]           request_data1
);

    localparam int INDEX_BITS = $clog2(MAP_DEPTH);

    logic tsv_next;

    always_ff @(posedge clk) begin
        tsv_next <= tsv_next_early;
    end

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------

    logic [INDEX_BITS-1:0] index;
    logic [7:0]            entry;
    logic [39:0]           mapped_cmd;

    assign index = head_cmd[22 +: INDEX_BITS];
    assign entry = map_entries[index*8 +: 8];

    // Opcode, port field, host tag, remapped bank, location
    assign mapped_cmd = {head_cmd[39:36], 2'(PORT), head_cmd[33:28], entry[5:0], head_cmd[21:0]};

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------

    logic         slot0_valid;
    logic [1:0]   slot0_group;
    logic         slot0_write;
    logic         slot0_has_beat1;
    logic [39:0]  slot0_cmd;
    logic [127:0] slot0_data;
    logic         slot1_valid;
    logic [127:0] slot1_data;
    logic         beat1_due;

    logic slot0_leaves;
    logic slot1_leaves;
    logic take0;
    logic take1;

    // The crossbar reads slot 0 on the B edge after a grant and slot 1 on
    // the A edge after that.
    assign slot0_leaves = ~tsv_next & granted;
    assign slot1_leaves = tsv_next & beat1_due;

    assign take0 = head_valid & head_forward & (~slot0_valid | slot0_leaves);
    assign take1 = head_valid & head_second & (~slot1_valid | slot1_leaves);

    assign head_take = take0 | take1;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            slot0_valid <= 1'b0;
        end else if (take0) begin
            slot0_valid <= 1'b1;
        end else if (slot0_leaves) begin
            slot0_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take0) begin
            slot0_group <= entry[7:6];
            slot0_write <= head_cmd[39:36] == 4'd2;
            slot0_cmd   <= mapped_cmd;
            slot0_data  <= head_data;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            slot0_has_beat1 <= 1'b0;
        end else if (take0) begin
            slot0_has_beat1 <= 1'b0;
        end else if (take1) begin
            slot0_has_beat1 <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            slot1_valid <= 1'b0;
        end else if (take1) begin
            slot1_valid <= 1'b1;
        end else if (slot1_leaves) begin
            slot1_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take1) begin
            slot1_data <= head_data;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            beat1_due <= 1'b0;
        end else begin
            beat1_due <= slot0_leaves & slot0_write;
        end
    end

    // ------------------------------------------------------------------------
    // Request to the crossbar
    // ------------------------------------------------------------------------

    // A write is complete once its second beat is in slot 1 or at the head,
    // so both beats reach the group on consecutive edges.
    assign request_valid = slot0_valid & (~slot0_write | slot0_has_beat1 | (head_valid & head_second));
    assign request_group = slot0_group;
    assign request_write = slot0_write;
    assign request_cmd   = slot0_cmd;
    assign request_data0 = slot0_data;
    assign request_data1 = slot1_data;

endmodule
