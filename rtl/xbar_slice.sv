// ============================================================================
// xbar_slice.sv : channel routing crossbar slice, top level
// ============================================================================

module xbar_slice #(
    parameter int MAP_DEPTH   = 16,
    parameter int SCAN_CHAINS = 24
) (
    // Clocks, resets and test
    input  logic                   ck_core,
    input  logic                   scan_clk,
    input  logic                   rst_n,
    input  logic                   rst_tsv_n,
    input  logic                   rst_mgt_n,
    input  logic                   scan_mode,
    input  logic                   scan_en,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out,

    // Host port 0
    input  logic                   host0_req_valid,
    output logic                   host0_req_ready,
    input  logic [39:0]            host0_req_cmd,
    input  logic [127:0]           host0_req_data,
    input  logic                   host0_req_last,
    output logic                   host0_rsp_valid,
    input  logic                   host0_rsp_ready,
    output logic [127:0]           host0_rsp_data,
    output logic [7:0]             host0_rsp_tag,
    output logic                   host0_rsp_last,

    // Host port 1
    input  logic                   host1_req_valid,
    output logic                   host1_req_ready,
    input  logic [39:0]            host1_req_cmd,
    input  logic [127:0]           host1_req_data,
    input  logic                   host1_req_last,
    output logic                   host1_rsp_valid,
    input  logic                   host1_rsp_ready,
    output logic [127:0]           host1_rsp_data,
    output logic [7:0]             host1_rsp_tag,
    output logic                   host1_rsp_last,

    // Host port 2
    input  logic                   host2_req_valid,
    output logic                   host2_req_ready,
    input  logic [39:0]            host2_req_cmd,
    input  logic [127:0]           host2_req_data,
    input  logic                   host2_req_last,
    output logic                   host2_rsp_valid,
    input  logic                   host2_rsp_ready,
    output logic [127:0]           host2_rsp_data,
    output logic [7:0]             host2_rsp_tag,
    output logic                   host2_rsp_last,

    // Host port 3
    input  logic                   host3_req_valid,
    output logic                   host3_req_ready,
    input  logic [39:0]            host3_req_cmd,
    input  logic [127:0]           host3_req_data,
    input  logic                   host3_req_last,
    output logic                   host3_rsp_valid,
    input  logic                   host3_rsp_ready,
    output logic [127:0]           host3_rsp_data,
    output logic [7:0]             host3_rsp_tag,
    output logic                   host3_rsp_last,

    // Die group 0
    output logic                   dg0_cmd_valid,
    output logic [63:0]            dg0_cmd,
    input  logic                   dg0_cmd_credit,
    output logic                   dg0_wdata_valid,
    output logic [255:0]           dg0_wdata,
    input  logic                   dg0_rdata_valid,
    input  logic [255:0]           dg0_rdata,
    input  logic [7:0]             dg0_rdata_tag,
    output logic                   dg0_rdata_credit,
    output logic                   dg0_link_ready,
    input  logic                   dg0_die_ready,
    output logic                   ck_tsv_out0,

    // Die group 1
    output logic                   dg1_cmd_valid,
    output logic [63:0]            dg1_cmd,
    input  logic                   dg1_cmd_credit,
    output logic                   dg1_wdata_valid,
    output logic [255:0]           dg1_wdata,
    input  logic                   dg1_rdata_valid,
    input  logic [255:0]           dg1_rdata,
    input  logic [7:0]             dg1_rdata_tag,
    output logic                   dg1_rdata_credit,
    output logic                   dg1_link_ready,
    input  logic                   dg1_die_ready,
    output logic                   ck_tsv_out1,

    // Die group 2
    output logic                   dg2_cmd_valid,
    output logic [63:0]            dg2_cmd,
    input  logic                   dg2_cmd_credit,
    output logic                   dg2_wdata_valid,
    output logic [255:0]           dg2_wdata,
    input  logic                   dg2_rdata_valid,
    input  logic [255:0]           dg2_rdata,
    input  logic [7:0]             dg2_rdata_tag,
    output logic                   dg2_rdata_credit,
    output logic                   dg2_link_ready,
    input  logic                   dg2_die_ready,
    output logic                   ck_tsv_out2,

    // Die group 3
    output logic                   dg3_cmd_valid,
    output logic [63:0]            dg3_cmd,
    input  logic                   dg3_cmd_credit,
    output logic                   dg3_wdata_valid,
    output logic [255:0]           dg3_wdata,
    input  logic                   dg3_rdata_valid,
    input  logic [255:0]           dg3_rdata,
    input  logic [7:0]             dg3_rdata_tag,
    output logic                   dg3_rdata_credit,
    output logic                   dg3_link_ready,
    input  logic                   dg3_die_ready,
    output logic                   ck_tsv_out3,

    // Pass-through
    input  logic [287:0]           pass_west,
    output logic [287:0]           pass_east
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic            clk_root;
    logic            scan_mode_held;
    logic            tsv_next_early;
    logic            mgt_next_early;
    logic            output_hold;
    logic [3:0]      output_hold_group;
    logic            rst_sync_n;
    logic            core_reset;
    logic [3:0]      tsv_reset;
    logic [3:0][7:0] tsv_reset_lane;
    logic            mgt_reset;
    logic            mgt_reset_config;
    logic [3:0]      mgt_reset_map;
    logic [3:0]      map_reset;
    logic            host_hold;
    logic            tsv_quiesce;
    logic            reset_done;

    clock_gen u_clock_gen (
        .ck_core           (ck_core),
        .scan_clk          (scan_clk),
        .scan_mode         (scan_mode),
        .rst_sync_n        (rst_sync_n),
        .reset_done        (reset_done),
        .clk_root          (clk_root),
        .scan_mode_held    (scan_mode_held),
        .tsv_next_early    (tsv_next_early),
        .mgt_next_early    (mgt_next_early),
        .output_hold       (output_hold),
        .output_hold_group (output_hold_group)
    );

    reset_ctrl u_reset_ctrl (
        .clk              (clk_root),
        .rst_n            (rst_n),
        .rst_tsv_n        (rst_tsv_n),
        .rst_mgt_n        (rst_mgt_n),
        .tsv_next_early   (tsv_next_early),
        .mgt_next_early   (mgt_next_early),
        .rst_sync_n       (rst_sync_n),
        .core_reset       (core_reset),
        .tsv_reset        (tsv_reset),
        .tsv_reset_lane   (tsv_reset_lane),
        .mgt_reset        (mgt_reset),
        .mgt_reset_config (mgt_reset_config),
        .mgt_reset_map    (mgt_reset_map),
        .map_reset        (map_reset),
        .host_hold        (host_hold),
        .tsv_quiesce      (tsv_quiesce),
        .reset_done       (reset_done)
    );

    // Chains are stitched after placement
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------------

    // Host ports and steering
    logic [3:0]           head_valid;
    logic [3:0]           head_forward;
    logic [3:0]           head_second;
    logic [3:0][39:0]     head_cmd;
    logic [3:0][127:0]    head_data;
    logic [3:0]           head_take;
    logic [3:0]           frame_error;
    logic [4*MAP_DEPTH*8-1:0] map_entries;

    // Write crossbar
    logic [3:0]           request_valid;
    logic [7:0]           request_group;
    logic [3:0]           request_write;
    logic [159:0]         request_cmd;
    logic [511:0]         request_data0;
    logic [511:0]         request_data1;
    logic [3:0]           port_granted;
    logic [3:0]           space;
    logic [3:0]           throttle;
    logic [11:0]          precount;
    logic [3:0]           group_granted;
    logic [3:0]           group_granted_write;
    logic [3:0]           beat_valid;
    logic [3:0]           beat_write;
    logic [159:0]         beat_cmd;
    logic [511:0]         beat_data;

    // Groups
    logic [3:0]           send_valid;
    logic [3:0]           send_write;
    logic [3:0]           send_valid_cmd;
    logic [3:0][7:0]      send_valid_lane;
    logic [3:0][7:0]      send_write_lane;
    logic [3:0][39:0]     send_cmd;
    logic [3:0][255:0]    send_data;
    logic [3:0]           die_link_up;
    logic [3:0]           die_credit;
    logic [3:0]           die_valid;
    logic [3:0][7:0]      die_valid_lane;
    logic [3:0][255:0]    die_data;
    logic [3:0][7:0]      die_tag;
    logic [3:0]           grant_credit;
    logic [3:0]           link_up;
    logic [3:0]           aborting;

    // Read crossbar
    logic [3:0]           offer;
    logic [7:0]           offer_port;
    logic [3:0]           offer_single;
    logic [3:0]           taken;
    logic [511:0]         group_data;
    logic [31:0]          group_tag;
    logic [3:0]           group_last;
    logic [3:0]           local_valid;
    logic [3:0]           local_taken;
    logic [511:0]         local_data;
    logic [31:0]          local_tag;
    logic [3:0]           pop;
    logic [3:0]           push_valid;
    logic [511:0]         push_data;
    logic [31:0]          push_tag;
    logic [3:0]           push_last;

    // Configuration
    logic                 cfg_req_valid;
    logic                 cfg_req_write;
    logic [11:0]          cfg_req_address;
    logic [31:0]          cfg_req_wdata;
    logic [7:0]           cfg_req_tag;
    logic                 cfg_rsp_valid;
    logic [7:0]           cfg_rsp_code;
    logic [31:0]          cfg_rsp_value;
    logic [7:0]           cfg_rsp_tag;
    logic                 ck_mgt;
    logic [3:0]           map_write;
    logic [5:0]           map_index;
    logic [7:0]           map_wdata;
    logic [15:0]          window;
    logic [63:0]          share;
    logic [63:0]          count;

    // ------------------------------------------------------------------------
    // Host ports
    // ------------------------------------------------------------------------

    host_port #(
        .PORT (0)
    ) u_host0 (
        .clk             (clk_root),
        .core_reset      (core_reset),
        .host_hold       (host_hold),
        .mgt_reset       (mgt_reset),
        .mgt_next_early  (mgt_next_early),
        .scan_mode       (scan_mode_held),
        .output_hold     (output_hold),
        .req_valid       (host0_req_valid),
        .req_ready       (host0_req_ready),
        .req_cmd         (host0_req_cmd),
        .req_data        (host0_req_data),
        .req_last        (host0_req_last),
        .rsp_valid       (host0_rsp_valid),
        .rsp_ready       (host0_rsp_ready),
        .rsp_data        (host0_rsp_data),
        .rsp_tag         (host0_rsp_tag),
        .rsp_last        (host0_rsp_last),
        .head_valid      (head_valid[0]),
        .head_forward    (head_forward[0]),
        .head_second     (head_second[0]),
        .head_cmd        (head_cmd[0]),
        .head_data       (head_data[0]),
        .head_take       (head_take[0]),
        .local_valid     (local_valid[0]),
        .local_data      (local_data[0*128 +: 128]),
        .local_tag       (local_tag[0*8 +: 8]),
        .local_taken     (local_taken[0]),
        .push_valid      (push_valid[0]),
        .push_data       (push_data[0*128 +: 128]),
        .push_tag        (push_tag[0*8 +: 8]),
        .push_last       (push_last[0]),
        .pop             (pop[0]),
        .frame_error     (frame_error[0]),
        .cfg_req_valid   (cfg_req_valid),
        .cfg_req_write   (cfg_req_write),
        .cfg_req_address (cfg_req_address),
        .cfg_req_wdata   (cfg_req_wdata),
        .cfg_req_tag     (cfg_req_tag),
        .cfg_rsp_valid   (cfg_rsp_valid),
        .cfg_rsp_code    (cfg_rsp_code),
        .cfg_rsp_value   (cfg_rsp_value),
        .cfg_rsp_tag     (cfg_rsp_tag)
    );

    host_port #(
        .PORT (1)
    ) u_host1 (
        .clk             (clk_root),
        .core_reset      (core_reset),
        .host_hold       (host_hold),
        .mgt_reset       (mgt_reset),
        .mgt_next_early  (mgt_next_early),
        .scan_mode       (scan_mode_held),
        .output_hold     (output_hold),
        .req_valid       (host1_req_valid),
        .req_ready       (host1_req_ready),
        .req_cmd         (host1_req_cmd),
        .req_data        (host1_req_data),
        .req_last        (host1_req_last),
        .rsp_valid       (host1_rsp_valid),
        .rsp_ready       (host1_rsp_ready),
        .rsp_data        (host1_rsp_data),
        .rsp_tag         (host1_rsp_tag),
        .rsp_last        (host1_rsp_last),
        .head_valid      (head_valid[1]),
        .head_forward    (head_forward[1]),
        .head_second     (head_second[1]),
        .head_cmd        (head_cmd[1]),
        .head_data       (head_data[1]),
        .head_take       (head_take[1]),
        .local_valid     (local_valid[1]),
        .local_data      (local_data[1*128 +: 128]),
        .local_tag       (local_tag[1*8 +: 8]),
        .local_taken     (local_taken[1]),
        .push_valid      (push_valid[1]),
        .push_data       (push_data[1*128 +: 128]),
        .push_tag        (push_tag[1*8 +: 8]),
        .push_last       (push_last[1]),
        .pop             (pop[1]),
        .frame_error     (frame_error[1]),
        .cfg_req_valid   (),
        .cfg_req_write   (),
        .cfg_req_address (),
        .cfg_req_wdata   (),
        .cfg_req_tag     (),
        .cfg_rsp_valid   (1'b0),
        .cfg_rsp_code    (8'd0),
        .cfg_rsp_value   (32'd0),
        .cfg_rsp_tag     (8'd0)
    );

    host_port #(
        .PORT (2)
    ) u_host2 (
        .clk             (clk_root),
        .core_reset      (core_reset),
        .host_hold       (host_hold),
        .mgt_reset       (mgt_reset),
        .mgt_next_early  (mgt_next_early),
        .scan_mode       (scan_mode_held),
        .output_hold     (output_hold),
        .req_valid       (host2_req_valid),
        .req_ready       (host2_req_ready),
        .req_cmd         (host2_req_cmd),
        .req_data        (host2_req_data),
        .req_last        (host2_req_last),
        .rsp_valid       (host2_rsp_valid),
        .rsp_ready       (host2_rsp_ready),
        .rsp_data        (host2_rsp_data),
        .rsp_tag         (host2_rsp_tag),
        .rsp_last        (host2_rsp_last),
        .head_valid      (head_valid[2]),
        .head_forward    (head_forward[2]),
        .head_second     (head_second[2]),
        .head_cmd        (head_cmd[2]),
        .head_data       (head_data[2]),
        .head_take       (head_take[2]),
        .local_valid     (local_valid[2]),
        .local_data      (local_data[2*128 +: 128]),
        .local_tag       (local_tag[2*8 +: 8]),
        .local_taken     (local_taken[2]),
        .push_valid      (push_valid[2]),
        .push_data       (push_data[2*128 +: 128]),
        .push_tag        (push_tag[2*8 +: 8]),
        .push_last       (push_last[2]),
        .pop             (pop[2]),
        .frame_error     (frame_error[2]),
        .cfg_req_valid   (),
        .cfg_req_write   (),
        .cfg_req_address (),
        .cfg_req_wdata   (),
        .cfg_req_tag     (),
        .cfg_rsp_valid   (1'b0),
        .cfg_rsp_code    (8'd0),
        .cfg_rsp_value   (32'd0),
        .cfg_rsp_tag     (8'd0)
    );

    host_port #(
        .PORT (3)
    ) u_host3 (
        .clk             (clk_root),
        .core_reset      (core_reset),
        .host_hold       (host_hold),
        .mgt_reset       (mgt_reset),
        .mgt_next_early  (mgt_next_early),
        .scan_mode       (scan_mode_held),
        .output_hold     (output_hold),
        .req_valid       (host3_req_valid),
        .req_ready       (host3_req_ready),
        .req_cmd         (host3_req_cmd),
        .req_data        (host3_req_data),
        .req_last        (host3_req_last),
        .rsp_valid       (host3_rsp_valid),
        .rsp_ready       (host3_rsp_ready),
        .rsp_data        (host3_rsp_data),
        .rsp_tag         (host3_rsp_tag),
        .rsp_last        (host3_rsp_last),
        .head_valid      (head_valid[3]),
        .head_forward    (head_forward[3]),
        .head_second     (head_second[3]),
        .head_cmd        (head_cmd[3]),
        .head_data       (head_data[3]),
        .head_take       (head_take[3]),
        .local_valid     (local_valid[3]),
        .local_data      (local_data[3*128 +: 128]),
        .local_tag       (local_tag[3*8 +: 8]),
        .local_taken     (local_taken[3]),
        .push_valid      (push_valid[3]),
        .push_data       (push_data[3*128 +: 128]),
        .push_tag        (push_tag[3*8 +: 8]),
        .push_last       (push_last[3]),
        .pop             (pop[3]),
        .frame_error     (frame_error[3]),
        .cfg_req_valid   (),
        .cfg_req_write   (),
        .cfg_req_address (),
        .cfg_req_wdata   (),
        .cfg_req_tag     (),
        .cfg_rsp_valid   (1'b0),
        .cfg_rsp_code    (8'd0),
        .cfg_rsp_value   (32'd0),
        .cfg_rsp_tag     (8'd0)
    );

    // ------------------------------------------------------------------------
    // Mapping tables and steering
    // ------------------------------------------------------------------------

    map_table #(
        .MAP_DEPTH (MAP_DEPTH)
    ) u_map0 (
        .clk            (clk_root),
        .mgt_next_early (mgt_next_early),
        .scan_mode      (scan_mode_held),
        .map_reset      (map_reset[0]),
        .write          (map_write[0]),
        .index          (map_index),
        .wdata          (map_wdata),
        .entries        (map_entries[0*MAP_DEPTH*8 +: MAP_DEPTH*8])
    );

    steer #(
        .PORT      (0),
        .MAP_DEPTH (MAP_DEPTH)
    ) u_steer0 (
        .clk            (clk_root),
        .core_reset     (core_reset),
        .tsv_next_early (tsv_next_early),
        .head_valid     (head_valid[0]),
        .head_forward   (head_forward[0]),
        .head_second    (head_second[0]),
        .head_cmd       (head_cmd[0]),
        .head_data      (head_data[0]),
        .head_take      (head_take[0]),
        .map_entries    (map_entries[0*MAP_DEPTH*8 +: MAP_DEPTH*8]),
        .granted        (port_granted[0]),
        .request_valid  (request_valid[0]),
        .request_group  (request_group[0*2 +: 2]),
        .request_write  (request_write[0]),
        .request_cmd    (request_cmd[0*40 +: 40]),
        .request_data0  (request_data0[0*128 +: 128]),
        .request_data1  (request_data1[0*128 +: 128])
    );

    map_table #(
        .MAP_DEPTH (MAP_DEPTH)
    ) u_map1 (
        .clk            (clk_root),
        .mgt_next_early (mgt_next_early),
        .scan_mode      (scan_mode_held),
        .map_reset      (map_reset[1]),
        .write          (map_write[1]),
        .index          (map_index),
        .wdata          (map_wdata),
        .entries        (map_entries[1*MAP_DEPTH*8 +: MAP_DEPTH*8])
    );

    steer #(
        .PORT      (1),
        .MAP_DEPTH (MAP_DEPTH)
    ) u_steer1 (
        .clk            (clk_root),
        .core_reset     (core_reset),
        .tsv_next_early (tsv_next_early),
        .head_valid     (head_valid[1]),
        .head_forward   (head_forward[1]),
        .head_second    (head_second[1]),
        .head_cmd       (head_cmd[1]),
        .head_data      (head_data[1]),
        .head_take      (head_take[1]),
        .map_entries    (map_entries[1*MAP_DEPTH*8 +: MAP_DEPTH*8]),
        .granted        (port_granted[1]),
        .request_valid  (request_valid[1]),
        .request_group  (request_group[1*2 +: 2]),
        .request_write  (request_write[1]),
        .request_cmd    (request_cmd[1*40 +: 40]),
        .request_data0  (request_data0[1*128 +: 128]),
        .request_data1  (request_data1[1*128 +: 128])
    );

    map_table #(
        .MAP_DEPTH (MAP_DEPTH)
    ) u_map2 (
        .clk            (clk_root),
        .mgt_next_early (mgt_next_early),
        .scan_mode      (scan_mode_held),
        .map_reset      (map_reset[2]),
        .write          (map_write[2]),
        .index          (map_index),
        .wdata          (map_wdata),
        .entries        (map_entries[2*MAP_DEPTH*8 +: MAP_DEPTH*8])
    );

    steer #(
        .PORT      (2),
        .MAP_DEPTH (MAP_DEPTH)
    ) u_steer2 (
        .clk            (clk_root),
        .core_reset     (core_reset),
        .tsv_next_early (tsv_next_early),
        .head_valid     (head_valid[2]),
        .head_forward   (head_forward[2]),
        .head_second    (head_second[2]),
        .head_cmd       (head_cmd[2]),
        .head_data      (head_data[2]),
        .head_take      (head_take[2]),
        .map_entries    (map_entries[2*MAP_DEPTH*8 +: MAP_DEPTH*8]),
        .granted        (port_granted[2]),
        .request_valid  (request_valid[2]),
        .request_group  (request_group[2*2 +: 2]),
        .request_write  (request_write[2]),
        .request_cmd    (request_cmd[2*40 +: 40]),
        .request_data0  (request_data0[2*128 +: 128]),
        .request_data1  (request_data1[2*128 +: 128])
    );

    map_table #(
        .MAP_DEPTH (MAP_DEPTH)
    ) u_map3 (
        .clk            (clk_root),
        .mgt_next_early (mgt_next_early),
        .scan_mode      (scan_mode_held),
        .map_reset      (map_reset[3]),
        .write          (map_write[3]),
        .index          (map_index),
        .wdata          (map_wdata),
        .entries        (map_entries[3*MAP_DEPTH*8 +: MAP_DEPTH*8])
    );

    steer #(
        .PORT      (3),
        .MAP_DEPTH (MAP_DEPTH)
    ) u_steer3 (
        .clk            (clk_root),
        .core_reset     (core_reset),
        .tsv_next_early (tsv_next_early),
        .head_valid     (head_valid[3]),
        .head_forward   (head_forward[3]),
        .head_second    (head_second[3]),
        .head_cmd       (head_cmd[3]),
        .head_data      (head_data[3]),
        .head_take      (head_take[3]),
        .map_entries    (map_entries[3*MAP_DEPTH*8 +: MAP_DEPTH*8]),
        .granted        (port_granted[3]),
        .request_valid  (request_valid[3]),
        .request_group  (request_group[3*2 +: 2]),
        .request_write  (request_write[3]),
        .request_cmd    (request_cmd[3*40 +: 40]),
        .request_data0  (request_data0[3*128 +: 128]),
        .request_data1  (request_data1[3*128 +: 128])
    );

    // ------------------------------------------------------------------------
    // Write crossbar
    // ------------------------------------------------------------------------

    write_xbar u_write_xbar (
        .clk                 (clk_root),
        .core_reset          (core_reset),
        .tsv_next_early      (tsv_next_early),
        .mgt_next_early      (mgt_next_early),
        .request_valid       (request_valid),
        .request_group       (request_group),
        .request_write       (request_write),
        .request_cmd         (request_cmd),
        .request_data0       (request_data0),
        .request_data1       (request_data1),
        .port_granted        (port_granted),
        .space               (space),
        .throttle            (throttle),
        .group_granted       (group_granted),
        .group_granted_write (group_granted_write),
        .precount            (precount),
        .beat_valid          (beat_valid),
        .beat_write          (beat_write),
        .beat_cmd            (beat_cmd),
        .beat_data           (beat_data)
    );

    // ------------------------------------------------------------------------
    // Die groups
    // ------------------------------------------------------------------------

    group_egress u_egress0 (
        .clk             (clk_root),
        .core_reset      (core_reset),
        .tsv_next_early  (tsv_next_early),
        .tsv_quiesce     (tsv_quiesce),
        .beat_valid      (beat_valid[0]),
        .beat_write      (beat_write[0]),
        .beat_cmd        (beat_cmd[0*40 +: 40]),
        .beat_data       (beat_data[0*128 +: 128]),
        .granted         (group_granted[0]),
        .granted_write   (group_granted_write[0]),
        .space           (space[0]),
        .link_up         (link_up[0]),
        .aborting        (aborting[0]),
        .die_credit      (die_credit[0]),
        .send_valid      (send_valid[0]),
        .send_write      (send_write[0]),
        .send_cmd        (send_cmd[0]),
        .send_data       (send_data[0]),
        .send_valid_cmd  (send_valid_cmd[0]),
        .send_valid_lane (send_valid_lane[0]),
        .send_write_lane (send_write_lane[0])
    );

    die_port u_die0 (
        .clk             (clk_root),
        .tsv_next_early  (tsv_next_early),
        .scan_mode       (scan_mode_held),
        .output_hold     (output_hold_group[0]),
        .tsv_reset       (tsv_reset[0]),
        .tsv_reset_lane  (tsv_reset_lane[0]),
        .send_valid      (send_valid[0]),
        .send_cmd        (send_cmd[0]),
        .send_write      (send_write[0]),
        .send_data       (send_data[0]),
        .send_valid_cmd  (send_valid_cmd[0]),
        .send_valid_lane (send_valid_lane[0]),
        .send_write_lane (send_write_lane[0]),
        .grant_credit    (grant_credit[0]),
        .link_up         (die_link_up[0]),
        .cmd_credit      (die_credit[0]),
        .read_valid      (die_valid[0]),
        .read_valid_lane (die_valid_lane[0]),
        .read_data       (die_data[0]),
        .read_tag        (die_tag[0]),
        .dg_cmd_valid    (dg0_cmd_valid),
        .dg_cmd          (dg0_cmd),
        .dg_cmd_credit   (dg0_cmd_credit),
        .dg_wdata_valid  (dg0_wdata_valid),
        .dg_wdata        (dg0_wdata),
        .dg_rdata_valid  (dg0_rdata_valid),
        .dg_rdata        (dg0_rdata),
        .dg_rdata_tag    (dg0_rdata_tag),
        .dg_rdata_credit (dg0_rdata_credit),
        .dg_link_ready   (dg0_link_ready),
        .dg_die_ready    (dg0_die_ready),
        .ck_tsv_out      (ck_tsv_out0)
    );

    group_ingress u_ingress0 (
        .clk            (clk_root),
        .core_reset     (core_reset),
        .tsv_next_early (tsv_next_early),
        .die_link_up    (die_link_up[0]),
        .die_valid      (die_valid[0]),
        .die_valid_lane (die_valid_lane[0]),
        .die_data       (die_data[0]),
        .die_tag        (die_tag[0]),
        .grant_credit   (grant_credit[0]),
        .link_up        (link_up[0]),
        .aborting       (aborting[0]),
        .sent_valid     (send_valid[0]),
        .sent_write     (send_write[0]),
        .sent_tag       (send_cmd[0][35:28]),
        .offer          (offer[0]),
        .offer_port     (offer_port[0*2 +: 2]),
        .offer_single   (offer_single[0]),
        .taken          (taken[0]),
        .beat_data      (group_data[0*128 +: 128]),
        .beat_tag       (group_tag[0*8 +: 8]),
        .beat_last      (group_last[0])
    );

    group_egress u_egress1 (
        .clk             (clk_root),
        .core_reset      (core_reset),
        .tsv_next_early  (tsv_next_early),
        .tsv_quiesce     (tsv_quiesce),
        .beat_valid      (beat_valid[1]),
        .beat_write      (beat_write[1]),
        .beat_cmd        (beat_cmd[1*40 +: 40]),
        .beat_data       (beat_data[1*128 +: 128]),
        .granted         (group_granted[1]),
        .granted_write   (group_granted_write[1]),
        .space           (space[1]),
        .link_up         (link_up[1]),
        .aborting        (aborting[1]),
        .die_credit      (die_credit[1]),
        .send_valid      (send_valid[1]),
        .send_write      (send_write[1]),
        .send_cmd        (send_cmd[1]),
        .send_data       (send_data[1]),
        .send_valid_cmd  (send_valid_cmd[1]),
        .send_valid_lane (send_valid_lane[1]),
        .send_write_lane (send_write_lane[1])
    );

    die_port u_die1 (
        .clk             (clk_root),
        .tsv_next_early  (tsv_next_early),
        .scan_mode       (scan_mode_held),
        .output_hold     (output_hold_group[1]),
        .tsv_reset       (tsv_reset[1]),
        .tsv_reset_lane  (tsv_reset_lane[1]),
        .send_valid      (send_valid[1]),
        .send_cmd        (send_cmd[1]),
        .send_write      (send_write[1]),
        .send_data       (send_data[1]),
        .send_valid_cmd  (send_valid_cmd[1]),
        .send_valid_lane (send_valid_lane[1]),
        .send_write_lane (send_write_lane[1]),
        .grant_credit    (grant_credit[1]),
        .link_up         (die_link_up[1]),
        .cmd_credit      (die_credit[1]),
        .read_valid      (die_valid[1]),
        .read_valid_lane (die_valid_lane[1]),
        .read_data       (die_data[1]),
        .read_tag        (die_tag[1]),
        .dg_cmd_valid    (dg1_cmd_valid),
        .dg_cmd          (dg1_cmd),
        .dg_cmd_credit   (dg1_cmd_credit),
        .dg_wdata_valid  (dg1_wdata_valid),
        .dg_wdata        (dg1_wdata),
        .dg_rdata_valid  (dg1_rdata_valid),
        .dg_rdata        (dg1_rdata),
        .dg_rdata_tag    (dg1_rdata_tag),
        .dg_rdata_credit (dg1_rdata_credit),
        .dg_link_ready   (dg1_link_ready),
        .dg_die_ready    (dg1_die_ready),
        .ck_tsv_out      (ck_tsv_out1)
    );

    group_ingress u_ingress1 (
        .clk            (clk_root),
        .core_reset     (core_reset),
        .tsv_next_early (tsv_next_early),
        .die_link_up    (die_link_up[1]),
        .die_valid      (die_valid[1]),
        .die_valid_lane (die_valid_lane[1]),
        .die_data       (die_data[1]),
        .die_tag        (die_tag[1]),
        .grant_credit   (grant_credit[1]),
        .link_up        (link_up[1]),
        .aborting       (aborting[1]),
        .sent_valid     (send_valid[1]),
        .sent_write     (send_write[1]),
        .sent_tag       (send_cmd[1][35:28]),
        .offer          (offer[1]),
        .offer_port     (offer_port[1*2 +: 2]),
        .offer_single   (offer_single[1]),
        .taken          (taken[1]),
        .beat_data      (group_data[1*128 +: 128]),
        .beat_tag       (group_tag[1*8 +: 8]),
        .beat_last      (group_last[1])
    );

    group_egress u_egress2 (
        .clk             (clk_root),
        .core_reset      (core_reset),
        .tsv_next_early  (tsv_next_early),
        .tsv_quiesce     (tsv_quiesce),
        .beat_valid      (beat_valid[2]),
        .beat_write      (beat_write[2]),
        .beat_cmd        (beat_cmd[2*40 +: 40]),
        .beat_data       (beat_data[2*128 +: 128]),
        .granted         (group_granted[2]),
        .granted_write   (group_granted_write[2]),
        .space           (space[2]),
        .link_up         (link_up[2]),
        .aborting        (aborting[2]),
        .die_credit      (die_credit[2]),
        .send_valid      (send_valid[2]),
        .send_write      (send_write[2]),
        .send_cmd        (send_cmd[2]),
        .send_data       (send_data[2]),
        .send_valid_cmd  (send_valid_cmd[2]),
        .send_valid_lane (send_valid_lane[2]),
        .send_write_lane (send_write_lane[2])
    );

    die_port u_die2 (
        .clk             (clk_root),
        .tsv_next_early  (tsv_next_early),
        .scan_mode       (scan_mode_held),
        .output_hold     (output_hold_group[2]),
        .tsv_reset       (tsv_reset[2]),
        .tsv_reset_lane  (tsv_reset_lane[2]),
        .send_valid      (send_valid[2]),
        .send_cmd        (send_cmd[2]),
        .send_write      (send_write[2]),
        .send_data       (send_data[2]),
        .send_valid_cmd  (send_valid_cmd[2]),
        .send_valid_lane (send_valid_lane[2]),
        .send_write_lane (send_write_lane[2]),
        .grant_credit    (grant_credit[2]),
        .link_up         (die_link_up[2]),
        .cmd_credit      (die_credit[2]),
        .read_valid      (die_valid[2]),
        .read_valid_lane (die_valid_lane[2]),
        .read_data       (die_data[2]),
        .read_tag        (die_tag[2]),
        .dg_cmd_valid    (dg2_cmd_valid),
        .dg_cmd          (dg2_cmd),
        .dg_cmd_credit   (dg2_cmd_credit),
        .dg_wdata_valid  (dg2_wdata_valid),
        .dg_wdata        (dg2_wdata),
        .dg_rdata_valid  (dg2_rdata_valid),
        .dg_rdata        (dg2_rdata),
        .dg_rdata_tag    (dg2_rdata_tag),
        .dg_rdata_credit (dg2_rdata_credit),
        .dg_link_ready   (dg2_link_ready),
        .dg_die_ready    (dg2_die_ready),
        .ck_tsv_out      (ck_tsv_out2)
    );

    group_ingress u_ingress2 (
        .clk            (clk_root),
        .core_reset     (core_reset),
        .tsv_next_early (tsv_next_early),
        .die_link_up    (die_link_up[2]),
        .die_valid      (die_valid[2]),
        .die_valid_lane (die_valid_lane[2]),
        .die_data       (die_data[2]),
        .die_tag        (die_tag[2]),
        .grant_credit   (grant_credit[2]),
        .link_up        (link_up[2]),
        .aborting       (aborting[2]),
        .sent_valid     (send_valid[2]),
        .sent_write     (send_write[2]),
        .sent_tag       (send_cmd[2][35:28]),
        .offer          (offer[2]),
        .offer_port     (offer_port[2*2 +: 2]),
        .offer_single   (offer_single[2]),
        .taken          (taken[2]),
        .beat_data      (group_data[2*128 +: 128]),
        .beat_tag       (group_tag[2*8 +: 8]),
        .beat_last      (group_last[2])
    );

    group_egress u_egress3 (
        .clk             (clk_root),
        .core_reset      (core_reset),
        .tsv_next_early  (tsv_next_early),
        .tsv_quiesce     (tsv_quiesce),
        .beat_valid      (beat_valid[3]),
        .beat_write      (beat_write[3]),
        .beat_cmd        (beat_cmd[3*40 +: 40]),
        .beat_data       (beat_data[3*128 +: 128]),
        .granted         (group_granted[3]),
        .granted_write   (group_granted_write[3]),
        .space           (space[3]),
        .link_up         (link_up[3]),
        .aborting        (aborting[3]),
        .die_credit      (die_credit[3]),
        .send_valid      (send_valid[3]),
        .send_write      (send_write[3]),
        .send_cmd        (send_cmd[3]),
        .send_data       (send_data[3]),
        .send_valid_cmd  (send_valid_cmd[3]),
        .send_valid_lane (send_valid_lane[3]),
        .send_write_lane (send_write_lane[3])
    );

    die_port u_die3 (
        .clk             (clk_root),
        .tsv_next_early  (tsv_next_early),
        .scan_mode       (scan_mode_held),
        .output_hold     (output_hold_group[3]),
        .tsv_reset       (tsv_reset[3]),
        .tsv_reset_lane  (tsv_reset_lane[3]),
        .send_valid      (send_valid[3]),
        .send_cmd        (send_cmd[3]),
        .send_write      (send_write[3]),
        .send_data       (send_data[3]),
        .send_valid_cmd  (send_valid_cmd[3]),
        .send_valid_lane (send_valid_lane[3]),
        .send_write_lane (send_write_lane[3]),
        .grant_credit    (grant_credit[3]),
        .link_up         (die_link_up[3]),
        .cmd_credit      (die_credit[3]),
        .read_valid      (die_valid[3]),
        .read_valid_lane (die_valid_lane[3]),
        .read_data       (die_data[3]),
        .read_tag        (die_tag[3]),
        .dg_cmd_valid    (dg3_cmd_valid),
        .dg_cmd          (dg3_cmd),
        .dg_cmd_credit   (dg3_cmd_credit),
        .dg_wdata_valid  (dg3_wdata_valid),
        .dg_wdata        (dg3_wdata),
        .dg_rdata_valid  (dg3_rdata_valid),
        .dg_rdata        (dg3_rdata),
        .dg_rdata_tag    (dg3_rdata_tag),
        .dg_rdata_credit (dg3_rdata_credit),
        .dg_link_ready   (dg3_link_ready),
        .dg_die_ready    (dg3_die_ready),
        .ck_tsv_out      (ck_tsv_out3)
    );

    group_ingress u_ingress3 (
        .clk            (clk_root),
        .core_reset     (core_reset),
        .tsv_next_early (tsv_next_early),
        .die_link_up    (die_link_up[3]),
        .die_valid      (die_valid[3]),
        .die_valid_lane (die_valid_lane[3]),
        .die_data       (die_data[3]),
        .die_tag        (die_tag[3]),
        .grant_credit   (grant_credit[3]),
        .link_up        (link_up[3]),
        .aborting       (aborting[3]),
        .sent_valid     (send_valid[3]),
        .sent_write     (send_write[3]),
        .sent_tag       (send_cmd[3][35:28]),
        .offer          (offer[3]),
        .offer_port     (offer_port[3*2 +: 2]),
        .offer_single   (offer_single[3]),
        .taken          (taken[3]),
        .beat_data      (group_data[3*128 +: 128]),
        .beat_tag       (group_tag[3*8 +: 8]),
        .beat_last      (group_last[3])
    );

    // ------------------------------------------------------------------------
    // Read crossbar
    // ------------------------------------------------------------------------

    read_xbar u_read_xbar (
        .clk          (clk_root),
        .core_reset   (core_reset),
        .offer        (offer),
        .offer_port   (offer_port),
        .offer_single (offer_single),
        .taken        (taken),
        .group_data   (group_data),
        .group_tag    (group_tag),
        .group_last   (group_last),
        .local_valid  (local_valid),
        .local_taken  (local_taken),
        .local_data   (local_data),
        .local_tag    (local_tag),
        .pop          (pop),
        .push_valid   (push_valid),
        .push_data    (push_data),
        .push_tag     (push_tag),
        .push_last    (push_last)
    );

    // ------------------------------------------------------------------------
    // Configuration and balance
    // ------------------------------------------------------------------------

    config_unit #(
        .MAP_DEPTH (MAP_DEPTH)
    ) u_config (
        .clk            (clk_root),
        .tsv_next_early (tsv_next_early),
        .mgt_next_early (mgt_next_early),
        .scan_mode      (scan_mode_held),
        .ck_mgt         (ck_mgt),
        .mgt_reset      (mgt_reset_config),
        .mgt_reset_map  (mgt_reset_map),
        .req_valid      (cfg_req_valid),
        .req_write      (cfg_req_write),
        .req_address    (cfg_req_address),
        .req_wdata      (cfg_req_wdata),
        .req_tag        (cfg_req_tag),
        .rsp_valid      (cfg_rsp_valid),
        .rsp_code       (cfg_rsp_code),
        .rsp_value      (cfg_rsp_value),
        .rsp_tag        (cfg_rsp_tag),
        .map_write      (map_write),
        .map_index      (map_index),
        .map_wdata      (map_wdata),
        .map_entries    (map_entries),
        .window         (window),
        .share          (share),
        .count          (count),
        .frame_error    (frame_error),
        .link_up        (link_up)
    );

    balance u_balance (
        .ck_mgt    (ck_mgt),
        .mgt_reset (mgt_reset_config),
        .window    (window),
        .share     (share),
        .precount  (precount),
        .throttle  (throttle),
        .count     (count)
    );

    // ------------------------------------------------------------------------
    // Pass-through
    // ------------------------------------------------------------------------

    pass_through u_pass (
        .clk  (clk_root),
        .west (pass_west),
        .east (pass_east)
    );

endmodule
