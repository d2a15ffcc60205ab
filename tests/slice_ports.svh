// ============================================================================
// slice_ports.svh : nets for every port of xbar_slice
// ============================================================================

// Clocks, resets and test
logic         ck_core;
logic         scan_clk;
logic         rst_n;
logic         rst_tsv_n;
logic         rst_mgt_n;
logic         scan_mode;
logic         scan_en;
logic [23:0]  scan_in;
logic [23:0]  scan_out;

// Host port 0
logic         host0_req_valid;
logic         host0_req_ready;
logic [39:0]  host0_req_cmd;
logic [127:0] host0_req_data;
logic         host0_req_last;
logic         host0_rsp_valid;
logic         host0_rsp_ready;
logic [127:0] host0_rsp_data;
logic [7:0]   host0_rsp_tag;
logic         host0_rsp_last;

// Host port 1
logic         host1_req_valid;
logic         host1_req_ready;
logic [39:0]  host1_req_cmd;
logic [127:0] host1_req_data;
logic         host1_req_last;
logic         host1_rsp_valid;
logic         host1_rsp_ready;
logic [127:0] host1_rsp_data;
logic [7:0]   host1_rsp_tag;
logic         host1_rsp_last;

// Host port 2
logic         host2_req_valid;
logic         host2_req_ready;
logic [39:0]  host2_req_cmd;
logic [127:0] host2_req_data;
logic         host2_req_last;
logic         host2_rsp_valid;
logic         host2_rsp_ready;
logic [127:0] host2_rsp_data;
logic [7:0]   host2_rsp_tag;
logic         host2_rsp_last;

// Host port 3
logic         host3_req_valid;
logic         host3_req_ready;
logic [39:0]  host3_req_cmd;
logic [127:0] host3_req_data;
logic         host3_req_last;
logic         host3_rsp_valid;
logic         host3_rsp_ready;
logic [127:0] host3_rsp_data;
logic [7:0]   host3_rsp_tag;
logic         host3_rsp_last;

// Die group 0
logic         dg0_cmd_valid;
logic [63:0]  dg0_cmd;
logic         dg0_cmd_credit;
logic         dg0_wdata_valid;
logic [255:0] dg0_wdata;
logic         dg0_rdata_valid;
logic [255:0] dg0_rdata;
logic [7:0]   dg0_rdata_tag;
logic         dg0_rdata_credit;
logic         dg0_link_ready;
logic         dg0_die_ready;
logic         ck_tsv_out0;

// Die group 1
logic         dg1_cmd_valid;
logic [63:0]  dg1_cmd;
logic         dg1_cmd_credit;
logic         dg1_wdata_valid;
logic [255:0] dg1_wdata;
logic         dg1_rdata_valid;
logic [255:0] dg1_rdata;
logic [7:0]   dg1_rdata_tag;
logic         dg1_rdata_credit;
logic         dg1_link_ready;
logic         dg1_die_ready;
logic         ck_tsv_out1;

// Die group 2
logic         dg2_cmd_valid;
logic [63:0]  dg2_cmd;
logic         dg2_cmd_credit;
logic         dg2_wdata_valid;
logic [255:0] dg2_wdata;
logic         dg2_rdata_valid;
logic [255:0] dg2_rdata;
logic [7:0]   dg2_rdata_tag;
logic         dg2_rdata_credit;
logic         dg2_link_ready;
logic         dg2_die_ready;
logic         ck_tsv_out2;

// Die group 3
logic         dg3_cmd_valid;
logic [63:0]  dg3_cmd;
logic         dg3_cmd_credit;
logic         dg3_wdata_valid;
logic [255:0] dg3_wdata;
logic         dg3_rdata_valid;
logic [255:0] dg3_rdata;
logic [7:0]   dg3_rdata_tag;
logic         dg3_rdata_credit;
logic         dg3_link_ready;
logic         dg3_die_ready;
logic         ck_tsv_out3;

// Pass-through
logic [287:0] pass_west;
logic [287:0] pass_east;

// Idle traffic on every input but the clocks and resets
task automatic drive_idle_inputs();
    scan_in = '0;
    host0_req_valid = 1'b0;
    host0_req_cmd = '0;
    host0_req_data = '0;
    host0_req_last = 1'b0;
    host0_rsp_ready = 1'b1;
    host1_req_valid = 1'b0;
    host1_req_cmd = '0;
    host1_req_data = '0;
    host1_req_last = 1'b0;
    host1_rsp_ready = 1'b1;
    host2_req_valid = 1'b0;
    host2_req_cmd = '0;
    host2_req_data = '0;
    host2_req_last = 1'b0;
    host2_rsp_ready = 1'b1;
    host3_req_valid = 1'b0;
    host3_req_cmd = '0;
    host3_req_data = '0;
    host3_req_last = 1'b0;
    host3_rsp_ready = 1'b1;
    dg0_cmd_credit = 1'b0;
    dg0_rdata_valid = 1'b0;
    dg0_rdata = '0;
    dg0_rdata_tag = '0;
    dg0_die_ready = 1'b1;
    dg1_cmd_credit = 1'b0;
    dg1_rdata_valid = 1'b0;
    dg1_rdata = '0;
    dg1_rdata_tag = '0;
    dg1_die_ready = 1'b1;
    dg2_cmd_credit = 1'b0;
    dg2_rdata_valid = 1'b0;
    dg2_rdata = '0;
    dg2_rdata_tag = '0;
    dg2_die_ready = 1'b1;
    dg3_cmd_credit = 1'b0;
    dg3_rdata_valid = 1'b0;
    dg3_rdata = '0;
    dg3_rdata_tag = '0;
    dg3_die_ready = 1'b1;
    pass_west = '0;
endtask
