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

  always @(posedge ck_core) begin : pass_through
    logic [287:0] seen;
    int           at;
    seen = pass_east;
    at   = edge_now();
    if (scan_mode || scan_hold) pass_from = at + 4;
    else if (at - 3 >= pass_from && seen !== pass_history[(at - 3) % 4])
      fail($sformatf("pass_east %072h, expected pass_west of two cycles earlier %072h", seen,
                     pass_history[(at - 3) % 4]));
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
  int   config_before;
  bit   port0_late;
  bit   link_high_last;
  int   drain_commands;
  int   link_reset_edge;

  always @(negedge ck_core) begin
    foreach (ready_before[p]) ready_before[p] = host_req_ready[p];
    foreach (link_before[g]) link_before[g] = dg_link_ready[g];
    foreach (command_before[g]) command_before[g] = dg_cmd_valid[g];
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
      if (mgt_end >= 0 && at == mgt_end + 3) begin
        if (ready_before[0] !== 1'b1)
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

  task automatic scan_session();
    scan_hold   = 1;
    scan_before = 1;
    host_abort = 1;
    #(1ns);
    scan_mode = 1;
    #(0.1ns);
    hold_check = 1;
    #(2ns);
    scan_en = 1;
    repeat (24) begin
      #(2ns);
      scan_in  = $urandom();
      scan_clk = 1;
      #(2ns);
      scan_clk = 0;
    end
    #(1ns);
    scan_en = 0;
    #(1ns);
    scan_mode = 0;
    recover_edge = edge_now();
    note("scan_mode low again; outputs must stay low until the next rst_n sequence ends");
    cycles(40);
    @(posedge ck_core);
    #(edge_ns * 0.3);
  endtask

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
    case (figure)
      1:       name = "write_gbps";
      2:       name = "read_gbps";
      3:       name = "group_gbps";
      4:       name = "mixed_gbps";
      5:       name = "random_gbps";
      default: name = "gbps";
    endcase
    $display("NOTE: %0d beats in %0d cycles", measured_beats, length);
    $display("FIGURE %s %.1f", name, gbps);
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
    if (test_name == "reset_tsv") add_link_resets();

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
    if (test_name == "reset_tsv") run_link_resets();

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
