// ============================================================================
// xbar_slice_tb.sv : self-checking top-level testbench of the slice
// ============================================================================

`timescale 1ns/1ps

module xbar_slice_tb;

  import xbar_tb_pkg::*;

  localparam int SCAN_CHAINS = 20;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         ck_core   = 0;
  logic         scan_clk  = 0;
  logic         rst_n     = 0;
  logic         rst_tsv_n = 0;
  logic         rst_mgt_n = 0;
  logic         scan_mode = 0;
  logic         scan_en   = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [287:0] pass_west = '0;
  logic [287:0] pass_east;

  logic         host_req_valid [PORTS];
  logic         host_req_ready [PORTS];
  logic [39:0]  host_req_cmd   [PORTS];
  logic [127:0] host_req_data  [PORTS];
  logic         host_req_last  [PORTS];
  logic         host_rsp_valid [PORTS];
  logic         host_rsp_ready [PORTS];
  logic [127:0] host_rsp_data  [PORTS];
  logic [7:0]   host_rsp_tag   [PORTS];
  logic         host_rsp_last  [PORTS];

  logic         dg_cmd_valid    [GROUPS];
  logic [63:0]  dg_cmd          [GROUPS];
  logic         dg_cmd_credit   [GROUPS];
  logic         dg_wdata_valid  [GROUPS];
  logic [255:0] dg_wdata        [GROUPS];
  logic         dg_rdata_valid  [GROUPS];
  logic [255:0] dg_rdata        [GROUPS];
  logic [7:0]   dg_rdata_tag    [GROUPS];
  logic         dg_rdata_credit [GROUPS];
  logic         dg_link_ready   [GROUPS];
  logic         dg_die_ready    [GROUPS];
  logic         ck_tsv_out      [GROUPS];

  // ==========================================================================
  // Slice
  // ==========================================================================

  xbar_slice dut (
    .host0_req_valid    (host_req_valid[0]),
    .host0_req_ready    (host_req_ready[0]),
    .host0_req_cmd      (host_req_cmd[0]),
    .host0_req_data     (host_req_data[0]),
    .host0_req_last     (host_req_last[0]),
    .host0_rsp_valid    (host_rsp_valid[0]),
    .host0_rsp_ready    (host_rsp_ready[0]),
    .host0_rsp_data     (host_rsp_data[0]),
    .host0_rsp_tag      (host_rsp_tag[0]),
    .host0_rsp_last     (host_rsp_last[0]),
    .host1_req_valid    (host_req_valid[1]),
    .host1_req_ready    (host_req_ready[1]),
    .host1_req_cmd      (host_req_cmd[1]),
    .host1_req_data     (host_req_data[1]),
    .host1_req_last     (host_req_last[1]),
    .host1_rsp_valid    (host_rsp_valid[1]),
    .host1_rsp_ready    (host_rsp_ready[1]),
    .host1_rsp_data     (host_rsp_data[1]),
    .host1_rsp_tag      (host_rsp_tag[1]),
    .host1_rsp_last     (host_rsp_last[1]),
    .host2_req_valid    (host_req_valid[2]),
    .host2_req_ready    (host_req_ready[2]),
    .host2_req_cmd      (host_req_cmd[2]),
    .host2_req_data     (host_req_data[2]),
    .host2_req_last     (host_req_last[2]),
    .host2_rsp_valid    (host_rsp_valid[2]),
    .host2_rsp_ready    (host_rsp_ready[2]),
    .host2_rsp_data     (host_rsp_data[2]),
    .host2_rsp_tag      (host_rsp_tag[2]),
    .host2_rsp_last     (host_rsp_last[2]),
    .host3_req_valid    (host_req_valid[3]),
    .host3_req_ready    (host_req_ready[3]),
    .host3_req_cmd      (host_req_cmd[3]),
    .host3_req_data     (host_req_data[3]),
    .host3_req_last     (host_req_last[3]),
    .host3_rsp_valid    (host_rsp_valid[3]),
    .host3_rsp_ready    (host_rsp_ready[3]),
    .host3_rsp_data     (host_rsp_data[3]),
    .host3_rsp_tag      (host_rsp_tag[3]),
    .host3_rsp_last     (host_rsp_last[3]),
    .dg0_cmd_valid      (dg_cmd_valid[0]),
    .dg0_cmd            (dg_cmd[0]),
    .dg0_cmd_credit     (dg_cmd_credit[0]),
    .dg0_wdata_valid    (dg_wdata_valid[0]),
    .dg0_wdata          (dg_wdata[0]),
    .dg0_rdata_valid    (dg_rdata_valid[0]),
    .dg0_rdata          (dg_rdata[0]),
    .dg0_rdata_tag      (dg_rdata_tag[0]),
    .dg0_rdata_credit   (dg_rdata_credit[0]),
    .dg0_link_ready     (dg_link_ready[0]),
    .dg0_die_ready      (dg_die_ready[0]),
    .dg1_cmd_valid      (dg_cmd_valid[1]),
    .dg1_cmd            (dg_cmd[1]),
    .dg1_cmd_credit     (dg_cmd_credit[1]),
    .dg1_wdata_valid    (dg_wdata_valid[1]),
    .dg1_wdata          (dg_wdata[1]),
    .dg1_rdata_valid    (dg_rdata_valid[1]),
    .dg1_rdata          (dg_rdata[1]),
    .dg1_rdata_tag      (dg_rdata_tag[1]),
    .dg1_rdata_credit   (dg_rdata_credit[1]),
    .dg1_link_ready     (dg_link_ready[1]),
    .dg1_die_ready      (dg_die_ready[1]),
    .dg2_cmd_valid      (dg_cmd_valid[2]),
    .dg2_cmd            (dg_cmd[2]),
    .dg2_cmd_credit     (dg_cmd_credit[2]),
    .dg2_wdata_valid    (dg_wdata_valid[2]),
    .dg2_wdata          (dg_wdata[2]),
    .dg2_rdata_valid    (dg_rdata_valid[2]),
    .dg2_rdata          (dg_rdata[2]),
    .dg2_rdata_tag      (dg_rdata_tag[2]),
    .dg2_rdata_credit   (dg_rdata_credit[2]),
    .dg2_link_ready     (dg_link_ready[2]),
    .dg2_die_ready      (dg_die_ready[2]),
    .dg3_cmd_valid      (dg_cmd_valid[3]),
    .dg3_cmd            (dg_cmd[3]),
    .dg3_cmd_credit     (dg_cmd_credit[3]),
    .dg3_wdata_valid    (dg_wdata_valid[3]),
    .dg3_wdata          (dg_wdata[3]),
    .dg3_rdata_valid    (dg_rdata_valid[3]),
    .dg3_rdata          (dg_rdata[3]),
    .dg3_rdata_tag      (dg_rdata_tag[3]),
    .dg3_rdata_credit   (dg_rdata_credit[3]),
    .dg3_link_ready     (dg_link_ready[3]),
    .dg3_die_ready      (dg_die_ready[3]),
    .ck_tsv_out0        (ck_tsv_out[0]),
    .ck_tsv_out1        (ck_tsv_out[1]),
    .ck_tsv_out2        (ck_tsv_out[2]),
    .ck_tsv_out3        (ck_tsv_out[3]),
    .pass_west          (pass_west),
    .pass_east          (pass_east),
    .ck_core            (ck_core),
    .scan_clk           (scan_clk),
    .rst_n              (rst_n),
    .rst_tsv_n          (rst_tsv_n),
    .rst_mgt_n          (rst_mgt_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Host ports and die groups
  // ==========================================================================

  for (genvar p = 0; p < PORTS; p++) begin : host
    host_agent #(.PORT(p)) agent (
      .ck_core   (ck_core),
      .req_valid (host_req_valid[p]),
      .req_ready (host_req_ready[p]),
      .req_cmd   (host_req_cmd[p]),
      .req_data  (host_req_data[p]),
      .req_last  (host_req_last[p]),
      .rsp_valid (host_rsp_valid[p]),
      .rsp_ready (host_rsp_ready[p]),
      .rsp_data  (host_rsp_data[p]),
      .rsp_tag   (host_rsp_tag[p]),
      .rsp_last  (host_rsp_last[p])
    );
  end

  for (genvar g = 0; g < GROUPS; g++) begin : die
    die_agent #(.GROUP(g)) agent (
      .ck_core      (ck_core),
      .ck_tsv_out   (ck_tsv_out[g]),
      .cmd_valid    (dg_cmd_valid[g]),
      .cmd          (dg_cmd[g]),
      .cmd_credit   (dg_cmd_credit[g]),
      .wdata_valid  (dg_wdata_valid[g]),
      .wdata        (dg_wdata[g]),
      .rdata_valid  (dg_rdata_valid[g]),
      .rdata        (dg_rdata[g]),
      .rdata_tag    (dg_rdata_tag[g]),
      .rdata_credit (dg_rdata_credit[g]),
      .link_ready   (dg_link_ready[g]),
      .die_ready    (dg_die_ready[g])
    );
  end

  // ==========================================================================
  // Clock and run settings
  // ==========================================================================

  string test_name;
  string vector_file;
  int    seed;

  initial begin
    real period;
    int  half_ps;
    initialize();
    period = 0.9412;
    void'($value$plusargs("period_ns=%f", period));
    period_ns = period;
    half_ps   = $rtoi(period * 500.0 + 0.5);
    edge_ns   = 2.0 * half_ps / 1000.0;
    origin_ns = half_ps / 1000.0;
    drive_ns  = edge_ns / 8.0;
    forever begin
      #(half_ps * 1ps) ck_core = 1;
      #(half_ps * 1ps) ck_core = 0;
    end
  end

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================

  logic [287:0] pass_history [4];
  int           pass_from = 1 << 30;
  int           pass_restart = -1;

  // After scan_mode falls the two registers take their first edge at edge 3,
  // so pass_east follows pass_west from edge 5, and at edge 4 it must not yet
  // show pass_west of edge 2.
  always @(posedge ck_core) begin : pass_through
    logic [287:0] seen;
    int           at;
    seen = pass_east;
    at   = edge_now();
    if (scan_mode) begin
      pass_from    = at + 2;
      pass_restart = at + 4;
    end else if (at - 3 >= pass_from && seen !== pass_history[(at - 3) % 4])
      fail($sformatf("pass_east %072h, expected pass_west of two cycles earlier %072h", seen,
                     pass_history[(at - 3) % 4]));
    else if (checking && at == pass_restart && seen === pass_history[(at - 3) % 4])
      fail("pass_east at edge 4 after scan_mode fell shows pass_west of edge 2, so the slice's clock ran before edge 3");
    #(drive_ns);
    for (int word = 0; word < 9; word++) pass_west[32*word +: 32] = $urandom();
    pass_history[at % 4] = pass_west;
    if (pass_from == 1 << 30) pass_from = at + 1;
  end

  // ==========================================================================
  // Outputs during resets and after scan
  // ==========================================================================

  int  rst_low;
  int  tsv_low;
  int  mgt_low;
  bit  hold_check;

  always @(posedge ck_core) begin : reset_outputs
    bit host_busy;
    bit die_busy;
    rst_low = rst_n     ? 0 : rst_low + 1;
    tsv_low = rst_tsv_n ? 0 : tsv_low + 1;
    mgt_low = rst_mgt_n ? 0 : mgt_low + 1;
    host_busy = 0;
    die_busy  = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (!host_req_ready[p]) ready_low_seen[p] = 1;
      if (rst_low >= 6 || mgt_low >= 6 || hold_check) host_busy |= host_req_ready[p];
      if (rst_low >= 6 || hold_check) host_busy |= host_rsp_valid[p];
    end
    for (int g = 0; g < GROUPS; g++) if (!dg_link_ready[g]) link_low_seen[g] = 1;
    // The link reset can rise at edge 6 of rst_tsv_n, which leaves the die
    // outputs working up to edge 8 (7.1).
    for (int g = 0; g < GROUPS; g++)
      if (rst_low >= 8 || tsv_low >= 9 || hold_check)
        die_busy |= dg_cmd_valid[g] | dg_wdata_valid[g] | dg_rdata_credit[g] | dg_link_ready[g];
    if (host_busy)
      fail($sformatf("host ready or response valid high during %s", hold_check ? "scan hold" : "a reset"));
    if (die_busy)
      fail($sformatf("die command, data, credit or link_ready high during %s", hold_check ? "scan hold" : "a reset"));
  end

  // ==========================================================================
  // Exact release of each reset
  // ==========================================================================

  // Edges are counted as the interface gives them: edge 1 is the first ck_core
  // edge after a pin change, and the pins are sampled before the slice's own
  // update at that edge. Divided clock edges are counted from the last rst_n.
  int  core_first = -1000;
  int  tsv_start  = -1;
  int  tsv_end    = -1;
  int  tsv_rise   = -1;
  int  mgt_start  = -1;
  int  mgt_end    = -1;
  int  mgt_fall   = -1;
  int  ready_due  = -1;
  bit  scan_before = 0;
  bit  first_release = 1;
  bit  early_allowed = 0;
  bit  link_was_up;
  bit  pins_seen  [3];
  int  release_checks;

  initial begin
    foreach (pins_seen[i]) pins_seen[i] = 0;
    link_was_up    = 0;
    release_checks = 0;
  end

  function automatic bit tsv_edge(int at);
    return at >= core_first + 5 && (at - core_first - 5) % 2 == 0;
  endfunction

  function automatic bit mgt_edge(int at);
    return at >= core_first + 7 && (at - core_first - 7) % 4 == 0;
  endfunction

  function automatic int next_tsv_edge(int at);
    while (!tsv_edge(at)) at++;
    return at;
  endfunction

  function automatic int next_mgt_edge(int at);
    while (!mgt_edge(at)) at++;
    return at;
  endfunction

  // Outputs are taken half a cycle before the edge, so that the order of
  // processes at the edge cannot matter.
  logic ready_before   [PORTS];
  logic link_before    [GROUPS];
  logic command_before [GROUPS];
  logic die_before     [GROUPS];
  int   config_before;
  bit   port0_late;
  bit   link_high_last;
  int   drain_commands;
  int   link_reset_edge;

  always @(negedge ck_core) begin
    foreach (ready_before[p]) ready_before[p] = host_req_ready[p];
    foreach (link_before[g]) link_before[g] = dg_link_ready[g];
    foreach (command_before[g]) command_before[g] = dg_cmd_valid[g];
    foreach (die_before[g]) die_before[g] = dg_die_ready[g];
    config_before = config_order.size();
  end

  always @(posedge ck_core) begin : release_rules
    int  at;
    bit  ready_high;
    bit  ready_low;
    bit  others_high;
    bit  link_high;
    bit  link_low;
    at = edge_now();
    ready_high  = 1;
    ready_low   = 1;
    others_high = 1;
    link_high   = 1;
    link_low    = 1;
    for (int p = 0; p < PORTS; p++) begin
      ready_high &= ready_before[p] === 1'b1;
      ready_low  &= ready_before[p] === 1'b0;
      if (p > 0) others_high &= ready_before[p] === 1'b1;
    end
    for (int g = 0; g < GROUPS; g++) begin
      link_high &= link_before[g] === 1'b1;
      link_low  &= link_before[g] === 1'b0;
    end

    // pin changes
    if (!rst_n) begin
      tsv_start = -1;
      mgt_start = -1;
      ready_due = -1;
    end else if (!pins_seen[0]) begin
      core_first    = at;
      ready_due     = at + (scan_before || first_release ? 18 : 17);
      early_allowed = first_release && !scan_before;
      scan_before   = 0;
      first_release = 0;
    end
    if (rst_n && !rst_tsv_n && pins_seen[1] && at > core_first + 30) begin
      tsv_start       = next_tsv_edge(at + 4);
      tsv_end         = -1;
      tsv_rise        = -1;
      link_was_up     = link_high_last;
      link_reset_edge = tsv_start - at + 1;
    end
    if (rst_n && rst_tsv_n && !pins_seen[1] && tsv_start >= 0) tsv_rise = at;
    if (rst_n && !rst_mgt_n && pins_seen[2] && at > core_first + 30) begin
      mgt_fall  = at;
      mgt_start = next_mgt_edge(at + 5);
      mgt_end   = -1;
    end
    if (rst_n && rst_mgt_n && !pins_seen[2] && mgt_start >= 0) begin
      mgt_end = next_mgt_edge(at + 3 > mgt_start + 8 ? at + 3 : mgt_start + 8);
      note($sformatf("rst_mgt_n: fall at edge %0d, rise at edge %0d, domain reset from edge %0d to %0d", mgt_fall,
                     at, mgt_start, mgt_end));
    end
    if (tsv_rise >= 0 && tsv_end < 0 && at >= tsv_rise) begin
      tsv_end = next_tsv_edge(tsv_rise + 3 > tsv_start + 4 ? tsv_rise + 3 : tsv_start + 4);
      note($sformatf("rst_tsv_n: rise at edge %0d, link reset from ck_tsv edge %0d to %0d", tsv_rise, tsv_start,
                     tsv_end));
    end
    pins_seen[0] = rst_n;
    pins_seen[1] = rst_tsv_n;
    pins_seen[2] = rst_mgt_n;
    link_high_last = link_high;

    // rst_n: first beat at edge 18, or 19 after a scan session
    // The output hold powers up unknown, so the first release may come
    // at either edge.
    if (checking && ready_due >= 0 && at == ready_due - 1 && !ready_low && !early_allowed)
      fail($sformatf("req_ready high at edge %0d after the rst_n pin rose, the first beat is due at edge %0d",
                     ready_due - core_first, ready_due - core_first + 1));
    if (checking && ready_due >= 0 && at == ready_due) begin
      release_checks++;
      if (!ready_high)
        fail($sformatf("req_ready not high at edge %0d after the rst_n pin rose", ready_due - core_first + 1));
      ready_due = -1;
    end

    // rst_tsv_n: link_ready high up to ck_tsv edge E + 2, low after it,
    // high after F + 2; a queued command may still leave before E + 2
    if (checking && tsv_start >= 0) begin
      if (at <= tsv_start + 2 && link_was_up && !link_high)
        fail($sformatf("link_ready low at edge %0d, before ck_tsv edge E + 2 (E = %0d)", at, tsv_start));
      if (at <= tsv_start + 2 && tsv_edge(at))
        foreach (command_before[g]) drain_commands += command_before[g] === 1'b1;
      if (at > tsv_start + 2 && (tsv_end < 0 || at <= tsv_end + 2) && !link_low)
        fail($sformatf("link_ready high at edge %0d, inside the link reset from ck_tsv edge %0d", at, tsv_start));
      if (tsv_end >= 0 && at == tsv_end + 3) begin
        release_checks++;
        if (!link_high)
          fail($sformatf("link_ready not high after ck_tsv edge F + 2 (F = %0d, E = %0d)", tsv_end, tsv_start));
        tsv_start = -1;
      end
    end

    // rst_mgt_n: req_ready low from edge 3, high after F + 1
    if (checking && mgt_start >= 0) begin
      if (at >= mgt_fall + 2 && (mgt_end < 0 || at <= mgt_end + 1) && !ready_low)
        fail($sformatf("req_ready high at edge %0d, inside rst_mgt_n (pin fell before edge %0d)", at, mgt_fall));
      if (mgt_end >= 0 && at == mgt_end + 2) begin
        release_checks++;

        // Two packets waiting in port 0's input registers leave no room
        // for a beat until the first of them moves on, one edge later.
        port0_late = config_before >= 2;
        if (port0_late) note("port 0 holds two waiting packets at edge F + 2 of rst_mgt_n");
        if (!(port0_late ? others_high : ready_high))
          fail($sformatf("req_ready not high after ck_mgt edge F + 1 (F = %0d, E = %0d)", mgt_end, mgt_start));
        if (!port0_late) mgt_start = -1;
      end
      // Behind an answer that the host holds back the waiting packets move
      // on only once it reaches the pins, so F + 3 is not checked then.
      if (mgt_end >= 0 && at == mgt_end + 3) begin
        if (ready_before[0] !== 1'b1 && !response_held)
          fail($sformatf("port 0 req_ready not high after edge F + 2 with two packets waiting (F = %0d)", mgt_end));
        mgt_start = -1;
      end
    end
  end

  // The forwarded clock shows the ck_tsv edges that the rules count.
  always @(posedge ck_core) begin : tsv_phase
    int at;
    at = edge_now();
    #(edge_ns / 4);
    if (checking && rst_n && pins_seen[0] && !scan_mode && !scan_hold && at >= core_first + 4
        && ck_tsv_out[0] !== tsv_edge(at))
      fail($sformatf("ck_tsv_out0 %s at edge %0d after the rst_n pin rose, the ck_tsv edges are edges 6, 8, 10 and on",
                     ck_tsv_out[0] ? "rose" : "did not rise", at - core_first + 1));
  end

  // ==========================================================================
  // Forwarded clocks across scan entry and exit
  // ==========================================================================

  // Every pulse of ck_tsv_out{g} is checked as it happens (5.5): one that
  // rises on a ck_core rising edge is high for exactly the ck_core high
  // phase, even when scan_mode rises during it, and in scan mode the pulses
  // are those of scan_clk. After scan_mode falls, ck_tsv_out{g} rises first
  // at edge 8 and then at every second edge until the rst_n pin rises
  // (7.2). The ck_mgt edges after the exit (10, 14 and on) reach no pin,
  // because every handshake output stays low until rst_n, which sets the
  // ck_mgt phase again, so they are not checked.
  localparam real TSV_PERIOD_MIN = 1.8824;

  real scan_clock_rise = -1.0;
  real scan_clock_fall = -1.0;
  int  scan_exit_edge  = -1;
  int  exit_rises      [GROUPS];
  bit  exit_failed     [GROUPS];
  int  exit_edges;
  int  cut_checks;

  initial begin
    foreach (exit_rises[g]) exit_rises[g] = 0;
    foreach (exit_failed[g]) exit_failed[g] = 0;
    exit_edges = 0;
    cut_checks = 0;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : forwarded_pulses
    real rise_time    = -1.0;
    bit  rose_on_core = 0;

    always @(posedge ck_tsv_out[g]) begin
      real offset;
      offset = since_edge();
      if (checking && !scan_mode && (offset > 0.001 || offset < -0.001))
        fail($sformatf("ck_tsv_out%0d rose %.3f ns after a ck_core rising edge", g, offset));
      if (checking && scan_mode && $realtime - scan_clock_rise > 0.0005)
        fail($sformatf("ck_tsv_out%0d rose in scan mode %.3f ns after the last scan_clk rising edge", g,
                       $realtime - scan_clock_rise));
      if (checking && rise_time >= 0.0 && $realtime - rise_time < TSV_PERIOD_MIN - 0.0005)
        fail($sformatf("ck_tsv_out%0d period of %.3f ns", g, $realtime - rise_time));
      rose_on_core = !scan_mode;
      rise_time    = $realtime;
    end

    always @(negedge ck_tsv_out[g]) begin
      real high;
      high = $realtime - rise_time;
      if (checking && rose_on_core && (high > edge_ns / 2 + 0.0005 || high < edge_ns / 2 - 0.0005))
        fail($sformatf("ck_tsv_out%0d high for %.3f ns, the ck_core high phase is %.3f ns (scan_mode %b)", g, high,
                       edge_ns / 2, scan_mode));
      if (checking && rose_on_core && scan_mode) cut_checks++;
      if (checking && !rose_on_core && $realtime - scan_clock_fall > 0.0005)
        fail($sformatf("ck_tsv_out%0d fell in scan mode %.3f ns after the last scan_clk falling edge", g,
                       $realtime - scan_clock_fall));
    end
  end

  // The first wrong edge of each group is reported, and the group's
  // further edges of that exit are not.
  always @(posedge ck_core) begin : scan_exit_phase
    int    exit_edge;
    int    since;
    bit    expect_high;
    string seen;
    exit_edge = scan_exit_edge;
    since     = edge_now() - exit_edge;
    #(edge_ns / 4);
    if (checking && exit_edge >= 0 && exit_edge == scan_exit_edge && since >= 1) begin
      expect_high = since >= 8 && since % 2 == 0;
      exit_edges++;
      for (int g = 0; g < GROUPS; g++) begin
        seen = ck_tsv_out[g] === 1'b1 ? "rose" : "did not rise";
        if (ck_tsv_out[g] !== expect_high && !exit_failed[g])
          fail($sformatf("ck_tsv_out%0d %s at edge %0d after scan_mode fell, the ck_tsv edges are edges 8, 10, 12 and on",
                         g, seen, since));
        if (ck_tsv_out[g] !== expect_high) exit_failed[g] = 1;
        if (ck_tsv_out[g] === 1'b1) exit_rises[g]++;
      end
    end
  end

  // ==========================================================================
  // Pin trace, +trace=first:last
  // ==========================================================================

  int trace_first = -1;
  int trace_last  = -1;

  initial begin
    string window;
    if ($value$plusargs("trace=%s", window)) void'($sscanf(window, "%d:%d", trace_first, trace_last));
  end

  always @(posedge ck_core) begin : trace
    int at;
    at = edge_now();
    if (at >= trace_first && at <= trace_last) begin
      $write("TRACE %0d pins %b%b%b tsv %b%b%b%b", at, rst_n, rst_tsv_n, rst_mgt_n, ck_tsv_out[0], ck_tsv_out[1],
             ck_tsv_out[2], ck_tsv_out[3]);
      for (int p = 0; p < PORTS; p++)
        $write(" | h%0d %b%b %b%b %02h", p, host_req_valid[p], host_req_ready[p], host_rsp_valid[p],
               host_rsp_ready[p], host_rsp_tag[p]);
      for (int g = 0; g < GROUPS; g++)
        $write(" | d%0d c%b%b w%b r%b%b l%b%b %04h", g, dg_cmd_valid[g], dg_cmd_credit[g], dg_wdata_valid[g],
               dg_rdata_valid[g], dg_rdata_credit[g], dg_link_ready[g], dg_die_ready[g], dg_cmd[g][63:48]);
      $write("\n");
    end
  end

  always @(posedge ck_core) begin : forwarded_clocks
    #(edge_ns / 4);
    if (checking && (ck_tsv_out[1] != ck_tsv_out[0] || ck_tsv_out[2] != ck_tsv_out[0] ||
                     ck_tsv_out[3] != ck_tsv_out[0]))
      fail("the four forwarded clocks are not in phase");
  end

  // ==========================================================================
  // Registered handshake outputs
  // ==========================================================================

  // req_ready and rsp_valid may change only at a ck_core edge, so a change
  // between edges means that they follow req_valid or rsp_ready of the cycle.
  int valid_rises;

  function automatic real since_edge();
    real offset;
    offset = $realtime - origin_ns;
    return offset - edge_ns * $floor(offset / edge_ns + 0.0005);
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : handshake
    always @(host_req_ready[p] or host_rsp_valid[p]) begin
      if (checking && !scan_hold && !hold_check && !scan_mode && since_edge() > 0.001)
        fail($sformatf("port %0d req_ready %b or rsp_valid %b changed %.3f ns after the ck_core edge", p,
                       host_req_ready[p], host_rsp_valid[p], since_edge()));
    end

    always @(posedge host_req_valid[p]) if (checking && !scan_hold) valid_rises++;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge ck_core);
  endtask

  function automatic bit all_ports_done();
    for (int p = 0; p < PORTS; p++) if (!port_done[p]) return 0;
    return 1;
  endfunction

  function automatic bit any_die_reset();
    for (int g = 0; g < GROUPS; g++) if (die_reset_busy[g] || die_reset_request[g]) return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================

  localparam int MAX_PHASES = 512;

  logic [RECORD_BITS-1:0] raw [MAX_RECORDS];
  int settings_of [MAX_PHASES];
  int event_of    [MAX_PHASES];
  int fall_of     [MAX_PHASES];
  int vector_phases;

  task automatic load_vectors();
    foreach (raw[n]) raw[n] = '0;
    foreach (settings_of[i]) settings_of[i] = -1;
    foreach (event_of[i]) event_of[i] = -1;
    foreach (fall_of[i]) fall_of[i] = -1;
    $readmemh(vector_file, raw);
    for (int n = 0; n < MAX_RECORDS; n++) begin
      logic [RECORD_BITS-1:0] word;
      word = raw[n];
      if (word[671:668] == 0) break;
      record_kind[n]   = int'(word[671:668]);
      record_phase[n]  = int'(word[667:660]);
      record_port[n]   = int'(word[659:656]);
      record_flags[n]  = int'(word[655:640]);
      record_gap[n]    = int'(word[639:624]);
      record_cmd[n]    = word[623:584];
      record_data0[n]  = word[583:456];
      record_data1[n]  = word[455:328];
      record_group[n]  = int'(word[327:320]);
      record_die[n]    = word[319:256];
      record_expect[n] = word[255:0];
      record_count     = n + 1;
      if (record_phase[n] > last_phase) last_phase = record_phase[n];
      case (record_kind[n])
        REQUEST:  port_records[record_port[n]].push_back(n);
        EVENT:    event_of[record_phase[n]] = n;
        SETTINGS: settings_of[record_phase[n]] = n;
        default:  fail($sformatf("record %0d has kind %0d", n, record_kind[n]));
      endcase
    end
    if (record_count == 0) fail($sformatf("no records in %s", vector_file));
    $display("NOTE: %0d records in %0d phases from %s", record_count, last_phase, vector_file);
  endtask

  // ==========================================================================
  // Resets and scan
  // ==========================================================================

  int worst_ready_cycles = -1;
  int worst_link_cycles  = -1;
  int worst_mgt_cycles   = -1;

  // Random point of a ck_core cycle, in the high or the low phase, at least
  // 20 ps from either edge
  function automatic real cycle_point(bit high_phase);
    real span;
    span = edge_ns / 2 - 0.04;
    return (high_phase ? 0.0 : edge_ns / 2) + 0.02 + span * $urandom_range(1000) / 1000.0;
  endfunction

  int scan_count = 0;

  // Sessions take turns at entry in either ck_core phase, with or without a
  // ck_tsv pulse in progress, and at exit in either phase.
  task automatic scan_session();
    bit    entry_high;
    bit    on_tsv;
    bit    exit_high;
    int    pulses;
    real   entry_point;
    real   exit_point;
    real   first_clock;
    string entry_edge;
    entry_high  = scan_count % 2;
    on_tsv      = (scan_count / 2) % 2 == 0;
    exit_high   = (scan_count / 3) % 2;
    pulses      = scan_count == 0 ? 24 : scan_count % 3 == 1 ? 2 : 2 + $urandom_range(10);
    first_clock = 2.0 + (scan_count % 2 ? $urandom_range(1000) / 1000.0 : 0.0);
    entry_point = cycle_point(entry_high);
    exit_point  = cycle_point(exit_high);

    // entry
    @(posedge ck_tsv_out[0]);
    if (!on_tsv) @(posedge ck_core);
    #(entry_point);
    scan_hold   = 1;
    scan_before = 1;
    host_abort  = 1;
    scan_mode   = 1;
    #(0.1ns);
    hold_check = 1;
    #(0.9ns);
    scan_en = 1;

    // shift
    #(first_clock - 1.0);
    repeat (pulses) begin
      scan_clock_rise = $realtime;
      scan_clk = 1;
      #(2ns);
      scan_clock_fall = $realtime;
      scan_clk = 0;
      scan_in  = $urandom();
      #(2ns);
    end
    scan_en = 0;
    #(1ns);

    // exit
    @(posedge ck_core);
    #(exit_point);
    scan_mode      = 0;
    scan_exit_edge = edge_now();
    foreach (exit_rises[g]) exit_rises[g] = 0;
    foreach (exit_failed[g]) exit_failed[g] = 0;
    exit_edges   = 0;
    recover_edge = edge_now();
    entry_edge   = on_tsv ? "a ck_tsv edge" : "a ck_core rising edge between ck_tsv edges";
    note($sformatf("scan session %0d: scan_mode rose %.3f ns after %s, %0d scan_clk edges from %.3f ns, fell %.3f ns after a ck_core rising edge",
                   scan_count, entry_point, entry_edge, pulses, first_clock, exit_point));
    note("scan_mode low again; outputs must stay low until the next rst_n sequence ends");
    scan_count++;
    cycles(40);
    @(posedge ck_core);
    #(edge_ns * 0.3);
  endtask

  // The exit pattern is checked up to the rise of the rst_n pin
  function automatic void end_scan_check();
    if (scan_exit_edge < 0) return;
    for (int g = 0; g < GROUPS; g++)
      if (exit_rises[g] < 8)
        fail($sformatf("ck_tsv_out%0d checked at only %0d rising edges after scan_mode fell", g, exit_rises[g]));
    note($sformatf("scan exit: ck_tsv_out checked at %0d edges, %0d rising edges from edge 8", exit_edges,
                   exit_rises[0]));
    scan_exit_edge = -1;
  endfunction

  // Wait until every port takes requests and every link is up again
  task automatic recover(int flags, int released, bit record);
    int  limit_ready;
    int  limit_link;
    bit  ready_done [PORTS];
    bit  link_done  [GROUPS];
    bit  want_ready;
    bit  want_link;
    int  at;
    int  remaining;
    int  first_access;
    want_ready  = (flags & (RESET_SLICE | SCAN_SESSION | RESET_MANAGEMENT)) != 0;
    want_link   = (flags & (RESET_SLICE | SCAN_SESSION | RESET_LINK)) != 0;
    limit_ready = (flags & (RESET_SLICE | SCAN_SESSION)) ? 24 : 16;
    limit_link  = (flags & (RESET_SLICE | SCAN_SESSION)) ? 24 : 12;
    first_access = 0;
    foreach (ready_done[p]) ready_done[p] = !want_ready;
    foreach (link_done[g]) link_done[g] = !want_link;
    remaining = 64;
    while (remaining > 0) begin
      @(posedge ck_core);
      at = edge_now() - released;
      remaining--;
      for (int p = 0; p < PORTS; p++) begin
        if (!ready_done[p] && ready_low_seen[p] && host_req_ready[p]) begin
          ready_done[p] = 1;
          if (host_req_valid[p]) first_access++;
          if (record && at > worst_ready_cycles && (flags & (RESET_SLICE | SCAN_SESSION))) worst_ready_cycles = at;
          if (record && at > worst_mgt_cycles && !(flags & (RESET_SLICE | SCAN_SESSION))) worst_mgt_cycles = at;
          if (at > limit_ready)
            fail($sformatf("port %0d ready again %0d cycles after the reset pin, limit %0d", p, at, limit_ready));
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (!link_done[g] && link_low_seen[g] && dg_link_ready[g]) begin
          link_done[g] = 1;
          if (record && at > worst_link_cycles) worst_link_cycles = at;
          if (at > limit_link)
            fail($sformatf("link_ready of group %0d high %0d cycles after the reset pin, limit %0d", g, at,
                           limit_link));
        end
      end
    end
    if (want_ready && record && first_access == 0)
      fail("no port had a request waiting when ready rose after the reset");
    for (int p = 0; p < PORTS; p++) begin
      if (!ready_done[p]) fail($sformatf("port %0d not ready 64 cycles after the reset pin", p));
      if (want_ready && !ready_low_seen[p]) fail($sformatf("port %0d kept ready high through the reset", p));
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (!link_done[g]) fail($sformatf("link_ready of group %0d low 64 cycles after the reset pin", g));
      if (want_link && !(flags & SCAN_SESSION) && link_low_best[g] < 2)
        fail($sformatf("link_ready of group %0d low at %0d die edges only, the reset needs two", g,
                       link_low_best[g]));
    end
  endtask

  task automatic reset_event(int number);
    int  flags;
    int  reference;
    int  delay;
    int  length;
    int  count;
    int  waited;
    int  released;
    string what;
    flags     = record_flags[number];
    length    = int'(record_cmd[number][15:0]);
    reference = int'(record_cmd[number][19:16]);
    delay     = int'(record_cmd[number][35:20]);
    cycles(delay);

    // reference transfer
    case (reference)
      FROM_CONFIG_TAKEN:  count = config_taken_count;
      FROM_CONFIG_OFFER:  count = config_offer_count;
      FROM_DIE_READ_DATA: count = die_data_count;
      FROM_WRITE_TAKEN:   count = write_taken_count;
      default:           count = 0;
    endcase
    waited = 0;
    while (reference != FROM_START && waited < 800) begin
      if (reference == FROM_CONFIG_TAKEN && config_taken_count != count) break;
      if (reference == FROM_CONFIG_OFFER && config_offer_count != count) break;
      if (reference == FROM_DIE_READ_DATA && die_data_count != count) break;
      if (reference == FROM_WRITE_TAKEN && write_taken_count != count) break;
      @(posedge ck_core);
      waited++;
    end
    if (waited >= 800) fail($sformatf("phase %0d: the reset's reference transfer never came", current_phase));
    cycles(record_gap[number]);
    #(edge_ns * 0.3);

    // assert
    what = "";
    if (flags & RESET_SLICE)     what = {what, " rst_n"};
    if (flags & RESET_LINK) what = {what, " rst_tsv_n"};
    if (flags & RESET_MANAGEMENT) what = {what, " rst_mgt_n"};
    if (flags & SCAN_SESSION)    what = {what, " scan"};
    if (flags >> DIE_RESET_SHIFT) what = {what, $sformatf(" die side of groups %04b", (flags >> DIE_RESET_SHIFT) & 15)};
    note($sformatf("phase %0d:%s for %0d cycles, %0d cycles after the reference", current_phase, what, length,
                   record_gap[number]));
    for (int p = 0; p < PORTS; p++) ready_low_seen[p] = 0;
    for (int g = 0; g < GROUPS; g++) link_low_best[g] = 0;
    for (int g = 0; g < GROUPS; g++) link_low_seen[g] = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if ((flags >> (DIE_RESET_SHIFT + g)) & 1) begin
        die_reset_length[g]  = int'(record_data0[number][15:0]);
        die_reset_request[g] = 1;
      end
    end
    if (flags & SCAN_SESSION) scan_session();
    if (flags & (RESET_SLICE | SCAN_SESSION)) begin
      host_abort = 1;
      rst_n = 0;
    end
    if (flags & RESET_LINK) rst_tsv_n = 0;
    if (flags & RESET_MANAGEMENT) begin
      rst_mgt_n = 0;
      mgt_fall_count++;
      mgt_fall_edge = edge_now();
      fall_of[current_phase] = mgt_fall_edge;
    end
    if (flags & (RESET_SLICE | SCAN_SESSION | RESET_LINK | RESET_MANAGEMENT)) begin
      #(length * edge_ns);
      end_scan_check();
      rst_n     = 1;
      rst_tsv_n = 1;
      rst_mgt_n = 1;
      released  = edge_now() + 1;
      if (flags & (RESET_SLICE | SCAN_SESSION)) begin
        flush();
        host_abort   = 0;
        hold_check   = 0;
        scan_hold    = 0;
        recover_edge = released;
      end
      recover(flags, released, 1);
    end
    while (any_die_reset()) @(posedge ck_core);
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  int phase_start;

  int hold_mask;
  int hold_start;
  int hold_length;
  int hold_waiting;

  task automatic apply_settings(int phase);
    int           number;
    logic [63:0]  word;
    logic [127:0] more;
    number = settings_of[phase];
    word   = number >= 0 ? record_data0[number][63:0] : 64'h0000_0000_2000_0002;
    more   = number >= 0 ? record_data0[number] : '0;
    hold_mask      = int'(more[67:64]);
    credit_at_fall = more[68];
    hold_start     = int'(more[87:72]);
    hold_length    = int'(more[103:88]);
    credit_budget  = int'(more[111:104]);
    hold_waiting   = int'(more[119:112]);
    die_latency      = int'(word[7:0]);
    die_jitter       = int'(word[15:8]);
    die_shuffle      = word[16];
    die_credit_limit = word[31:24] == 0 ? 32 : int'(word[31:24]);
    ready_mode       = int'(word[39:32]);
    die_withhold     = int'(word[47:40]);
  endtask

  task automatic measure(int number);
    int    start;
    int    length;
    int    figure;
    real   gbps;
    real   stated;
    string name;
    start  = record_gap[number];
    length = int'(record_cmd[number][15:0]);
    figure = int'(record_cmd[number][23:16]);
    cycles(start);
    #(drive_ns);
    measured_beats = 0;
    measure_flags  = record_flags[number];
    measuring      = 1;
    cycles(length);
    #(drive_ns);
    measuring = 0;
    if (all_ports_done() && pending_count() == 0)
      fail("the measurement window outlasted the traffic");
    gbps = measured_beats * 128.0 / (length * period_ns);

    // bandwidth of the interface document, section 8.2; random traffic has none
    stated = 0.0;
    case (figure)
      1:       begin name = "write_gbps"; stated = 544.0; end
      2:       begin name = "read_gbps"; stated = 544.0; end
      3:       begin name = "group_gbps"; stated = 136.0; end
      4:       begin name = "mixed_gbps"; stated = 544.0; end
      5:       name = "random_gbps";
      default: name = "gbps";
    endcase
    $display("NOTE: %0d beats in %0d cycles", measured_beats, length);
    $display("FIGURE %s %.1f", name, gbps);
    if (gbps < 0.99 * stated)
      fail($sformatf("%s %.1f, the interface gives %.1f", name, gbps, stated));
  endtask

  task automatic drain(int limit);
    int still;
    int waited;
    int tolerated;
    int previous;
    waited = 0;
    still  = 0;
    previous = -1;
    while ((pending_count() > 0 || any_die_reset()) && waited < limit && still < 400) begin
      @(posedge ck_core);
      waited++;
      still  = pending_count() == previous ? still + 1 : 0;
      previous = pending_count();
    end
    if (pending_count() == 0) return;

    // Writes sent while the die side was going down may be lost (5.4).
    tolerated = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        foreach (expected[p][g][i]) begin
          int number;
          number = expected[p][g][i];
          if (opcode_of(number) == OP_WRITE && die_down_count[g] > 0 && tolerated < 2 * die_down_count[g]) begin
            note($sformatf("%s never reached group %0d, which reset its side", describe(number), g));
            tolerated++;
          end else
            fail($sformatf("%s never reached group %0d", describe(number), g));
        end
        expected[p][g].delete();
      end
      for (int t = 0; t < 64; t++) begin
        if (outstanding[p][t] >= 0) begin
          fail($sformatf("%s never answered on port %0d", describe(outstanding[p][t]), p));
          outstanding[p][t] = -1;
        end
      end
    end
  endtask

  task automatic check_throttle(int number);
    int group;
    int window;
    int share;
    int starts [$];
    int bursts;
    int span;
    real percent;
    real high;
    group  = record_port[number];
    window = record_gap[number];
    share  = int'(record_cmd[number][15:0]);
    if (window == 0 || share == 0) begin
      fail("throttle phase without its window and share");
      return;
    end
    foreach (command_edges[group][i])
      if (i > 0 && command_edges[group][i] - command_edges[group][i - 1] > 24) starts.push_back(i);
    if (starts.size() < 3) begin
      fail($sformatf("throttle of group %0d shows %0d window starts, three needed", group, starts.size()));
      return;
    end
    bursts  = starts[starts.size() - 1] - starts[0];
    span    = command_edges[group][starts[starts.size() - 1]] - command_edges[group][starts[0]];
    percent = 100.0 * bursts / (span / 2.0);
    high    = 100.0 * (share + 4) / (2.0 * window);
    $display("NOTE: group %0d took %0d bursts in %0d cycles over %0d windows", group, bursts, span,
             starts.size() - 1);
    $display("FIGURE throttle_share_pct %.2f", percent);
    if (percent < 100.0 * share / (2.0 * window) - 0.5 || percent > high + 0.1)
      fail($sformatf("group %0d share %.2f%%, expected %.2f%% to %.2f%%", group, percent,
                     100.0 * share / (2.0 * window), high));
  endtask

  task automatic check_minimum_share(int number);
    int group;
    int last;
    group = record_port[number];
    if (mark_answer_edge < 0) begin
      fail("the configuration packet behind the minimum share was never answered");
      return;
    end
    last = command_edges[group].size() > 0 ? command_edges[group][command_edges[group].size() - 1] : -1;
    $display("FIGURE minshare_answer_cycles %0d", mark_answer_edge - phase_start);
    note($sformatf("group %0d took its last burst %0d cycles after the share was raised", group,
                   last - mark_answer_edge));
    if (last - mark_answer_edge > 120)
      fail($sformatf("group %0d still slow %0d cycles after the share was raised", group, last - mark_answer_edge));
  endtask

  // A packet behind two reads to a throttled group is answered in the next
  // window (6.3), here while ports 1 to 3 keep that group busy. The bound
  // holds two windows and the answer's path, and the group must still take
  // bursts after it, or the other ports did not compete.
  task automatic check_contended(int number);
    int group;
    int window;
    int share;
    int packet;
    int waited;
    int limit;
    int later;
    group  = record_port[number];
    window = 4 * record_gap[number];
    share  = int'(record_cmd[number][15:0]);
    packet = -1;
    for (int n = 0; n < record_count; n++)
      if (record_kind[n] == REQUEST && record_phase[n] == current_phase && has(n, MARK)) packet = n;
    if (packet < 0 || !accepted[packet] || mark_answer_edge < 0) begin
      fail($sformatf("the configuration packet behind group %0d was never answered", group));
      return;
    end
    waited = mark_answer_edge - accept_edge[packet];
    limit  = 2 * window + 40;
    later  = 0;
    foreach (command_edges[group][i]) if (command_edges[group][i] > accept_edge[packet] + limit) later++;
    $display("FIGURE contended_answer_cycles %0d", waited);
    note($sformatf("group %0d took %0d bursts after the bound of %0d cycles", group, later, limit));
    if (waited > limit)
      fail($sformatf("port 0 answered the packet behind group %0d %0d cycles after taking it, limit %0d", group,
                     waited, limit));
    if (later < share)
      fail($sformatf("group %0d took only %0d bursts after the bound, so ports 1 to 3 did not compete", group,
                     later));
  endtask

  // The same requests after rst_n give the same transfers on the same edges,
  // because rst_n clears every register and fixes the divider phase to the
  // pin's rise (7.1). Later replays are compared with the first, and each
  // must lose reads to a link reset so that LINK_ABORT answers are compared.
  string replay_first [$];
  bit    replay_kept = 0;
  int    replay_aborts;

  function automatic void check_replay();
    int aborts;
    int differ;
    int size;
    replay_on = 0;
    replay_log.sort();
    aborts = code_count[LINK_ABORT] - replay_aborts;
    if (aborts == 0) fail($sformatf("phase %0d: no read of the replay was answered with LINK_ABORT", current_phase));
    if (!replay_kept) begin
      replay_first = replay_log;
      replay_kept  = 1;
      note($sformatf("phase %0d: %0d transfers at the pins, %0d LINK_ABORT answers, kept for the replay",
                     current_phase, replay_log.size(), aborts));
      return;
    end
    differ = 0;
    size   = replay_log.size() > replay_first.size() ? replay_log.size() : replay_first.size();
    for (int i = 0; i < size; i++) begin
      string seen;
      string kept;
      seen = i < replay_log.size() ? replay_log[i] : "nothing";
      kept = i < replay_first.size() ? replay_first[i] : "nothing";
      if (seen == kept) continue;
      if (differ < 4)
        fail($sformatf("phase %0d after rst_n: %s where the first replay had %s", current_phase, seen, kept));
      differ++;
    end
    note($sformatf("phase %0d: %0d transfers at the pins, %0d LINK_ABORT answers, %0d differ from the first replay",
                   current_phase, replay_log.size(), aborts, differ));
  endfunction

  // Withhold command credits of some groups for a window of the phase
  task automatic hold_credits();
    int waiting;
    cycles(hold_start);
    for (int g = 0; g < GROUPS; g++) begin
      credit_hold[g]   = (hold_mask >> g) & 1;
      hold_granted[g]  = 0;
      hold_commands[g] = 0;
    end
    cycles(hold_length);
    for (int g = 0; g < GROUPS; g++) begin
      if (!credit_hold[g]) continue;
      waiting = 0;
      for (int p = 0; p < PORTS; p++) waiting += expected[p][g].size();
      note($sformatf("group %0d hold ends: %0d credits granted, %0d commands taken, %0d unused, %0d waiting", g,
                     hold_granted[g], hold_commands[g], die_unused[g], waiting));
      if (hold_commands[g] > hold_granted[g] && link_down_count[g] > 0 && credit_budget > 0)
        fail($sformatf("group %0d took %0d commands against %0d credits granted after the link came up", g,
                       hold_commands[g], hold_granted[g]));
      if (hold_waiting > 0 && (waiting != hold_waiting || die_unused[g] != 0))
        fail($sformatf("group %0d credit hold: %0d commands waiting and %0d credits unused, the case needs %0d and 0", g,
                       waiting, die_unused[g], hold_waiting));
      watch_commands[g] = hold_waiting > 0 ? waiting : 0;
      credit_hold[g]    = 0;
    end
  endtask

  task automatic run_phase(int phase);
    int number;
    int limit;
    int waited;
    int discards;
    apply_settings(phase);
    for (int g = 0; g < GROUPS; g++) begin
      command_edges[g].delete();
      discarded_reads[g] = 0;
      fall_pulses[g]     = 0;
    end
    mark_answer_edge = -1;
    @(posedge ck_core);
    #(drive_ns / 2);
    phase_start   = edge_now();
    current_phase = phase;
    number = settings_of[phase];
    if (number >= 0 && (record_flags[number] & REPLAY)) begin
      replay_log.delete();
      replay_origin = phase_start;
      replay_aborts = code_count[LINK_ABORT];
      replay_on     = 1;
    end
    if (number >= 0 && (record_flags[number] & (MEASURE_WRITE | MEASURE_READ)))
      fork
        measure(number);
      join_none
    if (hold_mask != 0)
      fork
        hold_credits();
      join_none
    if (event_of[phase] >= 0) reset_event(event_of[phase]);
    cycles(2);
    waited = 0;
    while (!all_ports_done() && waited < 20000) begin
      @(posedge ck_core);
      waited++;
    end
    if (waited >= 20000) fail($sformatf("phase %0d: the ports never issued all requests", phase));
    limit = (number >= 0 && record_data0[number][63:48] != 0) ? int'(record_data0[number][63:48]) : 1500;
    drain(limit);
    if (measuring) wait (!measuring);
    if (number >= 0 && (record_flags[number] & THROTTLE)) check_throttle(number);
    if (number >= 0 && (record_flags[number] & MINSHARE)) check_minimum_share(number);
    if (number >= 0 && (record_flags[number] & CONTENDED)) check_contended(number);
    if (number >= 0 && (record_flags[number] & REPLAY)) check_replay();
    for (int g = 0; g < GROUPS; g++)
      if (credit_hold[g]) fail($sformatf("phase %0d ended inside its credit hold", phase));

    // the die buffer held reads when the link went down
    discards = 0;
    for (int g = 0; g < GROUPS; g++) discards += discarded_reads[g];
    if (number >= 0 && (record_flags[number] & DISCARD_CHECK)) begin
      note($sformatf("phase %0d: the die models discarded %0d unperformed reads", phase, discards));
      if (discards == 0) fail($sformatf("phase %0d: no read sat in a die buffer when the link went down", phase));
    end

    // every die granted a credit in the first cycle of link_ready low
    if (number >= 0 && (record_flags[number] & PULSE_CHECK))
      for (int g = 0; g < GROUPS; g++)
        if (fall_pulses[g] == 0) fail($sformatf("phase %0d: group %0d never saw link_ready fall", phase, g));
  endtask

  // Outcome of each swept packet against the edge of rst_mgt_n, counted
  // from the edge that took the packet (negative: the pin fell first)
  task automatic report_sweep();
    localparam int SPAN = 64;
    bit    aborted  [SPAN];
    bit    finished [SPAN];
    string text;
    int    abort_offsets;
    int    done_offsets;
    int    first;
    int    last;
    foreach (aborted[i]) begin
      aborted[i]  = 0;
      finished[i] = 0;
    end
    first = SPAN;
    last  = -1;
    for (int n = 0; n < record_count; n++) begin
      int offset;
      if (record_kind[n] != REQUEST || !has(n, SWEEP) || fall_of[record_phase[n]] < 0 || !accepted[n]) continue;
      offset = fall_of[record_phase[n]] - accept_edge[n] + SPAN / 2;
      if (offset < 0 || offset >= SPAN) continue;
      if (offset < first) first = offset;
      if (offset > last) last = offset;
      if (answer_code[n] == ABORT) aborted[offset] = 1;
      if (answer_code[n] == CFG_OK) finished[offset] = 1;
    end
    if (last < 0) return;
    abort_offsets = 0;
    done_offsets  = 0;
    text = "";
    for (int i = first; i <= last; i++) begin
      abort_offsets += aborted[i];
      done_offsets  += finished[i];
      if (aborted[i] || finished[i])
        text = {text, $sformatf(" %0d:%s%s", i - SPAN / 2, aborted[i] ? "A" : "", finished[i] ? "C" : "")};
    end
    $display("NOTE: rst_mgt_n edge minus the edge that took the packet, A for ABORT, C for CFG_OK:%s", text);
    $display("NOTE: %0d offsets gave ABORT and %0d gave CFG_OK", abort_offsets, done_offsets);
    $display("FIGURE abort_offsets %0d", abort_offsets);
    if (abort_offsets == 0)
      fail($sformatf("no rst_mgt_n from %0d to %0d cycles after a packet was taken cut it with ABORT",
                     first - SPAN / 2, last - SPAN / 2));
  endtask

  // ==========================================================================
  // Configuration packet waiting through rst_mgt_n
  // ==========================================================================

  // Two back-to-back writes to MAP0[5] and MAP0[6] on port 0. The first is
  // taken from 40 edges before edge 1 of rst_mgt_n to edge 2, or offered
  // at edge 3, with the domain reset at each of edges 6 to 9. A check phase
  // reads both entries back and writes their reset values again.
  localparam int WAIT_FIRST   = -2;
  localparam int WAIT_LAST    = 40;
  localparam int WAIT_STEPS   = 4 * (WAIT_LAST - WAIT_FIRST + 1);
  localparam int WAIT_GAP     = 4;
  localparam int WAIT_ADDRESS = 12'h105;
  localparam int WAIT_DATA    = 8'h25;
  localparam int OP_RESERVED  = 3;

  int wait_phase  [WAIT_STEPS];
  int wait_packet [WAIT_STEPS][2];
  int wait_read   [WAIT_STEPS][2];

  function automatic logic [39:0] config_command(int tag, bit write, int address);
    return {4'(OP_CONFIG), 8'(tag), write, 15'd0, 12'(address)};
  endfunction

  // reset value of MAP{p}[i] (3.3)
  function automatic int map_reset(int address);
    int index;
    index = (address - 12'h100) % 64;
    return ((index % GROUPS) << 6) | index;
  endfunction

  function automatic int add_record(int kind, int phase, int port, int flags, int gap, logic [39:0] cmd,
                                    logic [127:0] data, logic [255:0] outcome);
    int number;
    number = record_count;
    if (number >= MAX_RECORDS || phase >= MAX_PHASES) begin
      fail($sformatf("no room for record %0d of phase %0d", number, phase));
      return 0;
    end
    record_kind[number]   = kind;
    record_phase[number]  = phase;
    record_port[number]   = port;
    record_flags[number]  = flags;
    record_gap[number]    = gap;
    record_cmd[number]    = cmd;
    record_data0[number]  = data;
    record_data1[number]  = '0;
    record_group[number]  = 0;
    record_die[number]    = '0;
    record_expect[number] = outcome;
    record_count++;
    if (phase > last_phase) last_phase = phase;
    if (kind == REQUEST) port_records[port].push_back(number);
    if (kind == EVENT) event_of[phase] = number;
    return number;
  endfunction

  function automatic int add_config(int phase, int tag, bit write, int address, int data, int gap, int flags);
    return add_record(REQUEST, phase, 0, RESPONSE | flags, gap, config_command(tag, write, address), 128'(data),
                      {128'd0, 8'(CFG_OK), 88'd0, 32'(data)});
  endfunction

  function automatic void add_waiting_sweep();
    int phase;
    int delay;
    phase = last_phase + 1;
    for (int i = 0; i < 2; i++)
      void'(add_config(phase, 3 + i, 1, WAIT_ADDRESS + i, map_reset(WAIT_ADDRESS + i), 0, 0));
    for (int step = 0; step < WAIT_STEPS; step++) begin
      phase++;
      wait_phase[step] = phase;
      wait_packet[step][0] = add_config(phase, 1, 1, WAIT_ADDRESS, WAIT_DATA, WAIT_GAP, SWEEP);
      wait_packet[step][1] = add_config(phase, 2, 1, WAIT_ADDRESS + 1, WAIT_DATA, 0, SWEEP);

      // The first packet is taken at edge WAIT_GAP + 1 of the phase and the
      // pin falls after edge delay. Port 1 offers a request at edge 6 of the
      // reset, so that one waits when req_ready rises.
      delay = WAIT_FIRST + step / 4 + WAIT_GAP;
      void'(add_record(EVENT, phase, 0, RESET_MANAGEMENT, 0, 40'((delay << 20) | (FROM_START << 16) | 4), '0, '0));
      void'(add_record(REQUEST, phase, 1, RESPONSE, delay + 5, {4'(OP_RESERVED), 8'd1, 28'd0}, '0,
                       {128'd0, 8'(ERROR), 120'd0}));
      phase++;
      for (int i = 0; i < 2; i++)
        wait_read[step][i] = add_config(phase, 3 + i, 0, WAIT_ADDRESS + i, 0, 0, VALUE_FREE);
      for (int i = 0; i < 2; i++)
        void'(add_config(phase, 5 + i, 1, WAIT_ADDRESS + i, map_reset(WAIT_ADDRESS + i), 0, 0));
    end
  endfunction

  task automatic run_waiting_sweep();
    int delay;

    // both entries at their reset values
    run_phase(wait_phase[0] - 1);

    for (int step = 0; step < WAIT_STEPS; step++) begin
      // the domain reset rises at edge 6 + step % 4 of rst_mgt_n
      delay = int'(record_cmd[event_of[wait_phase[step]]][35:20]);
      @(posedge ck_core);
      while (!mgt_edge(edge_now() + 1 + delay + 6 + step % 4)) @(posedge ck_core);
      run_phase(wait_phase[step]);
      run_phase(wait_phase[step] + 1);
    end
  endtask

  // Each packet is answered once, CFG_OK exactly when its entry was
  // written; the host agent holds every ABORT to abort_allowed.
  function automatic void check_waiting_sweep();
    int    aborted [2];
    int    held    [2];
    int    edge1;
    int    offset;
    int    number;
    int    value;
    int    expected_value;
    string where;
    string reason;
    foreach (aborted[i]) begin
      aborted[i] = 0;
      held[i]    = 0;
    end
    for (int step = 0; step < WAIT_STEPS; step++) begin
      edge1  = fall_of[wait_phase[step]] + 1;
      offset = WAIT_FIRST + step / 4;
      where  = $sformatf("waiting packet case, offset %0d, domain reset at edge %0d", offset, 6 + step % 4);
      if (fall_of[wait_phase[step]] < 0) begin
        fail($sformatf("%s: no rst_mgt_n", where));
        continue;
      end

      // alignment of the case
      if (!mgt_edge(edge1 + 5 + step % 4))
        fail($sformatf("%s: the ck_mgt edges are not where the case needs them", where));
      if (offset >= -1 && accept_edge[wait_packet[step][0]] != edge1 - offset)
        fail($sformatf("%s: first packet taken at edge %0d of rst_mgt_n", where,
                       accept_edge[wait_packet[step][0]] - edge1 + 1));
      if (offset >= 0 && accept_edge[wait_packet[step][1]] != edge1 - offset + 1)
        fail($sformatf("%s: second packet taken at edge %0d of rst_mgt_n", where,
                       accept_edge[wait_packet[step][1]] - edge1 + 1));

      for (int i = 0; i < 2; i++) begin
        number = wait_packet[step][i];
        if (!answered[number] || answer_code[number] < 0) begin
          fail($sformatf("%s: %s never answered", where, describe(number)));
          continue;
        end
        if (answer_code[number] == ABORT) aborted[i]++;
        else if (answer_code[number] != CFG_OK)
          fail($sformatf("%s: %s answered with code %02h", where, describe(number), answer_code[number]));
        if (!abort_allowed(number, edge1, reason)) held[i]++;

        // CFG_OK exactly when the entry was written
        value          = int'(answer_value[wait_read[step][i]]);
        expected_value = answer_code[number] == CFG_OK ? WAIT_DATA : map_reset(WAIT_ADDRESS + i);
        if (!answered[wait_read[step][i]])
          fail($sformatf("%s: the read back of %03h was never answered", where, WAIT_ADDRESS + i));
        else if (value != expected_value)
          fail($sformatf("%s: %03h reads %02h after %s was answered %s, expected %02h", where, WAIT_ADDRESS + i,
                         value, describe(number), answer_code[number] == ABORT ? "ABORT" : "CFG_OK",
                         expected_value));
      end
    end
    note($sformatf("waiting packet case: %0d steps, ABORT for the first packet %0d and the second %0d", WAIT_STEPS,
                   aborted[0], aborted[1]));
    note($sformatf("waiting packet case: the first packet waited through the reset %0d times and the second %0d",
                   held[0], held[1]));
    if (held[0] == 0 || held[1] == 0)
      fail("waiting packet case: a packet never waited through the reset");
  endfunction

  // ==========================================================================
  // Configuration packets behind an answer held back through rst_mgt_n
  // ==========================================================================

  // Port 0 holds rsp_ready low and sends a request with the reserved opcode
  // 7, answered ERROR, then one to three configuration packets. The answer
  // of the first packet waits behind the ERROR beat, so the packets behind
  // it wait in the input registers until that answer reaches the pins. With
  // three packets an ID read follows, which must wait for room. The first
  // packet is due from edge 3 of the pin back to 79 edges before edge 1,
  // and rsp_ready rises at edge F + 2 of the release table or, with the
  // first packet 30 edges ahead, at edge 2, 3 or 6 of the pin. A check
  // phase reads every written register back and writes its reset value
  // again.
  //
  // In the steps behind read data, port 0 first reads from group 1 and
  // sends the ERROR request once the read data wait on its pins, so that
  // the ERROR beat queues behind them. Two or three packets follow. Port 0
  // then takes the two read beats and holds rsp_ready low again, which
  // leaves the ERROR beat on the pins with the first packet's answer behind
  // it, and the second packet must wait in the input registers. The first
  // read beat is taken at edges -19 to 2 of the pin. Four steps have no
  // rst_mgt_n and release rsp_ready 12 edges after the read beats, with an
  // ID read waiting for room.
  localparam int HELD_NEAR     = 8;
  localparam int HELD_CASES    = HELD_NEAR + 4;
  localparam int HELD_ALONE    = 3 * HELD_CASES;
  localparam int BEHIND_NEAR   = 7;
  localparam int BEHIND_FREE   = 4;
  localparam int HELD_STEPS    = HELD_ALONE + 2 * BEHIND_NEAR + BEHIND_FREE;
  localparam int HELD_GAP      = 4;
  localparam int HELD_OPCODE   = 7;
  localparam int HELD_FAR      = 30;
  localparam int HELD_LONG     = 80;
  localparam int HELD_FINISHED = 24;   // edges, twice the answer time of an idle port 0
  localparam int ID_VALUE      = 32'h5842_0110;
  localparam int WINDOW_RESET  = 256;
  localparam int SHARE_RESET   = 16'hFFFF;

  localparam int HELD_OFFSETS [HELD_NEAR] = '{-2, -1, 0, 1, 2, 3, 4, 8};
  localparam int HELD_RISES   [3]         = '{2, 3, 6};

  // read ahead of the ERROR request, and the edges of the phase at which
  // port 0 takes its beats
  localparam int BEHIND_BANK   = 1;
  localparam int BEHIND_GROUP  = 1;
  localparam int BEHIND_TAG    = 20;
  localparam int BEHIND_WAIT   = 32;
  localparam int BEHIND_PASS   = HELD_GAP + BEHIND_WAIT + 20;
  localparam int BEHIND_PAUSE  = 12;

  localparam int BEHIND_EDGES [BEHIND_NEAR] = '{-19, -7, -2, -1, 0, 1, 2};

  // registers in the order of variant 0, with the value written to each
  localparam int HELD_ADDRESS [4] = '{12'h000, 12'h002, 12'h107, 12'h004};
  localparam int HELD_DATA    [4] = '{0, 100, 8'h25, 16'h0300};

  int held_phase    [HELD_STEPS];
  int held_count    [HELD_STEPS];
  int held_offset   [HELD_STEPS];
  int held_rise     [HELD_STEPS];
  int held_mgt      [HELD_STEPS];
  int held_variant  [HELD_STEPS];
  int held_released [HELD_STEPS];
  int held_blocker  [HELD_STEPS];
  int held_packet   [HELD_STEPS][4];
  int held_read     [HELD_STEPS][3];
  int held_ahead    [HELD_STEPS];
  bit held_reset    [HELD_STEPS];
  int held_pass     [HELD_STEPS];

  function automatic int held_slot(int step, int position);
    return (held_variant[step] + position) % 4;
  endfunction

  // value after rst_mgt_n, which keeps the mapping tables (7.1)
  function automatic int held_reset_value(int slot);
    case (HELD_ADDRESS[slot])
      12'h002: return WINDOW_RESET;
      12'h004: return SHARE_RESET;
      default: return map_reset(HELD_ADDRESS[slot]);
    endcase
  endfunction

  function automatic bit held_cleared(int slot);
    return HELD_ADDRESS[slot] == 12'h002 || HELD_ADDRESS[slot] == 12'h004;
  endfunction

  function automatic string held_where(int step);
    string rise;
    rise = held_rise[step] == 0 ? "edge F + 2" : $sformatf("edge %0d of the pin", held_rise[step]);
    if (held_ahead[step] >= 0 && !held_reset[step])
      return $sformatf("held answer case behind read data, packets %0d, variant %0d, no rst_mgt_n", held_count[step],
                       held_variant[step]);
    if (held_ahead[step] >= 0)
      return $sformatf("held answer case behind read data, packets %0d, read beats taken from edge %0d of rst_mgt_n, rsp_ready high at %s",
                       held_count[step], 1 - held_offset[step], rise);
    return $sformatf("held answer case, packets %0d, first due at edge %0d of rst_mgt_n, rsp_ready high at %s",
                     held_count[step], 1 - held_offset[step], rise);
  endfunction

  // One read of group 1 on port 0, at a location that no run writes
  function automatic int add_behind_read(int phase, int step);
    logic [21:0]  location;
    logic [255:0] burst;
    int           number;
    location = {2'd0, 4'(step), 2'b11, 14'h2A5A};
    burst    = memory_init(BEHIND_GROUP, 6'(BEHIND_BANK), location);
    number   = add_record(REQUEST, phase, 0, STEER | RESPONSE | TWO_BEAT, HELD_GAP,
                          {4'(OP_READ), 8'(BEHIND_TAG), 6'(BEHIND_BANK), location}, '0, burst);
    record_group[number] = BEHIND_GROUP;
    record_die[number]   = {4'(OP_READ), 2'd0, 6'(BEHIND_TAG), 6'(BEHIND_BANK), location, 24'd0};
    return number;
  endfunction

  // Edge of the phase after which the pin falls. Behind read data,
  // held_offset is 1 minus the edge of the pin that takes the first read
  // beat.
  function automatic int held_delay(int step);
    if (held_ahead[step] >= 0) return BEHIND_PASS + held_offset[step] - 1;
    return held_offset[step] + HELD_GAP + 1;
  endfunction

  function automatic void add_held_sweep();
    int phase;
    int step;
    int delay;
    int slot;
    bit write;

    // cases
    step = 0;
    for (int count = 1; count <= 3; count++) begin
      for (int i = 0; i < HELD_CASES; i++) begin
        held_count[step]   = count;
        held_offset[step]  = i < HELD_NEAR ? HELD_OFFSETS[i] : i == HELD_NEAR ? HELD_LONG : HELD_FAR;
        held_rise[step]    = i <= HELD_NEAR ? 0 : HELD_RISES[i - HELD_NEAR - 1];
        held_mgt[step]     = (i + 2 * count) % 4;
        held_variant[step] = i == HELD_NEAR ? (count == 1 ? 1 : 0) : (i + count) % 4;
        held_reset[step]   = 1;
        step++;
      end
    end

    // Behind read data with rst_mgt_n the second packet writes WINDOW
    // (variant 0) or SHARE0 (variant 2), which the reset clears, so a
    // hand-over before the reset shows in the read back.
    for (int i = 0; i < 2 * BEHIND_NEAR + BEHIND_FREE; i++) begin
      held_count[step]   = i < BEHIND_NEAR ? 2 : 3;
      held_reset[step]   = i < 2 * BEHIND_NEAR;
      held_offset[step]  = held_reset[step] ? 1 - BEHIND_EDGES[i % BEHIND_NEAR] : 0;
      held_rise[step]    = i < BEHIND_NEAR || !held_reset[step] ? 0 : HELD_RISES[i % 3];
      held_mgt[step]     = i % 4;
      held_variant[step] = held_reset[step] ? 2 * ((i + i / BEHIND_NEAR) % 2) : i % 4;
      step++;
    end

    // mapping entry at its reset value
    phase = last_phase + 1;
    void'(add_config(phase, 8, 1, HELD_ADDRESS[2], map_reset(HELD_ADDRESS[2]), 0, 0));

    for (step = 0; step < HELD_STEPS; step++) begin
      phase++;
      held_phase[step] = phase;
      held_ahead[step] = -1;
      held_pass[step]  = -1;
      foreach (held_packet[step][i]) held_packet[step][i] = -1;
      foreach (held_read[step][i]) held_read[step][i] = -1;

      // The ERROR request is taken at edge HELD_GAP + 1 of the phase and the
      // first packet one edge later. Port 1 offers a request at edge 6 of
      // the reset, so that one waits when req_ready rises. Behind read data
      // everything moves BEHIND_WAIT + 1 edges later.
      if (step >= HELD_ALONE) held_ahead[step] = add_behind_read(phase, step);
      held_blocker[step] = add_record(REQUEST, phase, 0, RESPONSE, step >= HELD_ALONE ? BEHIND_WAIT : HELD_GAP,
                                      {4'(HELD_OPCODE), 8'd8, 28'd0}, '0, {128'd0, 8'(ERROR), 120'd0});
      for (int i = 0; i < held_count[step]; i++) begin
        slot  = held_slot(step, i);
        write = HELD_ADDRESS[slot] != 12'h000;
        held_packet[step][i] = add_config(phase, 9 + i, write, HELD_ADDRESS[slot],
                                          write ? HELD_DATA[slot] : ID_VALUE, 0, 0);
      end
      if (held_count[step] == 3) held_packet[step][3] = add_config(phase, 12, 0, 12'h000, ID_VALUE, 0, 0);
      delay = held_delay(step);
      if (held_reset[step]) begin
        void'(add_record(EVENT, phase, 0, RESET_MANAGEMENT, 0, 40'((delay << 20) | (FROM_START << 16) | 4), '0,
                         '0));
        void'(add_record(REQUEST, phase, 1, RESPONSE, delay + 5, {4'(HELD_OPCODE), 8'd1, 28'd0}, '0,
                         {128'd0, 8'(ERROR), 120'd0}));
      end

      // read back and restore
      phase++;
      for (int i = 0; i < held_count[step]; i++) begin
        slot = held_slot(step, i);
        if (HELD_ADDRESS[slot] == 12'h000) continue;
        held_read[step][i] = add_config(phase, 13 + i, 0, HELD_ADDRESS[slot], 0, 0, VALUE_FREE);
        void'(add_config(phase, 16 + i, 1, HELD_ADDRESS[slot], held_reset_value(slot), 0, 0));
      end
    end
  endfunction

  // rsp_ready of port 0 rises at edge F + 2, or at the given edge of the pin
  task automatic release_responses(int falls, int rise);
    wait (mgt_fall_count > falls || !response_held);
    if (!response_held) return;
    if (rise > 0) begin
      response_release = mgt_fall_edge + rise;
      return;
    end
    wait ((mgt_fall == mgt_fall_edge + 1 && mgt_end >= 0) || !response_held);
    if (response_held) response_release = mgt_end + 2;
  endtask

  // Port 0 takes the two read beats from the given edge of the phase and
  // then holds rsp_ready low again
  task automatic pass_read_beats(int step);
    wait (current_phase == held_phase[step]);
    response_pass_from = phase_start + BEHIND_PASS;
    response_pass      = 2;
    held_pass[step]    = response_pass_from;
    if (!held_reset[step]) response_release = response_pass_from + BEHIND_PAUSE;
  endtask

  task automatic run_held_sweep();
    int delay;
    run_phase(held_phase[0] - 1);
    for (int step = 0; step < HELD_STEPS; step++) begin
      // the domain reset rises at edge 6 + held_mgt of rst_mgt_n
      delay = held_delay(step);
      @(posedge ck_core);
      while (!mgt_edge(edge_now() + 1 + delay + 6 + held_mgt[step])) @(posedge ck_core);
      response_held    = 1;
      response_release = 1 << 30;
      if (held_reset[step])
        fork
          release_responses(mgt_fall_count, held_rise[step]);
        join_none
      if (held_ahead[step] >= 0)
        fork
          pass_read_beats(step);
        join_none
      run_phase(held_phase[step]);
      held_released[step] = response_release;
      response_held      = 0;
      response_pass      = 0;
      response_pass_from = 1 << 30;
      run_phase(held_phase[step] + 1);
    end
  endtask

  // Each packet is handed to the configuration unit at handover_edge. One
  // handed over by edge 2 of the pin is answered CFG_OK and performed before
  // the domain reset, or answered ABORT and not performed. Every later one
  // waits in the input registers, is performed after the reset and is
  // answered CFG_OK. The reset then sets WINDOW and SHARE0 and keeps MAP0[7].
  // Without rst_mgt_n every packet is answered CFG_OK and performed.
  function automatic void check_held_sweep();
    int    edge1;
    int    number;
    int    handover;
    int    slot;
    int    value;
    int    expected_value;
    int    performed_early;
    int    performed_late;
    int    behind;
    int    aborted;
    int    pass;
    int    taken_due;
    int    first_answer;
    bit    early;
    string where;
    string outcome;
    performed_early = 0;
    performed_late  = 0;
    behind          = 0;
    aborted         = 0;
    for (int step = 0; step < HELD_STEPS; step++) begin
      edge1 = held_reset[step] ? fall_of[held_phase[step]] + 1 : 1 << 30;
      where = held_where(step);
      if (edge1 <= 0) begin
        fail($sformatf("%s: no rst_mgt_n", where));
        continue;
      end

      // alignment of the case
      if (held_reset[step] && !mgt_edge(edge1 + 5 + held_mgt[step]))
        fail($sformatf("%s: the ck_mgt edges are not where the case needs them", where));
      if (held_ahead[step] < 0 && accept_edge[held_blocker[step]] != edge1 - held_offset[step] - 1)
        fail($sformatf("%s: the ERROR request taken at edge %0d of rst_mgt_n", where,
                       accept_edge[held_blocker[step]] - edge1 + 1));
      if (held_ahead[step] < 0 && held_offset[step] >= -1 && accept_edge[held_packet[step][0]] != edge1 - held_offset[step])
        fail($sformatf("%s: first packet taken at edge %0d of rst_mgt_n", where,
                       accept_edge[held_packet[step][0]] - edge1 + 1));
      // behind read data the two read beats go first
      taken_due = held_released[step];
      if (held_ahead[step] >= 0 && taken_due < held_pass[step] + 2)
        taken_due = (taken_due < held_pass[step] ? taken_due : held_pass[step]) + 2;
      if (answer_edge[held_blocker[step]] != taken_due)
        fail($sformatf("%s: the ERROR beat taken at edge %0d, due at edge %0d with rsp_ready high from edge %0d", where,
                       answer_edge[held_blocker[step]], taken_due, held_released[step]));

      // Behind read data the ERROR beat must reach the pins at the edge
      // after the second read beat was taken, with the first packet's
      // answer still behind it.
      if (held_ahead[step] >= 0) begin
        pass         = held_pass[step];
        first_answer = shown_edge[held_packet[step][0]];
        if (shown_edge[held_ahead[step]] < 0 || shown_edge[held_ahead[step]] >= accept_edge[held_blocker[step]])
          fail($sformatf("%s: the read data were not on the pins when port 0 took the ERROR request", where));
        if (held_reset[step] && pass - edge1 + 1 != 1 - held_offset[step])
          fail($sformatf("%s: the first read beat taken at edge %0d of rst_mgt_n", where, pass - edge1 + 1));
        if (held_released[step] > pass + 2 && shown_edge[held_blocker[step]] != pass + 2)
          fail($sformatf("%s: the ERROR beat reached the pins at edge %0d, due two edges after the first read beat was taken at edge %0d",
                         where, shown_edge[held_blocker[step]], pass));
        if (first_answer >= 0 && first_answer <= shown_edge[held_blocker[step]])
          fail($sformatf("%s: the first packet's answer reached the pins at edge %0d, not behind the ERROR beat", where,
                         first_answer));
        if (held_count[step] == 3 && first_answer >= 0 && accept_edge[held_packet[step][3]] < first_answer)
          fail($sformatf("%s: port 0 took the ID read at edge %0d, before the first packet's answer reached the pins at edge %0d",
                         where, accept_edge[held_packet[step][3]], first_answer));
      end

      for (int i = 0; i < held_count[step]; i++) begin
        number = held_packet[step][i];
        slot   = held_slot(step, i);
        if (!answered[number] || answer_code[number] < 0) begin
          fail($sformatf("%s: %s never answered", where, describe(number)));
          continue;
        end

        // An ERROR request is not a configuration packet, so the first
        // packet does not wait for the ERROR beat behind the read data (7.1).
        handover = held_ahead[step] >= 0 && i == 0 ? accept_edge[number] + 1 : handover_edge(number);
        early    = handover >= 0 && handover <= edge1 + 1;
        outcome  = answer_code[number] == ABORT ? "ABORT" : answer_code[number] == CFG_OK ? "CFG_OK" : "another code";
        if (handover < 0)
          fail($sformatf("%s: the answer ahead of %s never reached the pins", where, describe(number)));
        else if (!held_reset[step] && answer_code[number] != CFG_OK)
          fail($sformatf("%s: %s answered %s without a reset", where, describe(number), outcome));
        else if (!early && answer_code[number] != CFG_OK)
          fail($sformatf("%s: %s waited in the input registers through the reset and was answered %s", where,
                         describe(number), outcome));
        else if (early && handover < edge1 - HELD_FINISHED && answer_code[number] != CFG_OK)
          fail($sformatf("%s: %s was handed over %0d edges before the pin fell and answered %s", where,
                         describe(number), edge1 - handover, outcome));
        if (!held_reset[step]) ;
        else if (answer_code[number] == ABORT) aborted++;
        else if (early) performed_early++;
        else performed_late++;
        if (held_reset[step] && !early && handover > accept_edge[number] + 1) behind++;

        // register after the reset
        if (held_read[step][i] < 0) continue;
        if (answer_code[number] == CFG_OK && (!held_reset[step] || !early || !held_cleared(slot)))
          expected_value = HELD_DATA[slot];
        else
          expected_value = held_reset_value(slot);
        value = int'(answer_value[held_read[step][i]]);
        if (!answered[held_read[step][i]])
          fail($sformatf("%s: the read back of %03h was never answered", where, HELD_ADDRESS[slot]));
        else if (value != expected_value && held_reset[step])
          fail($sformatf("%s: %03h reads %0d, expected %0d after %s was answered %s with its hand-over due at edge %0d of rst_mgt_n",
                         where, HELD_ADDRESS[slot], value, expected_value, describe(number), outcome,
                         handover - edge1 + 1));
        else if (value != expected_value)
          fail($sformatf("%s: %03h reads %0d, expected %0d after %s was answered %s", where, HELD_ADDRESS[slot], value,
                         expected_value, describe(number), outcome));
      end
    end
    note($sformatf("held answer case: %0d steps, %0d packets performed before the reset, %0d after it, %0d ABORT",
                   HELD_STEPS, performed_early, performed_late, aborted));
    $display("FIGURE held_waiting_packets %0d", behind);
    if (behind == 0) fail("held answer case: no packet waited through the reset behind an answer held back");
    if (performed_early == 0) fail("held answer case: no packet was performed before the reset");
  endfunction

  // ==========================================================================
  // Long rst_tsv_n in mid-traffic
  // ==========================================================================

  // Writes of every port to every group, cut by a 12-cycle rst_tsv_n with
  // the link reset at edge 5 of the pin in the first phase and at edge 6
  // in the second. The mapping is the reset one, as the run writes none.
  localparam int LINK_STEPS = 2;
  localparam int LINK_DELAY = 12;

  int link_phase [LINK_STEPS];

  function automatic void add_link_resets();
    int           phase;
    int           number;
    int           bank;
    logic [21:0]  location;
    logic [255:0] burst;
    phase = last_phase;
    for (int step = 0; step < LINK_STEPS; step++) begin
      phase++;
      link_phase[step] = phase;
      for (int n = 0; n < 16; n++) begin
        for (int port = 0; port < PORTS; port++) begin
          bank     = (n + port) % 16;
          location = {2'(port), 4'(step), 2'b11, 14'(n)};
          burst    = ~memory_init(bank % GROUPS, 6'(bank), location);
          number   = add_record(REQUEST, phase, port, STEER, 0, {4'(OP_WRITE), 8'(n), 6'(bank), location},
                                burst[127:0], '0);
          record_data1[number] = burst[255:128];
          record_group[number] = bank % GROUPS;
          record_die[number]   = {4'(OP_WRITE), 2'(port), 6'(n), 6'(bank), location, 24'd0};
        end
      end
      void'(add_record(EVENT, phase, 0, RESET_LINK, 0, 40'((LINK_DELAY << 20) | (FROM_START << 16) | 12), '0, '0));
    end
  endfunction

  task automatic run_link_resets();
    for (int step = 0; step < LINK_STEPS; step++) begin
      @(posedge ck_core);
      while (!tsv_edge(edge_now() + 1 + LINK_DELAY + 5 + step)) @(posedge ck_core);
      drain_commands  = 0;
      link_reset_edge = -1;
      run_phase(link_phase[step]);
      note($sformatf("phase %0d: link reset at edge %0d of rst_tsv_n, %0d commands left before ck_tsv edge E + 2",
                     link_phase[step], link_reset_edge, drain_commands));
      if (link_reset_edge != 5 + step)
        fail($sformatf("phase %0d: link reset at edge %0d of rst_tsv_n, the case needs edge %0d", link_phase[step],
                       link_reset_edge, 5 + step));
      if (drain_commands == 0)
        fail($sformatf("phase %0d: no queued command left between the rst_tsv_n pin and ck_tsv edge E + 2",
                       link_phase[step]));
    end
  endtask

  // ==========================================================================
  // Link state in STATUS
  // ==========================================================================

  // Link state of each group at every ck_tsv edge, from the pins (5.4)
  int link_change_edge  [GROUPS][$];
  bit link_change_state [GROUPS][$];
  bit link_state        [GROUPS];

  initial foreach (link_state[g]) link_state[g] = 0;

  always @(posedge ck_core) begin : link_history
    int at;
    bit up;
    at = edge_now();
    if (checking && !scan_mode && !scan_hold && tsv_edge(at)) begin
      for (int g = 0; g < GROUPS; g++) begin
        up = link_before[g] === 1'b1 && die_before[g] === 1'b1;
        if (up != link_state[g]) begin
          link_state[g] = up;
          link_change_edge[g].push_back(at);
          link_change_state[g].push_back(up);
        end
      end
    end
  end

  function automatic bit link_at(int group, int at);
    bit state;
    state = 0;
    foreach (link_change_edge[group][i]) if (link_change_edge[group][i] <= at) state = link_change_state[group][i];
    return state;
  endfunction

  // A STATUS read on port 0 against a die-side reset of one group, with the
  // drop of die_ready moved one ck_core cycle a step. The read is offered at
  // the same ck_mgt phase in every step. A link change at ck_tsv edge A must
  // show in an answer that the configuration unit registers at ck_mgt edge M
  // exactly when M >= A + 3.
  localparam int STATUS_STEPS   = 24;
  localparam int STATUS_GAP     = 16;
  localparam int STATUS_LENGTH  = 4;
  localparam int STATUS_ADDRESS = 12'h001;

  int status_phase [STATUS_STEPS];
  int status_read  [STATUS_STEPS];

  function automatic void add_status_sweep();
    int phase;
    int group;
    phase = last_phase;
    for (int step = 0; step < STATUS_STEPS; step++) begin
      phase++;
      group = step % GROUPS;
      status_phase[step] = phase;
      status_read[step]  = add_config(phase, 1, 0, STATUS_ADDRESS, 0, STATUS_GAP, VALUE_FREE);
      void'(add_record(EVENT, phase, 0, 1 << (DIE_RESET_SHIFT + group), 0,
                       40'((step << 20) | (FROM_START << 16) | STATUS_LENGTH), 128'(STATUS_LENGTH), '0));
    end
  endfunction

  task automatic run_status_sweep();
    for (int step = 0; step < STATUS_STEPS; step++) begin
      @(posedge ck_core);
      while (!mgt_edge(edge_now() + 1)) @(posedge ck_core);
      run_phase(status_phase[step]);
    end
  endtask

  // The configuration unit's answer is taken by port 0 on the B edge after
  // its ck_mgt edge (3.5 of the specification), and an idle port launches it
  // within that ck_mgt period. M is therefore the last ck_mgt edge at least
  // two edges before the host takes the answer.
  function automatic void check_status_sweep();
    localparam int SPAN = 16;
    int    seen   [SPAN];
    int    hidden [SPAN];
    int    delays [$];
    int    number;
    int    answer;
    int    group;
    int    change;
    int    offset;
    int    lag;
    bit    shown;
    bit    expect_up;
    bit    status_up;
    string text;
    foreach (seen[i]) begin
      seen[i]   = 0;
      hidden[i] = 0;
    end
    for (int step = 0; step < STATUS_STEPS; step++) begin
      number = status_read[step];
      group  = step % GROUPS;
      if (!answered[number] || answer_code[number] != CFG_OK) begin
        fail($sformatf("status sweep step %0d: %s not answered CFG_OK", step, describe(number)));
        continue;
      end
      delays.push_back(answer_edge[number] - accept_edge[number]);
      answer = answer_edge[number] - 2;
      while (!mgt_edge(answer)) answer--;

      // every group's bit against the rule
      for (int g = 0; g < GROUPS; g++) begin
        expect_up = link_at(g, answer - 3);
        status_up = answer_value[number][4 + g];
        if (status_up !== expect_up)
          fail($sformatf("status sweep step %0d: STATUS %08h of ck_mgt edge %0d shows group %0d link %0d, the rule gives %0d",
                         step, answer_value[number], answer, g, status_up, expect_up));
      end

      // offset of the last change of the swept group up to M
      change = -1;
      foreach (link_change_edge[group][i]) if (link_change_edge[group][i] <= answer) change = i;
      if (change < 0) continue;
      offset = answer - link_change_edge[group][change];
      if (offset >= SPAN) continue;
      shown = answer_value[number][4 + group] == link_change_state[group][change];
      if (shown) seen[offset]++;
      else hidden[offset]++;
    end

    // first offset that shows the change
    lag  = -1;
    text = "";
    for (int i = 0; i < SPAN; i++) begin
      if (seen[i] > 0 && lag < 0) lag = i;
      if (seen[i] > 0 || hidden[i] > 0) text = {text, $sformatf(" %0d:%0d/%0d", i, seen[i], hidden[i])};
    end
    $display("NOTE: M minus the edge of the last link change, reads that show it / do not:%s", text);
    if (delays.size() > 0)
      note($sformatf("status sweep: STATUS answered %0d to %0d edges after the packet was taken", delays.min()[0],
                     delays.max()[0]));
    if (lag < 0 || lag < 2 || hidden[lag - 2] == 0)
      fail("status sweep: the offsets do not straddle the first edge that shows a link change");
    for (int i = lag + 1; i < SPAN; i++)
      if (hidden[i] > 0) fail($sformatf("status sweep: a change %0d edges before M not shown, %0d showed it", i, lag));
    $display("FIGURE status_link_lag_cycles %0d", lag);
  endfunction

  // ==========================================================================
  // Further scan sessions
  // ==========================================================================

  // Each session is followed by rst_n for 4 cycles, with a request of port 1
  // offered during the session, so that one waits when req_ready rises. An
  // ID read on port 0 follows in a phase of its own.
  localparam int SCAN_EXTRA = 5;
  localparam int SCAN_DELAY = 2;
  localparam int SCAN_OFFER = 8;

  int scan_phase [SCAN_EXTRA];

  function automatic void add_scan_sessions();
    int phase;
    phase = last_phase;
    for (int i = 0; i < SCAN_EXTRA; i++) begin
      phase++;
      scan_phase[i] = phase;
      void'(add_record(EVENT, phase, 0, SCAN_SESSION, 0, 40'((SCAN_DELAY << 20) | (FROM_START << 16) | 4), '0, '0));
      void'(add_record(REQUEST, phase, 1, RESPONSE, SCAN_OFFER, {4'(HELD_OPCODE), 8'(30 + i), 28'd0}, '0,
                       {128'd0, 8'(ERROR), 120'd0}));
      phase++;
      void'(add_config(phase, 30 + i, 0, 12'h000, ID_VALUE, 0, 0));
    end
  endfunction

  task automatic run_scan_sessions();
    for (int i = 0; i < SCAN_EXTRA; i++) begin
      run_phase(scan_phase[i]);
      run_phase(scan_phase[i] + 1);
    end
  endtask

  function automatic void check_scan_sessions();
    note($sformatf("%0d scan sessions, %0d ck_tsv_out pulses in progress at scan entry checked whole", scan_count,
                   cut_checks));
    if (scan_count != SCAN_EXTRA + 1)
      fail($sformatf("%0d scan sessions ran, %0d planned", scan_count, SCAN_EXTRA + 1));
    if (cut_checks == 0) fail("no scan entry came during a ck_tsv_out pulse");
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    int limit;
    limit = 60000;
    void'($value$plusargs("max_cycles=%d", limit));
    #1;
    #(limit * edge_ns);
    fail($sformatf("watchdog: no verdict after %0d cycles, phase %0d", limit, current_phase));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : sequencer
    int released;
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) vector_file = $sformatf("tb/vectors/%s_%0d.hex", test_name, seed);
    else vector_file = $sformatf("tb/vectors/%s.hex", test_name);
    void'($urandom(seed));
    hold_check  = 0;
    valid_rises = 0;
    rst_low     = 0;
    tsv_low     = 0;
    mgt_low     = 0;
    #1;
    load_vectors();
    vector_phases = last_phase;
    if (test_name == "reset_mgt") add_waiting_sweep();
    if (test_name == "reset_mgt") add_held_sweep();
    if (test_name == "reset_tsv") add_link_resets();
    if (test_name == "link") add_status_sweep();
    if (test_name == "scan") add_scan_sessions();

    // reset from whatever state the slice starts in
    cycles(10);
    #(edge_ns * 0.3);
    rst_n     = 1;
    rst_tsv_n = 1;
    rst_mgt_n = 1;
    released  = edge_now() + 1;
    flush();
    recover_edge = released;
    checking     = 1;
    for (int p = 0; p < PORTS; p++) ready_low_seen[p] = 1;
    for (int g = 0; g < GROUPS; g++) link_low_best[g] = 2;
    for (int g = 0; g < GROUPS; g++) link_low_seen[g] = 1;
    recover(RESET_SLICE, released, 0);

    for (int phase = 1; phase <= vector_phases; phase++) run_phase(phase);
    if (test_name == "reset_mgt") run_waiting_sweep();
    if (test_name == "reset_mgt") run_held_sweep();
    if (test_name == "reset_tsv") run_link_resets();
    if (test_name == "link") run_status_sweep();
    if (test_name == "scan") run_scan_sessions();

    // idle, then every group's die must hold all read credits again
    current_phase = last_phase + 1;
    cycles(160);
    for (int g = 0; g < GROUPS; g++)
      if (die_read_credits[g] != READ_CREDITS)
        fail($sformatf("group %0d die holds %0d read credits at rest, expected %0d", g, die_read_credits[g],
                       READ_CREDITS));
    if (pending_count() != 0) fail("requests still pending at the end");
    report_sweep();
    if (test_name == "reset_mgt") check_waiting_sweep();
    if (test_name == "reset_mgt") check_held_sweep();
    if (test_name == "link") check_status_sweep();
    if (test_name == "scan") check_scan_sessions();
    note($sformatf("%0d reset releases checked to the edge", release_checks));
    note($sformatf("req_ready and rsp_valid steady between edges through %0d req_valid rises", valid_rises));
    if (config_depth_worst > 1)
      note($sformatf("port 0 held up to %0d configuration packets taken and not answered", config_depth_worst));

    if (request_latency_worst >= 0) $display("FIGURE request_latency_cycles %0d", request_latency_worst);
    if (read_latency_worst >= 0) $display("FIGURE read_latency_cycles %0d", read_latency_worst);
    if (worst_ready_cycles >= 0) $display("FIGURE reset_ready_cycles %0d", worst_ready_cycles);
    if (worst_link_cycles >= 0) $display("FIGURE reset_link_cycles %0d", worst_link_cycles);
    if (worst_mgt_cycles >= 0) $display("FIGURE reset_mgt_ready_cycles %0d", worst_mgt_cycles);
    $display("NOTE: answers: data %0d, CFG_OK %0d, ERROR %0d, ABORT %0d, LINK_ABORT %0d, BAD_ADDRESS %0d",
             code_count[0], code_count[CFG_OK], code_count[ERROR], code_count[ABORT], code_count[LINK_ABORT],
             code_count[BAD_ADDRESS]);
    $display("NOTE: %s ran %0d cycles with %0d errors", test_name, edge_now(), errors);
    if (errors > 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
