// ============================================================================
// die_agent.sv : core-die group model with memory and link rules
// ============================================================================

`timescale 1ns/1ps

module die_agent #(
  parameter int GROUP = 0
) (
  input  logic         ck_core,
  input  logic         ck_tsv_out,
  input  logic         cmd_valid,
  input  logic [63:0]  cmd,
  output logic         cmd_credit,
  input  logic         wdata_valid,
  input  logic [255:0] wdata,
  output logic         rdata_valid,
  output logic [255:0] rdata,
  output logic [7:0]   rdata_tag,
  input  logic         rdata_credit,
  input  logic         link_ready,
  output logic         die_ready
);

  import xbar_tb_pkg::*;

  logic [255:0] memory [bit [27:0]];

  // reads waiting for their answer
  int           read_record [$];
  int           read_due    [$];
  logic [7:0]   read_tag    [$];
  logic [255:0] read_value  [$];

  // answers waiting for the link state that confirms them
  int           sent_record [$];
  int           sent_number [$];

  // reads lost at the last link reset
  int           lost_reads  [$];
  int           abort_deadline = -1;
  int           abort_flushes  = 0;

  int  vanished       = 0;
  int  die_down_edge  = -1;
  int  unused_credits = 0;
  int  read_credits   = 0;
  int  die_edges      = 0;
  int  previous_edge  = -1;
  int  down_at        = -100;
  int  reset_left     = 0;
  bit  was_up         = 0;
  bit  own_up         = 1;
  bit  after_down     = 0;

  initial begin
    cmd_credit  = 0;
    rdata_valid = 0;
    rdata       = '0;
    rdata_tag   = '0;
    die_ready   = 1;
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  function automatic bit fits(int number, logic [63:0] command, logic [255:0] data);
    if (record_die[number] != command) return 0;
    return command[63:60] != OP_WRITE || data == {record_data1[number], record_data0[number]};
  endfunction

  function automatic int locate(logic [63:0] command, logic [255:0] data);
    int port;
    int number;
    port = command[59:58];
    if (expected[port][GROUP].size() > 0 && fits(expected[port][GROUP][0], command, data))
      return expected[port][GROUP].pop_front();

    // A write popped as the die side went down may never reach the pins (5.4).
    while (expected[port][GROUP].size() > 1 && opcode_of(expected[port][GROUP][0]) == OP_WRITE
           && vanished < 2 * die_down_count[GROUP]
           && accept_edge[expected[port][GROUP][0]] < die_down_edge) begin
      note($sformatf("group %0d lost %s at its die-side reset", GROUP, describe(expected[port][GROUP][0])));
      void'(expected[port][GROUP].pop_front());
      vanished++;
      if (fits(expected[port][GROUP][0], command, data)) return expected[port][GROUP].pop_front();
    end
    if (expected[port][GROUP].size() > 0) begin
      number = expected[port][GROUP][0];
      if (record_die[number] == command)
        fail($sformatf("group %0d port %0d write data %064h, expected %064h for %s", GROUP, port, data,
                       {record_data1[number], record_data0[number]}, describe(number)));
      else
        fail($sformatf("group %0d port %0d command %016h, expected %016h of %s", GROUP, port, command,
                       record_die[number], describe(number)));
    end else
      fail($sformatf("group %0d port %0d command %016h, none expected", GROUP, port, command));
    for (int g = 0; g < GROUPS; g++) begin
      foreach (expected[port][g][i]) begin
        number = expected[port][g][i];
        if (fits(number, command, data)) begin
          if (g == GROUP) note($sformatf("  it is %s, out of port order", describe(number)));
          else note($sformatf("  it is %s, steered to group %0d instead of %0d", describe(number), GROUP, g));
          expected[port][g].delete(i);
          return number;
        end
      end
    end
    return -1;
  endfunction

  task automatic take_command(int at, logic [63:0] command, logic [255:0] data, bit perform);
    int          number;
    logic [27:0] key;
    logic [255:0] value;
    int          latency;
    if (command[23:0] != '0)
      fail($sformatf("group %0d command %016h has reserved bits set", GROUP, command));
    if (command[63:60] != OP_READ && command[63:60] != OP_WRITE)
      fail($sformatf("group %0d command %016h has opcode %0d", GROUP, command, command[63:60]));
    number = locate(command, data);
    command_edges[GROUP].push_back(at);
    if (credit_hold[GROUP]) hold_commands[GROUP]++;
    if (watch_commands[GROUP] > 0) begin
      watch_commands[GROUP]--;
      if (command[63:60] == OP_WRITE)
        note($sformatf("group %0d takes write %016h with its data in the same ck_tsv cycle", GROUP, command));
      else
        note($sformatf("group %0d takes read %016h", GROUP, command));
    end
    if (number >= 0) begin
      seen_at_die[number] = 1;
      if (has(number, LOST_READ) && perform) begin
        note($sformatf("group %0d takes %s and drops die_ready for two ck_tsv cycles", GROUP, describe(number)));
        die_reset_request[GROUP] = 1;
        die_reset_length[GROUP]  = 2;
      end
      if (has(number, PROBE)) begin
        latency = previous_edge - probe_edge[number];
        note($sformatf("port %0d request latency %0d cycles to group %0d (%s edge)", record_port[number],
                       latency, GROUP, has(number, ALIGN_A) ? "A" : "B"));
        if (latency > request_latency_worst) request_latency_worst = latency;
        if (latency != (has(number, ALIGN_A) ? 7 : 8))
          fail($sformatf("request latency %0d cycles, the interface gives %0d for a first beat on an %s edge",
                         latency, has(number, ALIGN_A) ? 7 : 8, has(number, ALIGN_A) ? "A" : "B"));
      end
    end
    key = {command[51:46], command[45:24]};
    if (!perform) begin
      note($sformatf("group %0d drops command %016h that came while its side was in reset", GROUP, command));
      return;
    end
    if (command[63:60] == OP_WRITE) begin
      memory[key] = data;
      return;
    end
    // An if rather than ?: because Verilator returns zero for ?: on a missing entry.
    if (memory.exists(key)) value = memory[key];
    else value = memory_init(GROUP, command[51:46], command[45:24]);
    read_record.push_back(number);
    read_due.push_back(die_edges + die_latency + (die_jitter > 0 ? $urandom_range(die_jitter) : 0));
    read_tag.push_back(command[59:52]);
    read_value.push_back(value);
  endtask

  // ==========================================================================
  // Link state
  // ==========================================================================

  function automatic void link_down();
    bit answered_by_abort;
    // rst_n answers nothing, and its link reset may come after the pin rises
    answered_by_abort = !host_abort && edge_now() > recover_edge + 40;
    link_down_count[GROUP]++;
    if (read_record.size() > 0 && checking) begin
      note($sformatf("group %0d discards %0d unperformed reads at link down", GROUP, read_record.size()));
      discarded_reads[GROUP] += read_record.size();
    end
    foreach (read_record[i]) begin
      if (read_record[i] >= 0 && answered_by_abort) lost_reads.push_back(read_record[i]);
    end
    read_record.delete();
    read_due.delete();
    read_tag.delete();
    read_value.delete();
    unused_credits = 0;
    read_credits   = 0;
    after_down     = 1;
    abort_flushes  = flush_count;

    // A deadline armed by the previous link-up is moved to the next command,
    // which then answers for the reads lost at both link resets.
    abort_deadline = -1;
  endfunction

  function automatic void check_aborts(int at);
    if (abort_deadline < 0 || at < abort_deadline) return;
    if (abort_flushes == flush_count && ready_mode == 0) begin
      foreach (lost_reads[i]) begin
        if (!answered[lost_reads[i]])
          fail($sformatf("group %0d sent a new command before the LINK_ABORT of %s", GROUP,
                         describe(lost_reads[i])));
      end
    end
    lost_reads.delete();
    abort_deadline = -1;
  endfunction

  // ==========================================================================
  // Die edge
  // ==========================================================================

  task automatic die_edge(int at, bit valid, logic [63:0] command, bit data_valid, logic [255:0] data,
                          bit credit, bit ready);
    bit up;
    bit grace;
    int pick;

    die_edges++;
    if (GROUP == 0) tsv_edge_reference = at;
    if (previous_edge >= 0 && checking && !scan_hold) begin
      if (at - previous_edge < 2 || at - previous_edge > 5)
        fail($sformatf("ck_tsv_out%0d period of %0d ck_core cycles", GROUP, at - previous_edge));
      else if (at - previous_edge != 2 && at > recover_edge + 40)
        fail($sformatf("ck_tsv_out%0d period of %0d ck_core cycles in steady state", GROUP, at - previous_edge));
    end

    if (!checking || scan_hold) begin
      previous_edge = -1;
      if (was_up) link_down();
      was_up      = 0;
      cmd_credit  = 0;
      rdata_valid = 0;
      lost_reads.delete();
      return;
    end

    // link state and protocol
    link_low_run[GROUP] = ready ? 0 : link_low_run[GROUP] + 1;
    if (link_low_run[GROUP] > link_low_best[GROUP]) link_low_best[GROUP] = link_low_run[GROUP];
    up    = ready && own_up;
    grace = ready && !own_up && die_edges - down_at <= 2;
    if (!ready && (valid || data_valid || credit))
      fail($sformatf("group %0d command %0d, data %0d or credit %0d while link_ready is low", GROUP, valid,
                     data_valid, credit));
    if (valid && command[63:60] == OP_WRITE && !data_valid)
      fail($sformatf("group %0d write command %016h without its data", GROUP, command));
    if (data_valid && !(valid && command[63:60] == OP_WRITE))
      fail($sformatf("group %0d write data without a write command", GROUP));
    if (was_up && !up) link_down();
    if (!was_up && up) begin
      hold_granted[GROUP]  = 0;
      hold_commands[GROUP] = 0;
    end
    was_up = up;

    if (replay_on && valid && ready)
      replay_log.push_back($sformatf("%06d dg%0d %016h", at - replay_origin, GROUP, command));
    if (valid && ready) begin
      if (up) begin
        if (unused_credits == 0)
          fail($sformatf("group %0d command %016h without a credit", GROUP, command));
        else
          unused_credits--;
        if (after_down) begin
          after_down     = 0;
          abort_deadline = at + 16;
        end
        take_command(at, command, data, 1);
      end else if (grace)
        take_command(at, command, data, 0);
      else
        fail($sformatf("group %0d command %016h while the die side is in reset", GROUP, command));
    end
    if (credit && ready) begin
      if (up) begin
        read_credits++;
        if (read_credits > READ_CREDITS)
          fail($sformatf("group %0d holds %0d read credits, more than the queue", GROUP, read_credits));
      end else if (!grace)
        fail($sformatf("group %0d read credit while the die side is in reset", GROUP));
    end
    die_read_credits[GROUP] = read_credits;
    check_aborts(at);

    // Data launched at die edge n is in the slice if link_ready, launched at
    // n + 1, is still high at edge n + 2.
    while (sent_number.size() > 0 && sent_number[0] <= die_edges - 2) begin
      if (sent_number[0] == die_edges - 2 && ready) delivered[sent_record[0]] = 1;
      void'(sent_record.pop_front());
      void'(sent_number.pop_front());
    end
    previous_edge = at;

    // own reset of the die side
    if (die_reset_request[GROUP]) begin
      die_reset_request[GROUP] = 0;
      die_reset_busy[GROUP]    = 1;
      die_down_count[GROUP]++;
      die_down_edge = at;
      own_up     = 0;
      die_ready  = 0;
      down_at    = die_edges;
      reset_left = die_reset_length[GROUP];
      if (was_up) link_down();
      was_up = 0;
    end else if (!own_up) begin
      reset_left--;
      if (reset_left <= 0) begin
        own_up    = 1;
        die_ready = 1;
        die_reset_busy[GROUP] = 0;
      end
    end

    // outputs for the next ck_tsv cycle
    cmd_credit  = 0;
    rdata_valid = 0;
    die_unused[GROUP] = unused_credits;
    if (!(up && own_up)) return;

    // A credit in the first cycle of link_ready low is legal, because the die
    // judges the link from the level at the previous edge.
    if (credit_at_fall && !link_ready) begin
      cmd_credit = 1;
      unused_credits++;
      fall_pulses[GROUP]++;
      note($sformatf("group %0d grants a command credit in the first cycle of link_ready low", GROUP));
    end else if (unused_credits < die_credit_limit && $urandom_range(99) >= die_withhold
                 && (!credit_hold[GROUP] || hold_granted[GROUP] < credit_budget)) begin
      cmd_credit = 1;
      unused_credits++;
      if (credit_hold[GROUP]) hold_granted[GROUP]++;
    end
    if (read_credits == 0) return;
    pick = -1;
    foreach (read_due[i]) begin
      if (read_due[i] <= die_edges && (pick < 0 || (die_shuffle && $urandom_range(1) == 1))) pick = i;
      if (pick >= 0 && !die_shuffle) break;
    end
    if (pick < 0) return;
    rdata_valid = 1;
    rdata       = read_value[pick];
    rdata_tag   = read_tag[pick];
    read_credits--;
    die_data_count++;
    if (read_record[pick] >= 0) begin
      sent_by_die[read_record[pick]] = 1;
      die_data[read_record[pick]]    = read_value[pick];
      data_edge[read_record[pick]]    = at;
      returned[GROUP][record_port[read_record[pick]]].push_back(read_record[pick]);
      sent_record.push_back(read_record[pick]);
      sent_number.push_back(die_edges);
    end
    read_record.delete(pick);
    read_due.delete(pick);
    read_tag.delete(pick);
    read_value.delete(pick);
  endtask

  always @(posedge ck_core) begin : sample
    bit           valid;
    logic [63:0]  command;
    bit           data_valid;
    logic [255:0] data;
    bit           credit;
    bit           ready;
    int           at;
    valid      = cmd_valid;
    command    = cmd;
    data_valid = wdata_valid;
    data       = wdata;
    credit     = rdata_credit;
    ready      = link_ready;
    at         = edge_now();
    // The die edge is known from the forwarded clock a quarter period later.
    #(edge_ns / 4);
    if (ck_tsv_out) die_edge(at, valid, command, data_valid, data, credit, ready);
  end

  always @(negedge ck_core) begin : low_phase
    #(edge_ns / 4);
    if (checking && !scan_hold && ck_tsv_out)
      fail($sformatf("ck_tsv_out%0d high during the low phase of ck_core", GROUP));
  end

endmodule
