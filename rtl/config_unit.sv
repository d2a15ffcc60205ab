// ============================================================================
// config_unit.sv : configuration packets and register map
// ============================================================================

module config_unit #(
    parameter int MAP_DEPTH = 64
) (
    input  logic                     clk,
    input  logic                     tsv_next_early,
    input  logic                     mgt_next_early,
    input  logic                     scan_mode,
    output logic                     ck_mgt,
    input  logic                     mgt_reset,
    input  logic [3:0]               mgt_reset_map,

    // Packet from host port 0
    input  logic                     req_valid,
    input  logic                     req_write,
    input  logic [11:0]              req_address,
    input  logic [31:0]              req_wdata,
    input  logic [7:0]               req_tag,

    // Response to host port 0
    output logic                     rsp_valid,
    output logic [7:0]               rsp_code,
    output logic [31:0]              rsp_value,
    output logic [7:0]               rsp_tag,

    // Mapping tables
    output logic [3:0]               map_write,
    output logic [5:0]               map_index,
    output logic [7:0]               map_wdata,
    input  logic [4*MAP_DEPTH*8-1:0] map_entries,

    // Balance
    output logic [15:0]              window,
    output logic [4*16-1:0]          share,
    input  logic [4*16-1:0]          count,

    // Status
    input  logic [3:0]               frame_error,
    input  logic [3:0]               link_up
);

    localparam int INDEX_BITS = $clog2(MAP_DEPTH);

    localparam logic [7:0]  CFG_OK       = 8'h01;
    localparam logic [7:0]  BAD_ADDRESS  = 8'h05;
    localparam logic [31:0] ID_VALUE     = {16'h5842, 8'h01, 8'(MAP_DEPTH)};
    localparam logic [15:0] WINDOW_RESET = 16'd256;
    localparam logic [15:0] WINDOW_MIN   = 16'd16;
    localparam logic [15:0] SHARE_RESET  = 16'hFFFF;

    // ------------------------------------------------------------------------
    // Local ck_mgt
    // ------------------------------------------------------------------------

    logic gate_enable;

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
    // Link state retiming
    // ------------------------------------------------------------------------

    // The ingress link_up registers also pair with the die port gates, so the
    // status register reads this ck_core copy, placed with the unit. A link
    // change shows in the status one core cycle later.
    logic [3:0] link_up_q;

    always_ff @(posedge clk) begin
        link_up_q <= link_up;
    end

    // ------------------------------------------------------------------------
    // Packet capture
    // ------------------------------------------------------------------------

    logic        packet_valid;
    logic        packet_write;
    logic [11:0] packet_address;
    logic [15:0] packet_wdata;
    logic [7:0]  packet_tag;

    always_ff @(posedge ck_mgt) begin
        packet_valid <= req_valid & ~mgt_reset;
    end

    always_ff @(posedge ck_mgt) begin
        if (req_valid) begin
            packet_write   <= req_write;
            packet_address <= req_address;
            packet_wdata   <= req_wdata[15:0];
            packet_tag     <= req_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    logic                  hit_id;
    logic                  hit_status;
    logic                  hit_window;
    logic                  hit_share;
    logic                  hit_count;
    logic                  hit_map;
    logic                  hit_any;
    logic [1:0]            group;
    logic [1:0]            map_port;
    logic [INDEX_BITS+1:0] map_entry;

    assign hit_id     = packet_address == 12'h000;
    assign hit_status = packet_address == 12'h001;
    assign hit_window = packet_address == 12'h002;
    assign hit_share  = packet_address[11:2] == 10'h001;
    assign hit_count  = packet_address[11:2] == 10'h002;
    assign hit_map    = (packet_address[11:8] == 4'h1) & (7'(packet_address[5:0]) < 7'(MAP_DEPTH));
    assign hit_any    = hit_id | hit_status | hit_window | hit_share | hit_count | hit_map;

    assign group     = packet_address[1:0];
    assign map_port  = packet_address[7:6];
    assign map_entry = {map_port, packet_address[INDEX_BITS-1:0]};

    // ------------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------------

    // A packet is answered and its writes done in the ck_mgt cycle after its
    // capture, unless mgt_reset is high by then. Host port 0 then answers it
    // with ABORT, so the table write is held back with the response. The
    // other registers need no such term because their reset wins anyway.
    logic respond;
    logic update;

    assign respond = packet_valid & ~mgt_reset;
    assign update  = packet_valid & packet_write;

    // Each table write takes the copy of mgt_reset that belongs to the
    // table's own gate, which equals mgt_reset in every cycle.
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            map_write[p] = packet_valid & ~mgt_reset_map[p] & packet_write & hit_map & (map_port == 2'(p));
        end
    end

    assign map_index = packet_address[5:0];
    assign map_wdata = packet_wdata[7:0];

    // Register values after the access
    logic [15:0]       window_written;
    logic [15:0]       share_written;
    logic [15:0]       window_next;
    logic [4*16-1:0]   share_next;
    logic [3:0]        frame_next;
    logic [3:0]        frame_clear;
    logic [3:0]        frame_seen;
    logic [7:0]        map_value;
    logic [31:0]       read_value;

    assign window_written = (packet_wdata < WINDOW_MIN) ? WINDOW_MIN : packet_wdata;
    assign share_written  = (packet_wdata == 16'd0) ? 16'd1 : packet_wdata;
    assign window_next    = (update & hit_window) ? window_written : window;

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            share_next[g*16 +: 16] = (update & hit_share & (group == 2'(g))) ? share_written : share[g*16 +: 16];
        end
    end

    // A new frame error wins over a clear in the same cycle
    assign frame_clear = (update & hit_status) ? packet_wdata[3:0] : 4'd0;
    assign frame_next  = (frame_seen & ~frame_clear) | frame_error;

    // A written entry reaches the table at the edge of the response
    assign map_value = packet_write ? packet_wdata[7:0] : map_entries[map_entry*8 +: 8];

    assign read_value = ({32{hit_id}}     & ID_VALUE)
                      | ({32{hit_status}} & {24'd0, link_up_q, frame_next})
                      | ({32{hit_window}} & {16'd0, window_next})
                      | ({32{hit_share}}  & {16'd0, share_next[group*16 +: 16]})
                      | ({32{hit_count}}  & {16'd0, count[group*16 +: 16]})
                      | ({32{hit_map}}    & {24'd0, map_value});

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always_ff @(posedge ck_mgt) begin
        if (mgt_reset) begin
            window     <= WINDOW_RESET;
            share      <= {4{SHARE_RESET}};
            frame_seen <= 4'd0;
        end else begin
            window     <= window_next;
            share      <= share_next;
            frame_seen <= frame_next;
        end
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    always_ff @(posedge ck_mgt) begin
        rsp_valid <= respond;
    end

    always_ff @(posedge ck_mgt) begin
        if (packet_valid) begin
            rsp_code  <= hit_any ? CFG_OK : BAD_ADDRESS;
            rsp_value <= read_value;
            rsp_tag   <= packet_tag;
        end
    end

endmodule
