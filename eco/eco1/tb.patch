--- a/tb/xbar_tb_pkg.sv
+++ b/tb/xbar_tb_pkg.sv
@@ -196,6 +196,9 @@
   int           live_value = -1;
   int           returned    [GROUPS][PORTS][$];
   int           answer_code [MAX_RECORDS];
+  int           answer_edge [MAX_RECORDS];
+  logic [31:0]  answer_value [MAX_RECORDS];
+  int           config_ahead [MAX_RECORDS];
 
   // configuration packets of port 0 in the order taken
   int           config_order [$];
@@ -239,6 +242,7 @@
     end
     mgt_mark[number] = (at - mgt_fall_edge <= 6) ? mgt_fall_count - 1 : mgt_fall_count;
     if (port == 0 && opcode_of(number) == OP_CONFIG) begin
+      config_ahead[number] = config_order.size() > 0 ? config_order[$] : -1;
       config_order.push_back(number);
       if (config_order.size() > config_depth_worst) config_depth_worst = config_order.size();
 
@@ -272,6 +276,27 @@
     end
   endfunction
 
+  // Port 0 hands a configuration packet to the configuration unit at the
+  // edge after the one that took it, or, behind an unanswered packet, at
+  // the edge before that packet's answer is seen. After the rst_mgt_n pin
+  // falls it hands none over past edge 2, where req_ready is driven low, so
+  // only a packet taken by edge 1, with the packet ahead of it answered by
+  // edge 3, can be cut. Every other packet waits in the input registers and
+  // is performed after the reset (7.1). A host that holds rsp_ready low
+  // hides the answer's edge, so the rule holds only while it is kept high.
+  function automatic bit abort_allowed(int number, int edge1, output string reason);
+    int ahead;
+    ahead  = config_ahead[number];
+    reason = "";
+    if (ready_mode != 0) return 1;
+    if (accept_edge[number] > edge1)
+      reason = $sformatf("taken at edge %0d of rst_mgt_n", accept_edge[number] - edge1 + 1);
+    else if (ahead >= 0 && (answer_edge[ahead] < 0 || answer_edge[ahead] > edge1 + 2))
+      reason = $sformatf("the packet ahead of it was answered at edge %0d of rst_mgt_n",
+                         answer_edge[ahead] - edge1 + 1);
+    return reason == "";
+  endfunction
+
   // Read data of one group reaches each port in the order the die sent it
   function automatic void check_return_order(int number, int port);
     int group;
@@ -411,6 +436,9 @@
       link_mark[n]   = 0;
       mgt_mark[n]    = 0;
       answer_code[n] = -1;
+      answer_edge[n] = -1;
+      answer_value[n] = '0;
+      config_ahead[n] = -1;
     end
     flush();
     flush_count = 0;
--- a/tb/host_agent.sv
+++ b/tb/host_agent.sv
@@ -163,6 +163,7 @@
     logic [31:0] value;
     bit          read;
     int          group;
+    string       reason;
     code  = int'(data[127:120]);
     value = data[31:0];
     read  = opcode_of(number) == OP_READ;
@@ -192,6 +193,9 @@
     if (code == ABORT) begin
       if (!(opcode_of(number) == OP_CONFIG && PORT == 0) || mgt_fall_count <= mgt_mark[number])
         fail($sformatf("port %0d %s: ABORT without a management reset", PORT, describe(number)));
+      else if (!abort_allowed(number, mgt_fall_edge + 1, reason))
+        fail($sformatf("port %0d %s: ABORT at edge %0d of rst_mgt_n for a packet waiting in the input registers, %s",
+                       PORT, describe(number), at - mgt_fall_edge, reason));
       else
         note($sformatf("port %0d %s answered ABORT", PORT, describe(number)));
       return;
@@ -295,7 +299,9 @@
             outstanding[PORT][tag[5:0]] = -1;
             answered_by[tag[5:0]] = number;
             if (last) begin
-              answer_code[number] = int'(data[127:120]);
+              answer_code[number]  = int'(data[127:120]);
+              answer_edge[number]  = at;
+              answer_value[number] = data[31:0];
               one_beat(number, data, at);
               answered[number] = 1;
               code_count[data[127:120] < 8 ? data[127:120] : 7]++;
--- a/tb/xbar_slice_tb.sv
+++ b/tb/xbar_slice_tb.sv
@@ -264,8 +264,10 @@
       if (rst_low >= 6 || hold_check) host_busy |= host_rsp_valid[p];
     end
     for (int g = 0; g < GROUPS; g++) if (!dg_link_ready[g]) link_low_seen[g] = 1;
+    // The link reset can rise at edge 6 of rst_tsv_n, which leaves the die
+    // outputs working up to edge 8 (7.1).
     for (int g = 0; g < GROUPS; g++)
-      if (rst_low >= 8 || tsv_low >= 8 || hold_check)
+      if (rst_low >= 8 || tsv_low >= 9 || hold_check)
         die_busy |= dg_cmd_valid[g] | dg_wdata_valid[g] | dg_rdata_credit[g] | dg_link_ready[g];
     if (host_busy)
       fail($sformatf("host ready or response valid high during %s", hold_check ? "scan hold" : "a reset"));
@@ -321,28 +323,39 @@
 
   // Outputs are taken half a cycle before the edge, so that the order of
   // processes at the edge cannot matter.
-  logic ready_before [PORTS];
-  logic link_before  [GROUPS];
+  logic ready_before   [PORTS];
+  logic link_before    [GROUPS];
+  logic command_before [GROUPS];
+  int   config_before;
+  bit   port0_late;
+  bit   link_high_last;
+  int   drain_commands;
+  int   link_reset_edge;
 
   always @(negedge ck_core) begin
     foreach (ready_before[p]) ready_before[p] = host_req_ready[p];
     foreach (link_before[g]) link_before[g] = dg_link_ready[g];
+    foreach (command_before[g]) command_before[g] = dg_cmd_valid[g];
+    config_before = config_order.size();
   end
 
   always @(posedge ck_core) begin : release_rules
     int  at;
     bit  ready_high;
     bit  ready_low;
+    bit  others_high;
     bit  link_high;
     bit  link_low;
     at = edge_now();
-    ready_high = 1;
-    ready_low  = 1;
-    link_high  = 1;
-    link_low   = 1;
+    ready_high  = 1;
+    ready_low   = 1;
+    others_high = 1;
+    link_high   = 1;
+    link_low    = 1;
     for (int p = 0; p < PORTS; p++) begin
       ready_high &= ready_before[p] === 1'b1;
       ready_low  &= ready_before[p] === 1'b0;
+      if (p > 0) others_high &= ready_before[p] === 1'b1;
     end
     for (int g = 0; g < GROUPS; g++) begin
       link_high &= link_before[g] === 1'b1;
@@ -362,10 +375,11 @@
       first_release = 0;
     end
     if (rst_n && !rst_tsv_n && pins_seen[1] && at > core_first + 30) begin
-      tsv_start   = next_tsv_edge(at + 4);
-      tsv_end     = -1;
-      tsv_rise    = -1;
-      link_was_up = link_high;
+      tsv_start       = next_tsv_edge(at + 4);
+      tsv_end         = -1;
+      tsv_rise        = -1;
+      link_was_up     = link_high_last;
+      link_reset_edge = tsv_start - at + 1;
     end
     if (rst_n && rst_tsv_n && !pins_seen[1] && tsv_start >= 0) tsv_rise = at;
     if (rst_n && !rst_mgt_n && pins_seen[2] && at > core_first + 30) begin
@@ -386,6 +400,7 @@
     pins_seen[0] = rst_n;
     pins_seen[1] = rst_tsv_n;
     pins_seen[2] = rst_mgt_n;
+    link_high_last = link_high;
 
     // rst_n: first beat at edge 18, or 19 after a scan session
     // The output hold powers up unknown, so the first release may come
@@ -400,10 +415,13 @@
       ready_due = -1;
     end
 
-    // rst_tsv_n: link_ready low after ck_tsv edge E + 2, high after F + 2
+    // rst_tsv_n: link_ready high up to ck_tsv edge E + 2, low after it,
+    // high after F + 2; a queued command may still leave before E + 2
     if (checking && tsv_start >= 0) begin
-      if (at == tsv_start + 2 && link_was_up && !link_high)
-        fail($sformatf("link_ready low at ck_tsv edge E + 2 (E = %0d), it must stay high until then", tsv_start));
+      if (at <= tsv_start + 2 && link_was_up && !link_high)
+        fail($sformatf("link_ready low at edge %0d, before ck_tsv edge E + 2 (E = %0d)", at, tsv_start));
+      if (at <= tsv_start + 2 && tsv_edge(at))
+        foreach (command_before[g]) drain_commands += command_before[g] === 1'b1;
       if (at > tsv_start + 2 && (tsv_end < 0 || at <= tsv_end + 2) && !link_low)
         fail($sformatf("link_ready high at edge %0d, inside the link reset from ck_tsv edge %0d", at, tsv_start));
       if (tsv_end >= 0 && at == tsv_end + 3) begin
@@ -416,12 +434,22 @@
 
     // rst_mgt_n: req_ready low from edge 3, high after F + 1
     if (checking && mgt_start >= 0) begin
-      if (at >= mgt_fall + 3 && (mgt_end < 0 || at <= mgt_end + 1) && !ready_low)
+      if (at >= mgt_fall + 2 && (mgt_end < 0 || at <= mgt_end + 1) && !ready_low)
         fail($sformatf("req_ready high at edge %0d, inside rst_mgt_n (pin fell before edge %0d)", at, mgt_fall));
       if (mgt_end >= 0 && at == mgt_end + 2) begin
         release_checks++;
-        if (!ready_high)
+
+        // Two packets waiting in port 0's input registers leave no room
+        // for a beat until the first of them moves on, one edge later.
+        port0_late = config_before >= 2;
+        if (port0_late) note("port 0 holds two waiting packets at edge F + 2 of rst_mgt_n");
+        if (!(port0_late ? others_high : ready_high))
           fail($sformatf("req_ready not high after ck_mgt edge F + 1 (F = %0d, E = %0d)", mgt_end, mgt_start));
+        if (!port0_late) mgt_start = -1;
+      end
+      if (mgt_end >= 0 && at == mgt_end + 3) begin
+        if (ready_before[0] !== 1'b1)
+          fail($sformatf("port 0 req_ready not high after edge F + 2 with two packets waiting (F = %0d)", mgt_end));
         mgt_start = -1;
       end
     end
@@ -519,10 +547,13 @@
   // Vectors
   // ==========================================================================
 
+  localparam int MAX_PHASES = 512;
+
   logic [RECORD_BITS-1:0] raw [MAX_RECORDS];
-  int settings_of [256];
-  int event_of    [256];
-  int fall_of     [256];
+  int settings_of [MAX_PHASES];
+  int event_of    [MAX_PHASES];
+  int fall_of     [MAX_PHASES];
+  int vector_phases;
 
   task automatic load_vectors();
     foreach (raw[n]) raw[n] = '0;
@@ -1017,6 +1048,232 @@
   endtask
 
   // ==========================================================================
+  // Configuration packet waiting through rst_mgt_n
+  // ==========================================================================
+
+  // Two back-to-back writes to MAP0[5] and MAP0[6] on port 0. The first is
+  // taken from 40 edges before edge 1 of rst_mgt_n to edge 2, or offered
+  // at edge 3, with the domain reset at each of edges 6 to 9. A check phase
+  // reads both entries back and writes their reset values again.
+  localparam int WAIT_FIRST   = -2;
+  localparam int WAIT_LAST    = 40;
+  localparam int WAIT_STEPS   = 4 * (WAIT_LAST - WAIT_FIRST + 1);
+  localparam int WAIT_GAP     = 4;
+  localparam int WAIT_ADDRESS = 12'h105;
+  localparam int WAIT_DATA    = 8'h25;
+  localparam int OP_RESERVED  = 3;
+
+  int wait_phase  [WAIT_STEPS];
+  int wait_packet [WAIT_STEPS][2];
+  int wait_read   [WAIT_STEPS][2];
+
+  function automatic logic [39:0] config_command(int tag, bit write, int address);
+    return {4'(OP_CONFIG), 8'(tag), write, 15'd0, 12'(address)};
+  endfunction
+
+  // reset value of MAP{p}[i] (3.3)
+  function automatic int map_reset(int address);
+    int index;
+    index = (address - 12'h100) % 64;
+    return ((index % GROUPS) << 6) | index;
+  endfunction
+
+  function automatic int add_record(int kind, int phase, int port, int flags, int gap, logic [39:0] cmd,
+                                    logic [127:0] data, logic [255:0] outcome);
+    int number;
+    number = record_count;
+    if (number >= MAX_RECORDS || phase >= MAX_PHASES) begin
+      fail($sformatf("no room for record %0d of phase %0d", number, phase));
+      return 0;
+    end
+    record_kind[number]   = kind;
+    record_phase[number]  = phase;
+    record_port[number]   = port;
+    record_flags[number]  = flags;
+    record_gap[number]    = gap;
+    record_cmd[number]    = cmd;
+    record_data0[number]  = data;
+    record_data1[number]  = '0;
+    record_group[number]  = 0;
+    record_die[number]    = '0;
+    record_expect[number] = outcome;
+    record_count++;
+    if (phase > last_phase) last_phase = phase;
+    if (kind == REQUEST) port_records[port].push_back(number);
+    if (kind == EVENT) event_of[phase] = number;
+    return number;
+  endfunction
+
+  function automatic int add_config(int phase, int tag, bit write, int address, int data, int gap, int flags);
+    return add_record(REQUEST, phase, 0, RESPONSE | flags, gap, config_command(tag, write, address), 128'(data),
+                      {128'd0, 8'(CFG_OK), 88'd0, 32'(data)});
+  endfunction
+
+  function automatic void add_waiting_sweep();
+    int phase;
+    int delay;
+    phase = last_phase + 1;
+    for (int i = 0; i < 2; i++)
+      void'(add_config(phase, 3 + i, 1, WAIT_ADDRESS + i, map_reset(WAIT_ADDRESS + i), 0, 0));
+    for (int step = 0; step < WAIT_STEPS; step++) begin
+      phase++;
+      wait_phase[step] = phase;
+      wait_packet[step][0] = add_config(phase, 1, 1, WAIT_ADDRESS, WAIT_DATA, WAIT_GAP, SWEEP);
+      wait_packet[step][1] = add_config(phase, 2, 1, WAIT_ADDRESS + 1, WAIT_DATA, 0, SWEEP);
+
+      // The first packet is taken at edge WAIT_GAP + 1 of the phase and the
+      // pin falls after edge delay. Port 1 offers a request at edge 6 of the
+      // reset, so that one waits when req_ready rises.
+      delay = WAIT_FIRST + step / 4 + WAIT_GAP;
+      void'(add_record(EVENT, phase, 0, RESET_MANAGEMENT, 0, 40'((delay << 20) | (FROM_START << 16) | 4), '0, '0));
+      void'(add_record(REQUEST, phase, 1, RESPONSE, delay + 5, {4'(OP_RESERVED), 8'd1, 28'd0}, '0,
+                       {128'd0, 8'(ERROR), 120'd0}));
+      phase++;
+      for (int i = 0; i < 2; i++)
+        wait_read[step][i] = add_config(phase, 3 + i, 0, WAIT_ADDRESS + i, 0, 0, VALUE_FREE);
+      for (int i = 0; i < 2; i++)
+        void'(add_config(phase, 5 + i, 1, WAIT_ADDRESS + i, map_reset(WAIT_ADDRESS + i), 0, 0));
+    end
+  endfunction
+
+  task automatic run_waiting_sweep();
+    int delay;
+
+    // both entries at their reset values
+    run_phase(wait_phase[0] - 1);
+
+    for (int step = 0; step < WAIT_STEPS; step++) begin
+      // the domain reset rises at edge 6 + step % 4 of rst_mgt_n
+      delay = int'(record_cmd[event_of[wait_phase[step]]][35:20]);
+      @(posedge ck_core);
+      while (!mgt_edge(edge_now() + 1 + delay + 6 + step % 4)) @(posedge ck_core);
+      run_phase(wait_phase[step]);
+      run_phase(wait_phase[step] + 1);
+    end
+  endtask
+
+  // Each packet is answered once, CFG_OK exactly when its entry was
+  // written; the host agent holds every ABORT to abort_allowed.
+  function automatic void check_waiting_sweep();
+    int    aborted [2];
+    int    held    [2];
+    int    edge1;
+    int    offset;
+    int    number;
+    int    value;
+    int    expected_value;
+    string where;
+    string reason;
+    foreach (aborted[i]) begin
+      aborted[i] = 0;
+      held[i]    = 0;
+    end
+    for (int step = 0; step < WAIT_STEPS; step++) begin
+      edge1  = fall_of[wait_phase[step]] + 1;
+      offset = WAIT_FIRST + step / 4;
+      where  = $sformatf("waiting packet case, offset %0d, domain reset at edge %0d", offset, 6 + step % 4);
+      if (fall_of[wait_phase[step]] < 0) begin
+        fail($sformatf("%s: no rst_mgt_n", where));
+        continue;
+      end
+
+      // alignment of the case
+      if (!mgt_edge(edge1 + 5 + step % 4))
+        fail($sformatf("%s: the ck_mgt edges are not where the case needs them", where));
+      if (offset >= -1 && accept_edge[wait_packet[step][0]] != edge1 - offset)
+        fail($sformatf("%s: first packet taken at edge %0d of rst_mgt_n", where,
+                       accept_edge[wait_packet[step][0]] - edge1 + 1));
+      if (offset >= 0 && accept_edge[wait_packet[step][1]] != edge1 - offset + 1)
+        fail($sformatf("%s: second packet taken at edge %0d of rst_mgt_n", where,
+                       accept_edge[wait_packet[step][1]] - edge1 + 1));
+
+      for (int i = 0; i < 2; i++) begin
+        number = wait_packet[step][i];
+        if (!answered[number] || answer_code[number] < 0) begin
+          fail($sformatf("%s: %s never answered", where, describe(number)));
+          continue;
+        end
+        if (answer_code[number] == ABORT) aborted[i]++;
+        else if (answer_code[number] != CFG_OK)
+          fail($sformatf("%s: %s answered with code %02h", where, describe(number), answer_code[number]));
+        if (!abort_allowed(number, edge1, reason)) held[i]++;
+
+        // CFG_OK exactly when the entry was written
+        value          = int'(answer_value[wait_read[step][i]]);
+        expected_value = answer_code[number] == CFG_OK ? WAIT_DATA : map_reset(WAIT_ADDRESS + i);
+        if (!answered[wait_read[step][i]])
+          fail($sformatf("%s: the read back of %03h was never answered", where, WAIT_ADDRESS + i));
+        else if (value != expected_value)
+          fail($sformatf("%s: %03h reads %02h after %s was answered %s, expected %02h", where, WAIT_ADDRESS + i,
+                         value, describe(number), answer_code[number] == ABORT ? "ABORT" : "CFG_OK",
+                         expected_value));
+      end
+    end
+    note($sformatf("waiting packet case: %0d steps, ABORT for the first packet %0d and the second %0d", WAIT_STEPS,
+                   aborted[0], aborted[1]));
+    note($sformatf("waiting packet case: the first packet waited through the reset %0d times and the second %0d",
+                   held[0], held[1]));
+    if (held[0] == 0 || held[1] == 0)
+      fail("waiting packet case: a packet never waited through the reset");
+  endfunction
+
+  // ==========================================================================
+  // Long rst_tsv_n in mid-traffic
+  // ==========================================================================
+
+  // Writes of every port to every group, cut by a 12-cycle rst_tsv_n with
+  // the link reset at edge 5 of the pin in the first phase and at edge 6
+  // in the second. The mapping is the reset one, as the run writes none.
+  localparam int LINK_STEPS = 2;
+  localparam int LINK_DELAY = 12;
+
+  int link_phase [LINK_STEPS];
+
+  function automatic void add_link_resets();
+    int           phase;
+    int           number;
+    int           bank;
+    logic [21:0]  location;
+    logic [255:0] burst;
+    phase = last_phase;
+    for (int step = 0; step < LINK_STEPS; step++) begin
+      phase++;
+      link_phase[step] = phase;
+      for (int n = 0; n < 16; n++) begin
+        for (int port = 0; port < PORTS; port++) begin
+          bank     = (n + port) % 16;
+          location = {2'(port), 4'(step), 2'b11, 14'(n)};
+          burst    = ~memory_init(bank % GROUPS, 6'(bank), location);
+          number   = add_record(REQUEST, phase, port, STEER, 0, {4'(OP_WRITE), 8'(n), 6'(bank), location},
+                                burst[127:0], '0);
+          record_data1[number] = burst[255:128];
+          record_group[number] = bank % GROUPS;
+          record_die[number]   = {4'(OP_WRITE), 2'(port), 6'(n), 6'(bank), location, 24'd0};
+        end
+      end
+      void'(add_record(EVENT, phase, 0, RESET_LINK, 0, 40'((LINK_DELAY << 20) | (FROM_START << 16) | 12), '0, '0));
+    end
+  endfunction
+
+  task automatic run_link_resets();
+    for (int step = 0; step < LINK_STEPS; step++) begin
+      @(posedge ck_core);
+      while (!tsv_edge(edge_now() + 1 + LINK_DELAY + 5 + step)) @(posedge ck_core);
+      drain_commands  = 0;
+      link_reset_edge = -1;
+      run_phase(link_phase[step]);
+      note($sformatf("phase %0d: link reset at edge %0d of rst_tsv_n, %0d commands left before ck_tsv edge E + 2",
+                     link_phase[step], link_reset_edge, drain_commands));
+      if (link_reset_edge != 5 + step)
+        fail($sformatf("phase %0d: link reset at edge %0d of rst_tsv_n, the case needs edge %0d", link_phase[step],
+                       link_reset_edge, 5 + step));
+      if (drain_commands == 0)
+        fail($sformatf("phase %0d: no queued command left between the rst_tsv_n pin and ck_tsv edge E + 2",
+                       link_phase[step]));
+    end
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -1046,6 +1303,9 @@
     mgt_low     = 0;
     #1;
     load_vectors();
+    vector_phases = last_phase;
+    if (test_name == "reset_mgt") add_waiting_sweep();
+    if (test_name == "reset_tsv") add_link_resets();
 
     // reset from whatever state the slice starts in
     cycles(10);
@@ -1062,7 +1322,9 @@
     for (int g = 0; g < GROUPS; g++) link_low_seen[g] = 1;
     recover(RESET_SLICE, released, 0);
 
-    for (int phase = 1; phase <= last_phase; phase++) run_phase(phase);
+    for (int phase = 1; phase <= vector_phases; phase++) run_phase(phase);
+    if (test_name == "reset_mgt") run_waiting_sweep();
+    if (test_name == "reset_tsv") run_link_resets();
 
     // idle, then every group's die must hold all read credits again
     current_phase = last_phase + 1;
@@ -1073,6 +1335,7 @@
                        READ_CREDITS));
     if (pending_count() != 0) fail("requests still pending at the end");
     report_sweep();
+    if (test_name == "reset_mgt") check_waiting_sweep();
     note($sformatf("%0d reset releases checked to the edge", release_checks));
     note($sformatf("req_ready and rsp_valid steady between edges through %0d req_valid rises", valid_rises));
     if (config_depth_worst > 1)
