// ============================================================================
// host_agent.sv : host port driver and response checker
// ============================================================================

`timescale 1ns/1ps

module host_agent #(
  parameter int PORT = 0
) (
  input  logic         ck_core,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [39:0]  req_cmd,
  output logic [127:0] req_data,
  output logic         req_last,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [127:0] rsp_data,
  input  logic [7:0]   rsp_tag,
  input  logic         rsp_last
);

  import xbar_tb_pkg::*;

  bit           ready_sampled = 0;
  int           position      = 0;
  int           held_record   = -1;
  logic [127:0] held_beat     = '0;
  int           held_edge     = 0;
  int           held_flush    = 0;
  int           answered_by [64];

  initial foreach (answered_by[t]) answered_by[t] = -1;

  // ==========================================================================
  // Request driver
  // ==========================================================================

  task automatic step();
    @(posedge ck_core);
    ready_sampled = req_ready;
    #(drive_ns);
  endtask

  task automatic idle();
    req_valid = 0;
    req_cmd   = '0;
    req_data  = '0;
    req_last  = 0;
  endtask

  function automatic bit next_is_a_edge();
    return ((edge_now() + 1 - tsv_edge_reference) % 2) == 0;
  endfunction

  // Offer one beat and wait until the slice takes it, or until a slice reset
  // cuts the request in two
  task automatic offer(input logic [39:0] cmd, input logic [127:0] data, input bit last,
                       input bit cut, output bit taken, output int waited);
    req_valid = 1;
    req_cmd   = cmd;
    req_data  = data;
    req_last  = last;
    taken     = 0;
    waited    = 0;
    forever begin
      step();
      if (ready_sampled && req_valid) begin
        taken = 1;
        return;
      end
      waited++;
      if (cut && host_abort) return;
    end
  endtask

  task automatic issue(int number);
    bit   taken;
    bit   write;
    int   at;
    bit   last;
    int   waited;

    write = opcode_of(number) == OP_WRITE;
    last  = !write ^ has(number, FRAME_BAD0);
    if (opcode_of(number) == OP_CONFIG && PORT == 0) config_offer_count++;
    offer(record_cmd[number], record_data0[number], last, 0, taken, waited);
    at    = edge_now();

    // a request offered during rst_mgt_n must wait with valid high
    if (has(number, HELD)) begin
      if (waited == 0 || mgt_fall_edge < 0 || at - mgt_fall_edge > waited + 8)
        fail($sformatf("port %0d %s was not held through rst_mgt_n (waited %0d cycles)", PORT, describe(number),
                       waited));
      else
        note($sformatf("port %0d held %s for %0d cycles through rst_mgt_n", PORT, describe(number), waited));
    end
    if (has(number, PROBE) && at != probe_edge[number] + 1)
      fail($sformatf("port %0d probe taken at edge %0d, not at %0d", PORT, at, probe_edge[number] + 1));
    accept(number, PORT, at);
    if (opcode_of(number) == OP_CONFIG && PORT == 0) config_taken_count++;
    if (write) begin
      write_taken_count++;
      if (measuring && (measure_flags & MEASURE_WRITE)) measured_beats++;
      // The command field of beat 1 is not read, so it carries other bits.
      if (host_abort) taken = 0;
      else offer(~record_cmd[number], record_data1[number], !has(number, FRAME_BAD1), 1, taken, waited);
      if (taken && measuring && (measure_flags & MEASURE_WRITE)) measured_beats++;
      if (!taken) note($sformatf("port %0d write cut by a slice reset, %s", PORT, describe(number)));
    end
    idle();
  endtask

  initial begin
    idle();
    wait (checking);
    forever begin
      if (position >= port_records[PORT].size()) begin
        port_done[PORT] = 1;
        step();
        continue;
      end
      begin
        int number;
        number = port_records[PORT][position];
        port_done[PORT] = record_phase[number] > current_phase;
        if (record_phase[number] != current_phase) begin
          step();
          continue;
        end
        repeat (record_gap[number]) step();
        if (has(number, RESPONSE))
          while (outstanding[PORT][tag_of(number)] >= 0) step();
        if (has(number, ALIGN_A)) while (!next_is_a_edge()) step();
        if (has(number, ALIGN_B)) while (next_is_a_edge()) step();
        probe_edge[number] = edge_now();
        issue(number);
        position++;
      end
    end
  end

  // ==========================================================================
  // Response checker
  // ==========================================================================

  function automatic bit choose_ready(int at);
    if (PORT == 0 && response_held && at < response_release) return at >= response_pass_from && response_pass > 0;
    case (ready_mode)
      1:       return ((at + 2 * PORT) % 8) >= 2;
      2:       return $urandom_range(1) == 1;
      3:       return $urandom_range(99) < 80;
      4:       return ((at + 24 * PORT) % 96) >= 48;
      default: return 1;
    endcase
  endfunction

  function automatic void count_response(bit two_beat);
    if (measuring && (measure_flags & MEASURE_READ) && two_beat) measured_beats++;
  endfunction

  function automatic void one_beat(int number, logic [127:0] data, int at);
    int          code;
    logic [31:0] value;
    bit          read;
    int          group;
    string       reason;
    code  = int'(data[127:120]);
    value = data[31:0];
    read  = opcode_of(number) == OP_READ;
    if (data[119:32] != '0 || (code != CFG_OK && value != 0))
      fail($sformatf("port %0d one-beat response %032h has bits outside code and value", PORT, data));

    // Reads answer with LINK_ABORT only when their link went down
    if (read) begin
      if (has(number, LOST_READ) && code == LINK_ABORT)
        note($sformatf("port %0d %s answered once, with LINK_ABORT", PORT, describe(number)));
      group = record_group[number];
      if (code != LINK_ABORT)
        fail($sformatf("port %0d %s: one-beat code %02h for a read", PORT, describe(number), code));
      else if (delivered[number])
        fail($sformatf("port %0d %s: LINK_ABORT although the die delivered its data", PORT, describe(number)));
      else if (link_down_count[group] <= link_mark[number])
        fail($sformatf("port %0d %s: LINK_ABORT without a link reset of group %0d", PORT, describe(number), group));
      else if (!seen_at_die[number] && !withdraw(number))
        fail($sformatf("port %0d %s: LINK_ABORT for a read no longer queued", PORT, describe(number)));
      forget_return(number, PORT);
      return;
    end

    // Configuration and errors
    if (PORT == 0 && opcode_of(number) == OP_CONFIG) check_config_order(number, code);
    if (has(number, MARK)) note($sformatf("port %0d answered %s", PORT, describe(number)));
    if (code == ABORT) begin
      if (!(opcode_of(number) == OP_CONFIG && PORT == 0) || mgt_fall_count <= mgt_mark[number])
        fail($sformatf("port %0d %s: ABORT without a management reset", PORT, describe(number)));
      else if (!abort_allowed(number, mgt_fall_edge + 1, reason))
        fail($sformatf("port %0d %s: ABORT at edge %0d of rst_mgt_n for a packet waiting in the input registers, %s",
                       PORT, describe(number), at - mgt_fall_edge, reason));
      else
        note($sformatf("port %0d %s answered ABORT", PORT, describe(number)));
      return;
    end
    if (code != int'(record_expect[number][127:120])) begin
      fail($sformatf("port %0d %s: code %02h, expected %02h", PORT, describe(number), code,
                     record_expect[number][127:120]));
      return;
    end
    if (has(number, MARK)) mark_answer_edge = at;
    if (has(number, LIVE_CHECK)) begin
      if (live_value >= 0 && value != live_value)
        fail($sformatf("port %0d %s: value %08h, expected %08h from the last accepted write", PORT,
                       describe(number), value, live_value));
      return;
    end
    if (has(number, ABORT_OK) && record_cmd[number][27]) live_value = int'(record_expect[number][31:0]);
    if (has(number, VALUE_FREE)) return;
    if (has(number, VALUE_RANGE)) begin
      if (value < record_expect[number][31:0] || value > record_expect[number][63:32])
        fail($sformatf("port %0d %s: value %0d outside %0d to %0d", PORT, describe(number), value,
                       record_expect[number][31:0], record_expect[number][63:32]));
      else
        note($sformatf("port %0d register %03h reads %0d", PORT, record_cmd[number][11:0], value));
      return;
    end
    if (value != record_expect[number][31:0])
      fail($sformatf("port %0d %s: value %08h, expected %08h", PORT, describe(number), value,
                     record_expect[number][31:0]));
  endfunction

  function automatic void two_beat(int number, logic [255:0] data, int at);
    if (!has(number, TWO_BEAT)) begin
      fail($sformatf("port %0d %s: read data for a one-beat request", PORT, describe(number)));
      return;
    end
    if (has(number, LOST_READ))
      fail($sformatf("port %0d %s: read data, although the die dropped die_ready right after the command", PORT,
                     describe(number)));
    if (!sent_by_die[number])
      fail($sformatf("port %0d %s: read data that the die never sent", PORT, describe(number)));
    else if (data != die_data[number])
      fail($sformatf("port %0d %s: read data %064h, die sent %064h", PORT, describe(number), data,
                     die_data[number]));
    check_return_order(number, PORT);
    if (data != record_expect[number])
      fail($sformatf("port %0d %s: read data %064h, model expects %064h", PORT, describe(number), data,
                     record_expect[number]));
    if (has(number, PROBE)) begin
      int latency;
      latency = held_edge - 1 - data_edge[number];
      $display("NOTE %0d: port %0d read latency %0d cycles", at, PORT, latency);
      if (latency > read_latency_worst) read_latency_worst = latency;
      if (latency != 5) fail($sformatf("port %0d read latency %0d cycles, the interface gives 5", PORT, latency));
    end
  endfunction

  initial begin
    rsp_ready = 1;
    forever begin
      bit           valid;
      bit           ready;
      logic [127:0] data;
      logic [7:0]   tag;
      bit           last;
      int           at;
      int           number;
      @(posedge ck_core);
      valid = rsp_valid;
      ready = rsp_ready;
      data  = rsp_data;
      tag   = rsp_tag;
      last  = rsp_last;
      at    = edge_now();
      if (!checking || scan_hold || held_flush != flush_count) held_record = -1;
      held_flush = flush_count;

      // first edge at which each answer is on the pins
      if (checking && !scan_hold && valid && held_record < 0) begin
        number = outstanding[PORT][tag[5:0]];
        if (number >= 0 && shown_edge[number] < 0) shown_edge[number] = at;
      end

      if (!checking || scan_hold) ;
      else if (valid && ready) begin
        if (replay_on)
          replay_log.push_back($sformatf("%06d host%0d tag %02h last %0d %032h", at - replay_origin, PORT, tag, last,
                                         data));
        if (PORT == 0 && response_held && at < response_release && response_pass > 0) response_pass--;
        if (tag[7:6] != PORT[1:0])
          fail($sformatf("port %0d response tag %02h carries port field %0d", PORT, tag, tag[7:6]));
        if (held_record >= 0) begin
          // second beat of read data
          if (tag[5:0] != tag_of(held_record) || !last)
            fail($sformatf("port %0d beat 1 of tag %0d interleaved with tag %02h (last %0d)", PORT,
                           tag_of(held_record), tag, last));
          else begin
            count_response(1);
            answer_code[held_record] = 0;
            two_beat(held_record, {data, held_beat}, at);
            answered[held_record] = 1;
            code_count[0]++;
          end
          held_record = -1;
        end else begin
          number = outstanding[PORT][tag[5:0]];
          if (number < 0)
            fail($sformatf("port %0d response with tag %02h (last %0d, beat %032h) that nothing waits for, %s",
                           PORT, tag, last, data, answered_by[tag[5:0]] >= 0
                           ? {"the tag last answered ", describe(answered_by[tag[5:0]])} : "the tag never used"));
          else begin
            outstanding[PORT][tag[5:0]] = -1;
            answered_by[tag[5:0]] = number;
            if (last) begin
              answer_code[number]  = int'(data[127:120]);
              answer_edge[number]  = at;
              answer_value[number] = data[31:0];
              one_beat(number, data, at);
              answered[number] = 1;
              code_count[data[127:120] < 8 ? data[127:120] : 7]++;
            end else begin
              count_response(1);
              held_record = number;
              held_beat   = data;
              held_edge   = at;
            end
          end
        end
      end
      #(drive_ns);
      rsp_ready = choose_ready(at + 1);
    end
  end

endmodule
