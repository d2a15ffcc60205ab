// ============================================================================
// divider_phase_tb.sv : divided clock phase after reset and scan exit
// ============================================================================

`timescale 1ps/100fs

module divider_phase_tb;

    localparam realtime CORE_PERIOD = 941.2;
    localparam realtime SCAN_PERIOD = 4000.0;
    localparam realtime TOLERANCE   = 0.05;

    // Divided clocks: ck_tsv_out and die port gates, then the ck_mgt gates
    localparam int CLOCKS     = 13;
    localparam int TSV_CLOCKS = 8;

    // Core edges counted from the first edge after a release
    localparam int REALIGN_EDGE   = 5;
    localparam int FIRST_TSV_EDGE = 6;
    localparam int FIRST_MGT_EDGE = 8;
    localparam int WINDOW_END     = 40;

    `include "slice_ports.svh"

    xbar_slice dut (.*);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // ck_core rises at (k + 0.5) periods, so every edge has an index
    initial begin
        ck_core = 1'b0;
        forever begin
            #(CORE_PERIOD / 2.0);
            ck_core = ~ck_core;
        end
    end

    function automatic int core_edge_at(realtime t);
        return $rtoi((t - CORE_PERIOD / 2.0) / CORE_PERIOD + 0.5);
    endfunction

    function automatic bit on_core_edge(realtime t);
        realtime offset;
        offset = t - CORE_PERIOD / 2.0 - core_edge_at(t) * CORE_PERIOD;
        return (offset < TOLERANCE) && (offset > -TOLERANCE);
    endfunction

    // ------------------------------------------------------------------------
    // Monitored clocks
    // ------------------------------------------------------------------------

    wire [CLOCKS-1:0] divided = {
        dut.u_config.ck_mgt,
        dut.u_map3.ck_mgt,
        dut.u_map2.ck_mgt,
        dut.u_map1.ck_mgt,
        dut.u_map0.ck_mgt,
        dut.u_die3.ck_tsv,
        dut.u_die2.ck_tsv,
        dut.u_die1.ck_tsv,
        dut.u_die0.ck_tsv,
        ck_tsv_out3,
        ck_tsv_out2,
        ck_tsv_out1,
        ck_tsv_out0
    };

    string names [CLOCKS] = '{
        "ck_tsv_out0", "ck_tsv_out1", "ck_tsv_out2", "ck_tsv_out3",
        "u_die0 ck_tsv", "u_die1 ck_tsv", "u_die2 ck_tsv", "u_die3 ck_tsv",
        "u_map0 ck_mgt", "u_map1 ck_mgt", "u_map2 ck_mgt", "u_map3 ck_mgt",
        "u_config ck_mgt"
    };

    // ------------------------------------------------------------------------
    // Release events
    // ------------------------------------------------------------------------

    int    event_base = -1000;
    string event_name;
    int    event_count;
    int    failures;

    int    first_edge   [CLOCKS];
    int    window_edges [CLOCKS];
    bit    window_wrong [CLOCKS];

    function automatic int expected_edges(int clock);
        int step;
        int first;
        step  = (clock < TSV_CLOCKS) ? 2 : 4;
        first = (clock < TSV_CLOCKS) ? FIRST_TSV_EDGE : FIRST_MGT_EDGE;
        return (WINDOW_END - first) / step + 1;
    endfunction

    function automatic bit expected_at(int clock, int count);
        int step;
        int first;
        step  = (clock < TSV_CLOCKS) ? 2 : 4;
        first = (clock < TSV_CLOCKS) ? FIRST_TSV_EDGE : FIRST_MGT_EDGE;
        return (count >= first) && ((count - first) % step == 0);
    endfunction

    // Edges after the realigning edge must follow the fixed pattern
    task automatic close_event();
        int tsv_first;
        int mgt_first;
        bit good;
        if (event_count == 0) begin
            return;
        end
        good      = 1'b1;
        tsv_first = first_edge[0];
        mgt_first = first_edge[TSV_CLOCKS];
        for (int i = 0; i < CLOCKS; i++) begin
            if (window_wrong[i] || window_edges[i] != expected_edges(i)) begin
                good = 1'b0;
                $display("  %-16s %s: %0d edges in the window, %0s", names[i], event_name,
                         window_edges[i], window_wrong[i] ? "some off the pattern" : "count wrong");
            end
            if (first_edge[i] != ((i < TSV_CLOCKS) ? tsv_first : mgt_first)) begin
                good = 1'b0;
            end
        end
        if (tsv_first != FIRST_TSV_EDGE || mgt_first != FIRST_MGT_EDGE) begin
            good = 1'b0;
        end
        $display("%-34s first ck_tsv edge %2d, first ck_mgt edge %2d  %s",
                 event_name, tsv_first, mgt_first, good ? "ok" : "WRONG");
        if (!good) begin
            failures++;
        end
    endtask

    // Called with the time of the pin change; the first core edge after it
    // is edge 1.
    task automatic open_event(string name, realtime t);
        close_event();
        event_name  = name;
        event_count = event_count + 1;
        event_base  = core_edge_at(t + CORE_PERIOD / 2.0);
        for (int i = 0; i < CLOCKS; i++) begin
            first_edge[i]   = -1;
            window_edges[i] = 0;
            window_wrong[i] = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Period and edge checks
    // ------------------------------------------------------------------------

    realtime last_rise    [CLOCKS];
    realtime min_period   [CLOCKS];
    realtime max_period   [CLOCKS];
    realtime min_func     [CLOCKS];
    int      edges        [CLOCKS];
    int      short_count  [CLOCKS];
    int      off_grid     [CLOCKS];
    int      bad_width    [CLOCKS];

    for (genvar c = 0; c < CLOCKS; c++) begin : g_clock

        always @(posedge divided[c]) begin
            realtime now;
            realtime period;
            realtime nominal;
            int      count;
            now     = $realtime;
            nominal = (c < TSV_CLOCKS) ? 2.0 * CORE_PERIOD : 4.0 * CORE_PERIOD;
            // Each gate enable register holds an arbitrary value for the
            // first core edge after power-up, so that edge starts no period.
            if (edges[c] > 0 && last_rise[c] > CORE_PERIOD) begin
                period = now - last_rise[c];
                if (period < min_period[c]) begin
                    min_period[c] = period;
                end
                if (period > max_period[c]) begin
                    max_period[c] = period;
                end
                if (!scan_mode && period < min_func[c]) begin
                    min_func[c] = period;
                end
                if (period < nominal - TOLERANCE) begin
                    short_count[c]++;
                    $display("SHORT %s period %0.1f ps at %0.1f ps", names[c], period, now);
                end
            end
            if (!scan_mode && !on_core_edge(now)) begin
                off_grid[c]++;
                $display("OFF GRID %s edge at %0.1f ps", names[c], now);
            end
            if (!scan_mode && event_count > 0) begin
                count = core_edge_at(now) - event_base + 1;
                if (count >= REALIGN_EDGE && count <= WINDOW_END) begin
                    window_edges[c]++;
                    if (!expected_at(c, count)) begin
                        window_wrong[c] = 1'b1;
                    end
                    if (first_edge[c] < 0) begin
                        first_edge[c] = count;
                    end
                end
            end
            last_rise[c] = now;
            edges[c]++;
        end

        // The high phase is one ck_core high phase
        always @(negedge divided[c]) begin
            if (!scan_mode && edges[c] > 0) begin
                if ($realtime - last_rise[c] > CORE_PERIOD / 2.0 + TOLERANCE
                    || $realtime - last_rise[c] < CORE_PERIOD / 2.0 - TOLERANCE) begin
                    bad_width[c]++;
                end
            end
        end

    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task automatic run_cycles(int cycles);
        repeat (cycles) begin
            @(posedge ck_core);
        end
    endtask

    // Pin changes land at a random point inside a core cycle
    task automatic random_offset();
        @(posedge ck_core);
        #(10.0 + $urandom_range(0, 900));
    endtask

    task automatic pulse_rst_n(int low_cycles);
        random_offset();
        rst_n = 1'b0;
        run_cycles(low_cycles - 1);
        random_offset();
        rst_n = 1'b1;
        open_event($sformatf("rst_n release after %0d cycles", low_cycles), $realtime);
        run_cycles(WINDOW_END + 8);
    endtask

    // scan_mode falls while scan_clk and ck_core are both low, because the
    // root mux would otherwise pass a runt pulse
    task automatic scan_session(int shifts, bit reset_through);
        random_offset();
        if (reset_through) begin
            rst_n = 1'b0;
        end
        random_offset();
        scan_mode = 1'b1;
        scan_en   = 1'b1;
        #(SCAN_PERIOD + 500.0);
        repeat (shifts) begin
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
            #(SCAN_PERIOD / 2.0);
        end
        @(negedge ck_core);
        #(50.0 + $urandom_range(0, 350));
        scan_mode = 1'b0;
        scan_en   = 1'b0;
        open_event($sformatf("scan exit after %0d shifts", shifts), $realtime);
        run_cycles(WINDOW_END + 8);
        if (reset_through) begin
            random_offset();
            rst_n = 1'b1;
            open_event("rst_n release after scan", $realtime);
            run_cycles(WINDOW_END + 8);
        end
    endtask

    initial begin
        for (int i = 0; i < CLOCKS; i++) begin
            edges[i]       = 0;
            min_period[i]  = 1.0e9;
            max_period[i]  = 0.0;
            min_func[i]    = 1.0e9;
            short_count[i] = 0;
            off_grid[i]    = 0;
            bad_width[i]   = 0;
        end
        event_count = 0;
        failures    = 0;
        drive_idle_inputs();
        scan_clk  = 1'b0;
        scan_mode = 1'b0;
        scan_en   = 1'b0;
        rst_tsv_n = 1'b1;
        rst_mgt_n = 1'b1;
        rst_n     = 1'b0;

        // Power-up reset
        run_cycles($urandom_range(6, 30));
        random_offset();
        rst_n = 1'b1;
        open_event("rst_n release at power-up", $realtime);
        run_cycles(WINDOW_END + 8);

        // Resets of the minimum and other lengths
        pulse_rst_n(4);
        pulse_rst_n($urandom_range(5, 12));
        pulse_rst_n($urandom_range(13, 60));

        // Scan, then rst_n
        scan_session($urandom_range(1, 12), 1'b0);
        pulse_rst_n(4);
        scan_session($urandom_range(3, 20), 1'b1);
        close_event();

        report();
        $finish;
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    task automatic report();
        int bad;
        bad = failures;
        $display("");
        $display("%-16s %7s %6s %10s %10s %10s %10s %6s %6s", "clock", "nominal", "edges",
                 "min ns", "min func", "max ns", "short", "offgrid", "width");
        for (int i = 0; i < CLOCKS; i++) begin
            realtime nominal;
            nominal = (i < TSV_CLOCKS) ? 2.0 * CORE_PERIOD : 4.0 * CORE_PERIOD;
            $display("%-16s %7.4f %6d %10.4f %10.4f %10.4f %10d %6d %6d", names[i], nominal / 1000.0,
                     edges[i], min_period[i] / 1000.0, min_func[i] / 1000.0, max_period[i] / 1000.0,
                     short_count[i], off_grid[i], bad_width[i]);
            bad = bad + short_count[i] + off_grid[i] + bad_width[i];
            if (edges[i] < 100) begin
                bad++;
            end
        end
        $display("");
        if (bad == 0) begin
            $display("DIVIDER PHASE PASS (%0d releases)", event_count);
        end else begin
            $display("DIVIDER PHASE FAIL (%0d problems)", bad);
        end
    endtask

endmodule
