// ============================================================================
// xbar_tb_pkg.sv : records and scoreboard state of the testbench
// ============================================================================

`timescale 1ns/1ps

package xbar_tb_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int PORTS        = 4;
  localparam int GROUPS       = 4;
  localparam int RECORD_BITS  = 672;
  localparam int MAX_RECORDS  = 4096;
  localparam int READ_CREDITS = 64;

  localparam int OP_READ   = 1;
  localparam int OP_WRITE  = 2;
  localparam int OP_CONFIG = 15;

  localparam int CFG_OK      = 8'h01;
  localparam int ERROR       = 8'h02;
  localparam int ABORT       = 8'h03;
  localparam int LINK_ABORT  = 8'h04;
  localparam int BAD_ADDRESS = 8'h05;

  // record kinds
  localparam int REQUEST  = 1;
  localparam int EVENT    = 2;
  localparam int SETTINGS = 3;

  // request flags
  localparam int FRAME_BAD0    = 1 << 0;
  localparam int FRAME_BAD1    = 1 << 1;
  localparam int STEER         = 1 << 2;
  localparam int RESPONSE      = 1 << 3;
  localparam int TWO_BEAT      = 1 << 4;
  localparam int VALUE_FREE    = 1 << 5;
  localparam int VALUE_RANGE   = 1 << 6;
  localparam int ALIGN_A       = 1 << 7;
  localparam int ALIGN_B       = 1 << 8;
  localparam int PROBE         = 1 << 9;
  localparam int LOST_READ     = 1 << 10;
  localparam int ABORT_OK      = 1 << 11;
  localparam int MARK          = 1 << 12;
  localparam int LIVE_CHECK    = 1 << 13;
  localparam int HELD          = 1 << 14;
  localparam int SWEEP         = 1 << 15;

  // event flags and references
  localparam int RESET_SLICE      = 1 << 0;
  localparam int RESET_LINK       = 1 << 1;
  localparam int RESET_MANAGEMENT = 1 << 2;
  localparam int SCAN_SESSION     = 1 << 3;
  localparam int DIE_RESET_SHIFT  = 8;

  localparam int FROM_START         = 0;
  localparam int FROM_CONFIG_TAKEN  = 1;
  localparam int FROM_DIE_READ_DATA = 2;
  localparam int FROM_WRITE_TAKEN   = 3;
  localparam int FROM_CONFIG_OFFER  = 4;

  // settings flags
  localparam int MEASURE_WRITE = 1 << 0;
  localparam int MEASURE_READ  = 1 << 1;
  localparam int THROTTLE      = 1 << 2;
  localparam int MINSHARE      = 1 << 3;
  localparam int DISCARD_CHECK = 1 << 4;
  localparam int PULSE_CHECK   = 1 << 5;
  localparam int CONTENDED     = 1 << 6;
  localparam int REPLAY        = 1 << 7;

  // ==========================================================================
  // Time base
  // ==========================================================================

  // Edges are numbered from the clock's own time, so that no process depends
  // on the order in which others run at the same edge.
  real origin_ns = 0.0;
  real edge_ns   = 1.0;
  real period_ns = 0.9412;
  real drive_ns  = 0.1;

  function automatic int edge_now();
    return $rtoi(($realtime - origin_ns) / edge_ns + 0.001);
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  int              record_count;
  int              record_kind   [MAX_RECORDS];
  int              record_phase  [MAX_RECORDS];
  int              record_port   [MAX_RECORDS];
  int              record_flags  [MAX_RECORDS];
  int              record_gap    [MAX_RECORDS];
  logic [39:0]     record_cmd    [MAX_RECORDS];
  logic [127:0]    record_data0  [MAX_RECORDS];
  logic [127:0]    record_data1  [MAX_RECORDS];
  int              record_group  [MAX_RECORDS];
  logic [63:0]     record_die    [MAX_RECORDS];
  logic [255:0]    record_expect [MAX_RECORDS];

  int port_records [PORTS][$];
  int last_phase;

  function automatic int opcode_of(int number);
    return int'(record_cmd[number][39:36]);
  endfunction

  function automatic int tag_of(int number);
    return int'(record_cmd[number][33:28]);
  endfunction

  function automatic bit has(int number, int flag);
    return (record_flags[number] & flag) != 0;
  endfunction

  // ==========================================================================
  // Run state shared by the agents
  // ==========================================================================

  int  current_phase = 0;
  bit  checking      = 0;
  bit  response_held = 0;
  int  response_release;
  int  response_pass_from;
  int  response_pass;
  bit  scan_hold     = 0;
  bit  host_abort    = 0;
  int  flush_count;
  int  tsv_edge_reference;
  bit  port_done [PORTS];

  // die behaviour of the phase
  int  die_latency;
  int  die_jitter;
  bit  die_shuffle;
  int  die_credit_limit;
  int  die_withhold;
  int  ready_mode;
  bit  credit_at_fall;
  bit  credit_hold       [GROUPS];
  int  credit_budget;
  int  hold_granted      [GROUPS];
  int  hold_commands     [GROUPS];
  int  fall_pulses       [GROUPS];
  int  die_unused        [GROUPS];
  int  discarded_reads   [GROUPS];
  int  watch_commands    [GROUPS];
  bit  die_reset_request [GROUPS];
  int  die_reset_length  [GROUPS];
  bit  die_reset_busy    [GROUPS];

  // reference events
  int  config_taken_count;
  int  config_offer_count;
  int  write_taken_count;
  int  die_data_count;

  // reset history
  int  mgt_fall_count;
  int  mgt_fall_edge;
  int  link_down_count [GROUPS];
  int  die_down_count  [GROUPS];
  int  ready_low_seen  [PORTS];
  bit  link_low_seen   [GROUPS];
  int  link_low_run    [GROUPS];
  int  link_low_best   [GROUPS];
  int  recover_edge;

  // measurement
  bit  measuring;
  int  measure_flags;
  int  measured_beats;
  int  request_latency_worst = -1;
  int  read_latency_worst    = -1;
  int  command_edges [GROUPS][$];
  int  mark_answer_edge;
  int  die_read_credits [GROUPS];

  // transfers at the pins of a replayed phase, by edge from its start
  bit    replay_on;
  int    replay_origin;
  string replay_log [$];

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int           expected    [PORTS][GROUPS][$];
  int           outstanding [PORTS][64];
  bit           accepted    [MAX_RECORDS];
  bit           answered    [MAX_RECORDS];
  bit           seen_at_die [MAX_RECORDS];
  bit           sent_by_die [MAX_RECORDS];
  bit           delivered   [MAX_RECORDS];
  logic [255:0] die_data    [MAX_RECORDS];
  int           accept_edge [MAX_RECORDS];
  int           probe_edge  [MAX_RECORDS];
  int           data_edge   [MAX_RECORDS];
  int           link_mark   [MAX_RECORDS];
  int           mgt_mark    [MAX_RECORDS];
  int           live_value = -1;
  int           returned    [GROUPS][PORTS][$];
  int           answer_code [MAX_RECORDS];
  int           answer_edge [MAX_RECORDS];
  int           shown_edge  [MAX_RECORDS];
  logic [31:0]  answer_value [MAX_RECORDS];
  int           config_ahead [MAX_RECORDS];

  // configuration packets of port 0 in the order taken, and the last
  // request of port 0 answered with one beat
  int           config_order [$];
  int           last_one_beat;
  int           config_depth_worst;
  int           abort_reset = -1;

  int errors;
  int error_lines;
  int code_count [8];

  function automatic void fail(string text);
    errors++;
    if (error_lines < 40) $display("ERROR %0d: %s", edge_now(), text);
    else if (error_lines == 40) $display("ERROR: further errors not shown");
    error_lines++;
  endfunction

  function automatic void note(string text);
    $display("NOTE %0d: %s", edge_now(), text);
  endfunction

  function automatic string describe(int number);
    return $sformatf("record %0d (phase %0d, port %0d, cmd %010h)", number, record_phase[number],
                     record_port[number], record_cmd[number]);
  endfunction

  // Accept a request at the host pins
  function automatic void accept(int number, int port, int at);
    int group;
    int waiting;
    accepted[number]    = 1;
    accept_edge[number] = at;
    if (has(number, STEER)) begin
      group = record_group[number];
      link_mark[number] = link_down_count[group];
      expected[port][group].push_back(number);
    end
    if (has(number, RESPONSE)) begin
      if (outstanding[port][tag_of(number)] >= 0)
        fail($sformatf("port %0d reuses tag %0d", port, tag_of(number)));
      outstanding[port][tag_of(number)] = number;
    end
    mgt_mark[number] = (at - mgt_fall_edge <= 6) ? mgt_fall_count - 1 : mgt_fall_count;
    if (port == 0 && opcode_of(number) == OP_CONFIG) begin
      config_ahead[number] = last_one_beat;

      // One packet in the configuration unit and two in the input registers.
      // An answer seen on the pins frees its packet's place, even while the
      // host holds rsp_ready low.
      waiting = 0;
      foreach (config_order[i]) if (shown_edge[config_order[i]] < 0 || shown_edge[config_order[i]] > at) waiting++;
      if (waiting > 2)
        fail($sformatf("port 0 took %s with %0d earlier configuration packets whose answers were not yet on the pins",
                       describe(number), waiting));
      config_order.push_back(number);
      if (config_order.size() > config_depth_worst) config_depth_worst = config_order.size();
    end
    if (port == 0 && has(number, RESPONSE) && opcode_of(number) != OP_READ) last_one_beat = number;
  endfunction

  // Configuration answers of port 0 come in the order the packets were taken
  function automatic void check_config_order(int number, int code);
    int position;
    position = -1;
    foreach (config_order[i]) if (config_order[i] == number) position = i;
    if (position < 0) begin
      fail($sformatf("port 0 answered %s, which it had not taken or had answered already", describe(number)));
      return;
    end
    if (position > 0)
      fail($sformatf("port 0 answered %s (code %02h) ahead of %s, which it took earlier", describe(number), code,
                     describe(config_order[0])));
    config_order.delete(position);

    // one packet is performed at a time, so one rst_mgt_n cuts one at most
    if (code == ABORT) begin
      if (abort_reset == mgt_fall_count)
        fail($sformatf("port 0 answered %s with a second ABORT for one rst_mgt_n", describe(number)));
      abort_reset = mgt_fall_count;
    end
  endfunction

  // Edge at which port 0 hands a configuration packet to the configuration
  // unit: the edge after the one that took it or, behind an unanswered
  // packet or ERROR request, the edge that launches that one's answer onto
  // the pins, one before the host first sees it there whatever rsp_ready
  // is (7.1). -1 while that answer has not been seen.
  function automatic int handover_edge(int number);
    int ahead;
    ahead = config_ahead[number];
    if (accept_edge[number] < 0) return -1;
    if (ahead < 0 || (shown_edge[ahead] >= 0 && shown_edge[ahead] - 1 <= accept_edge[number] + 1))
      return accept_edge[number] + 1;
    return shown_edge[ahead] < 0 ? -1 : shown_edge[ahead] - 1;
  endfunction

  // After the rst_mgt_n pin falls port 0 hands no packet over past edge 2,
  // where req_ready is driven low, so only a packet handed over by edge 2
  // can be cut. Every other packet waits in the input registers and is
  // performed after the reset (7.1).
  function automatic bit abort_allowed(int number, int edge1, output string reason);
    int ahead;
    ahead  = config_ahead[number];
    reason = "";
    if (accept_edge[number] > edge1)
      reason = $sformatf("taken at edge %0d of rst_mgt_n", accept_edge[number] - edge1 + 1);
    else if (handover_edge(number) < 0 || handover_edge(number) > edge1 + 1)
      reason = $sformatf("the answer ahead of it reached the pins at edge %0d of rst_mgt_n",
                         shown_edge[ahead] - edge1);
    return reason == "";
  endfunction

  // Read data of one group reaches each port in the order the die sent it
  function automatic void check_return_order(int number, int port);
    int group;
    group = record_group[number];
    if (returned[group][port].size() == 0) return;
    if (returned[group][port][0] == number) begin
      void'(returned[group][port].pop_front());
      return;
    end
    fail($sformatf("port %0d answered %s ahead of %s, which group %0d returned earlier", port, describe(number),
                   describe(returned[group][port][0]), group));
    foreach (returned[group][port][i]) begin
      if (returned[group][port][i] == number) begin
        returned[group][port].delete(i);
        break;
      end
    end
  endfunction

  function automatic void forget_return(int number, int port);
    int group;
    group = record_group[number];
    foreach (returned[group][port][i]) begin
      if (returned[group][port][i] == number) begin
        returned[group][port].delete(i);
        return;
      end
    end
  endfunction

  // Remove a record from its die command queue
  function automatic bit withdraw(int number);
    int port;
    int group;
    port  = record_port[number];
    group = record_group[number];
    foreach (expected[port][group][i]) begin
      if (expected[port][group][i] == number) begin
        expected[port][group].delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // Everything that the slice had taken is lost
  function automatic void flush();
    flush_count++;
    config_order.delete();
    last_one_beat = -1;
    for (int g = 0; g < GROUPS; g++) for (int p = 0; p < PORTS; p++) returned[g][p].delete();
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < GROUPS; g++) expected[p][g].delete();
      for (int t = 0; t < 64; t++) outstanding[p][t] = -1;
    end
  endfunction

  function automatic int pending_count();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < GROUPS; g++) total += expected[p][g].size();
      for (int t = 0; t < 64; t++) if (outstanding[p][t] >= 0) total++;
    end
    return total;
  endfunction

  // Every variable is set here, because a run may start with random values
  function automatic void initialize();
    record_count       = 0;
    last_phase         = 0;
    current_phase      = 0;
    checking           = 0;
    scan_hold          = 0;
    host_abort         = 0;
    flush_count        = 0;
    tsv_edge_reference = 0;
    die_latency        = 2;
    die_jitter         = 0;
    die_shuffle        = 0;
    die_credit_limit   = 32;
    die_withhold       = 0;
    ready_mode         = 0;
    credit_at_fall     = 0;
    credit_budget      = 0;
    config_depth_worst = 0;
    abort_reset        = -1;
    response_held      = 0;
    response_release   = 0;
    response_pass_from = 1 << 30;
    response_pass      = 0;
    config_taken_count = 0;
    config_offer_count = 0;
    write_taken_count  = 0;
    die_data_count     = 0;
    mgt_fall_count     = 0;
    mgt_fall_edge      = -100;
    recover_edge       = 0;
    measuring          = 0;
    replay_on          = 0;
    measure_flags      = 0;
    measured_beats     = 0;
    mark_answer_edge   = -1;
    live_value         = -1;
    errors             = 0;
    error_lines        = 0;
    foreach (code_count[c]) code_count[c] = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_done[p]      = 0;
      ready_low_seen[p] = 0;
      port_records[p].delete();
    end
    for (int g = 0; g < GROUPS; g++) begin
      die_reset_request[g] = 0;
      die_reset_length[g]  = 0;
      die_reset_busy[g]    = 0;
      link_down_count[g]   = 0;
      die_down_count[g]    = 0;
      link_low_run[g]      = 0;
      link_low_best[g]     = 0;
      link_low_seen[g]     = 0;
      die_read_credits[g]  = 0;
      credit_hold[g]       = 0;
      hold_granted[g]      = 0;
      hold_commands[g]     = 0;
      fall_pulses[g]       = 0;
      die_unused[g]        = 0;
      discarded_reads[g]   = 0;
      watch_commands[g]    = 0;
      command_edges[g].delete();
    end
    for (int n = 0; n < MAX_RECORDS; n++) begin
      record_kind[n]    = 0;
      accepted[n]    = 0;
      answered[n]    = 0;
      seen_at_die[n] = 0;
      sent_by_die[n] = 0;
      delivered[n]   = 0;
      die_data[n]    = '0;
      accept_edge[n] = -1;
      probe_edge[n]  = -1;
      data_edge[n]    = -1;
      link_mark[n]   = 0;
      mgt_mark[n]    = 0;
      answer_code[n] = -1;
      answer_edge[n] = -1;
      shown_edge[n]  = -1;
      answer_value[n] = '0;
      config_ahead[n] = -1;
    end
    flush();
    flush_count = 0;
  endfunction

  // ==========================================================================
  // Die memory content
  // ==========================================================================

  function automatic logic [255:0] memory_init(int group, logic [5:0] bank, logic [21:0] location);
    logic [31:0]  base;
    logic [31:0]  salt;
    logic [255:0] data;
    base = {2'b00, group[1:0], bank, location};
    for (int word = 0; word < 8; word++) begin
      salt = 32'h9E3779B9 * (word + 1);
      data[32*word +: 32] = base ^ salt;
    end
    return data;
  endfunction

endpackage
