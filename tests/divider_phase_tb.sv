// ============================================================================
// divider_phase_tb.sv : root and divided clocks across reset and scan
// ============================================================================

`timescale 1ps/100fs

module divider_phase_tb;

    localparam realtime CORE_PERIOD = 941.2;
    localparam realtime SCAN_PERIOD = 4000.0;
    localparam realtime TOLERANCE   = 0.05;

    // Divided clocks (ck_tsv_out, die port gates, ck_mgt gates), then the root
    localparam int CLOCKS     = 14;
    localparam int TSV_CLOCKS = 8;
    localparam int ROOT       = 13;

    // Core edges counted from the first edge after the rst_n pin rises
    localparam int REALIGN_EDGE   = 5;
    localparam int FIRST_TSV_EDGE = 6;
    localparam int FIRST_MGT_EDGE = 8;

    // Core edges counted from the first edge after scan_mode falls
    localparam int EXIT_ROOT_EDGE      = 3;
    localparam int EXIT_REALIGN_EDGE   = 7;
    localparam int EXIT_FIRST_TSV_EDGE = 8;
    localparam int EXIT_FIRST_MGT_EDGE = 10;

    // The switch synchronizer and the gate enables power up unknown, so
    // the first core edges may be dropped and start no period.
    localparam int POWER_UP_EDGES = 3;

    // A scan session holds at least two scan_clk rising edges
    localparam int MIN_SHIFTS = 2;

    // The first scan_clk edge comes at least this long after scan_mode rises
    localparam realtime ENTRY_SPACING = 2000.0;

    localparam int WINDOW_END  = 40;
    localparam int SESSIONS    = 12;
    localparam int PRINT_LIMIT = 16;

    `include "slice_ports.svh"

    xbar_slice dut (.*);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    typedef enum int {NO_SOURCE, CORE_SOURCE, SCAN_SOURCE} source_t;

    int      core_rises     = 0;
    realtime core_last_rise = -1.0e9;
    bit      core_stop      = 1'b0;
    bit      core_held      = 1'b0;
    int      scan_rises     = 0;
    realtime scan_last_rise = -1.0e9;
    int      mode_changes   = 0;

    always @(scan_mode) begin
        mode_changes++;
    end

    // A stop holds ck_core low from the rise that would come next. The rise
    // count and time are updated before the pin, so every clock derived from
    // ck_core sees them at its own edge.
    initial begin
        ck_core = 1'b0;
        forever begin
            #(CORE_PERIOD / 2.0);
            if (core_stop) begin
                core_held = 1'b1;
                wait (!core_stop);
                core_held = 1'b0;
            end
            core_rises++;
            core_last_rise = $realtime;
            ck_core = 1'b1;
            #(CORE_PERIOD / 2.0);
            ck_core = 1'b0;
        end
    end

    task automatic stop_core();
        core_stop = 1'b1;
        wait (core_held);
    endtask

    task automatic start_core();
        core_stop = 1'b0;
    endtask

    task automatic scan_pulse();
        scan_rises++;
        scan_last_rise = $realtime;
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b0;
        #(SCAN_PERIOD / 2.0);
    endtask

    // The two clocks are asynchronous and can rise together, and then the
    // edge is taken as the one that scan_mode selects.
    function automatic source_t source_at(realtime t);
        bit core_edge;
        bit scan_edge;
        core_edge = ck_core && t - core_last_rise < TOLERANCE;
        scan_edge = scan_clk && t - scan_last_rise < TOLERANCE;
        if (core_edge && scan_edge) begin
            return scan_mode ? SCAN_SOURCE : CORE_SOURCE;
        end
        if (core_edge) begin
            return CORE_SOURCE;
        end
        if (scan_edge) begin
            return SCAN_SOURCE;
        end
        return NO_SOURCE;
    endfunction

    // ------------------------------------------------------------------------
    // Monitored clocks
    // ------------------------------------------------------------------------

    wire [CLOCKS-1:0] monitored = {
        dut.clk_root,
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
        "u_config ck_mgt", "clk_root"
    };

    function automatic int divide_ratio(int clock);
        if (clock == ROOT) begin
            return 1;
        end
        return (clock < TSV_CLOCKS) ? 2 : 4;
    endfunction

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    // An event is an rst_n release or a scan session. A session opens when
    // scan_mode rises, and its edge window is armed when scan_mode falls.
    int    event_count = 0;
    int    failures    = 0;
    string event_name;
    bit    event_exit;
    bit    window_armed;
    int    event_base;
    int    session_shifts;
    int    faults_at_open;
    int    root_first;

    int    first_edge         [CLOCKS];
    int    window_edges       [CLOCKS];
    bit    window_wrong       [CLOCKS];
    int    session_scan_edges [CLOCKS];

    function automatic int window_start();
        return event_exit ? EXIT_REALIGN_EDGE : REALIGN_EDGE;
    endfunction

    function automatic int expected_first(int clock);
        if (clock == ROOT) begin
            return event_exit ? EXIT_ROOT_EDGE : 1;
        end
        if (clock < TSV_CLOCKS) begin
            return event_exit ? EXIT_FIRST_TSV_EDGE : FIRST_TSV_EDGE;
        end
        return event_exit ? EXIT_FIRST_MGT_EDGE : FIRST_MGT_EDGE;
    endfunction

    function automatic int expected_edges(int clock);
        return (WINDOW_END - expected_first(clock)) / divide_ratio(clock) + 1;
    endfunction

    function automatic bit expected_at(int clock, int count);
        int first;
        first = expected_first(clock);
        return (count >= first) && ((count - first) % divide_ratio(clock) == 0);
    endfunction

    // ------------------------------------------------------------------------
    // Pulse faults
    // ------------------------------------------------------------------------

    int faults = 0;

    int      edges        [CLOCKS];
    realtime last_rise    [CLOCKS];
    source_t last_source  [CLOCKS];
    int      last_core    [CLOCKS];
    int      last_mode    [CLOCKS];
    realtime min_period   [CLOCKS];
    realtime max_period   [CLOCKS];
    int      short_count  [CLOCKS];
    int      off_grid     [CLOCKS];
    int      bad_width    [CLOCKS];
    int      wrong_source [CLOCKS];
    int      early        [CLOCKS];
    int      missed       [CLOCKS];

    task automatic fault(string kind, int clock, string detail);
        faults++;
        if (faults - faults_at_open <= PRINT_LIMIT) begin
            $display("%-10s %-16s %s", kind, names[clock], detail);
        end
    endtask

    // Close the previous event, with its window checks and its line
    task automatic close_event();
        int tsv_first;
        int mgt_first;
        bit good;
        if (event_count == 0) begin
            return;
        end
        good      = (faults == faults_at_open);
        tsv_first = first_edge[0];
        mgt_first = first_edge[TSV_CLOCKS];
        for (int i = 0; i < ROOT; i++) begin
            if (window_wrong[i] || window_edges[i] != expected_edges(i)) begin
                good = 1'b0;
                $display("  %-16s %0d edges in the window, %0s", names[i], window_edges[i],
                         window_wrong[i] ? "some off the pattern" : "count wrong");
            end
            if (first_edge[i] != expected_first(i)) begin
                good = 1'b0;
            end
        end
        if (root_first != expected_first(ROOT)) begin
            good = 1'b0;
        end
        if (event_exit) begin
            for (int i = 0; i < CLOCKS; i++) begin
                if (session_scan_edges[i] != session_shifts) begin
                    good = 1'b0;
                    missed[i]++;
                    $display("  %-16s %0d of %0d scan_clk edges", names[i], session_scan_edges[i],
                             session_shifts);
                end
            end
        end
        $display("%-60s root edge %0d, first ck_tsv edge %0d, first ck_mgt edge %0d, %0d faults  %s",
                 event_name, root_first, tsv_first, mgt_first, faults - faults_at_open,
                 good ? "ok" : "WRONG");
        if (!good) begin
            failures++;
        end
    endtask

    task automatic open_event(string name, bit exit_event);
        close_event();
        event_name     = name;
        event_exit     = exit_event;
        event_count    = event_count + 1;
        faults_at_open = faults;
        root_first     = -1;
        window_armed   = 1'b0;
        for (int i = 0; i < CLOCKS; i++) begin
            first_edge[i]         = -1;
            window_edges[i]       = 0;
            window_wrong[i]       = 1'b0;
            session_scan_edges[i] = 0;
        end
    endtask

    // The first core edge after this call is edge 1
    task automatic arm_window();
        event_base   = core_rises;
        window_armed = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Pulse checks on every monitored clock
    // ------------------------------------------------------------------------

    for (genvar c = 0; c < CLOCKS; c++) begin : g_clock

        always @(posedge monitored[c]) begin
            realtime now;
            realtime period;
            realtime limit;
            source_t source;
            int      count;
            now    = $realtime;
            source = source_at(now);

            // Source of the edge
            if (source == NO_SOURCE) begin
                off_grid[c]++;
                fault("OFF GRID", c, $sformatf("rise at %0.1f ps, %0.1f ps after ck_core rose",
                                               now, now - core_last_rise));
            end else if (source == CORE_SOURCE && scan_mode) begin
                wrong_source[c]++;
                fault("SOURCE", c, $sformatf("ck_core edge %0d at %0.1f ps with scan_mode high",
                                             core_rises, now));
            end else if (source == SCAN_SOURCE && !scan_mode) begin
                wrong_source[c]++;
                fault("SOURCE", c, $sformatf("scan_clk edge at %0.1f ps with scan_mode low", now));
            end

            // Period against the source. Across a change of source the
            // pin rules give at least the entry spacing.
            if (edges[c] > 0 && last_core[c] > POWER_UP_EDGES) begin
                period = now - last_rise[c];
                if (source == CORE_SOURCE && last_source[c] == CORE_SOURCE) begin
                    limit = divide_ratio(c) * CORE_PERIOD;
                end else if (source == SCAN_SOURCE && last_source[c] == SCAN_SOURCE) begin
                    limit = SCAN_PERIOD;
                end else begin
                    limit = ENTRY_SPACING;
                end
                if (period < min_period[c]) begin
                    min_period[c] = period;
                end
                if (period > max_period[c]) begin
                    max_period[c] = period;
                end
                if (period < limit - TOLERANCE) begin
                    short_count[c]++;
                    fault("SHORT", c, $sformatf("period %0.1f ps at %0.1f ps", period, now));
                end
            end

            // The root passes every core edge in functional mode
            if (c == ROOT && source == CORE_SOURCE && last_source[c] == CORE_SOURCE
                && last_core[c] > POWER_UP_EDGES && last_mode[c] == mode_changes
                && core_rises != last_core[c] + 1) begin
                missed[c]++;
                fault("MISSED", c, $sformatf("ck_core edges %0d to %0d before %0.1f ps",
                                             last_core[c] + 1, core_rises - 1, now));
            end

            // Edges in the event window
            if (source == SCAN_SOURCE) begin
                session_scan_edges[c]++;
            end
            if (window_armed && source != SCAN_SOURCE) begin
                count = core_rises - event_base;
                if (c == ROOT) begin
                    if (root_first < 0) begin
                        root_first = count;
                    end
                    if (event_exit && count < EXIT_ROOT_EDGE) begin
                        early[c]++;
                        fault("EARLY", c, $sformatf("rise at %0.1f ps, edge %0d after scan_mode fell",
                                                    now, count));
                    end
                end else begin
                    if (event_exit && count < EXIT_REALIGN_EDGE) begin
                        early[c]++;
                        fault("EARLY", c, $sformatf("rise at %0.1f ps, edge %0d after scan_mode fell",
                                                    now, count));
                    end
                    if (first_edge[c] < 0 && (event_exit || count >= window_start())) begin
                        first_edge[c] = count;
                    end
                    if (count >= window_start() && count <= WINDOW_END) begin
                        window_edges[c]++;
                        if (!expected_at(c, count)) begin
                            window_wrong[c] = 1'b1;
                        end
                    end
                end
            end

            last_rise[c]   = now;
            last_source[c] = source;
            last_core[c]   = core_rises;
            last_mode[c]   = mode_changes;
            edges[c]++;
        end

        // The high phase is that of the source
        always @(negedge monitored[c]) begin
            realtime width;
            realtime high;
            if (edges[c] > 0 && last_source[c] != NO_SOURCE) begin
                width = $realtime - last_rise[c];
                high  = (last_source[c] == CORE_SOURCE) ? CORE_PERIOD / 2.0 : SCAN_PERIOD / 2.0;
                if (width > high + TOLERANCE || width < high - TOLERANCE) begin
                    bad_width[c]++;
                    fault("WIDTH", c, $sformatf("high %0.1f ps from %0.1f ps", width, last_rise[c]));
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

    // A random point of the high or the low phase, clear of both edges
    task automatic core_phase(bit high);
        @(posedge ck_core);
        if (high) begin
            #(1.0 + $urandom_range(0, 4680) / 10.0);
        end else begin
            #(472.0 + $urandom_range(0, 4680) / 10.0);
        end
    endtask

    task automatic pulse_rst_n(int low_cycles);
        random_offset();
        rst_n = 1'b0;
        run_cycles(low_cycles - 1);
        random_offset();
        rst_n = 1'b1;
        open_event($sformatf("rst_n release after %0d cycles", low_cycles), 1'b0);
        arm_window();
        run_cycles(WINDOW_END + 8);
    endtask

    function automatic string entry_name(int kind);
        case (kind)
            0:       return "core high";
            1:       return "core low";
            2:       return "core stopped";
            default: return "core stopped in shift";
        endcase
    endfunction

    function automatic string exit_name(int kind);
        case (kind)
            0:       return "core high";
            1:       return "core low";
            default: return "core stopped";
        endcase
    endfunction

    // Entry kinds: 0 and 1 change scan_mode in the high or low core phase,
    // 2 stops ck_core and restarts it during the shift, 3 keeps it stopped
    // through the shift. Exit kinds: 0 high, 1 low, 2 stopped.
    task automatic scan_session(int number, int shifts, bit reset_through);
        int      entry_kind;
        int      exit_kind;
        realtime first_rise;
        realtime restart;
        string   name;
        entry_kind = number % 4;
        exit_kind  = number % 3;
        first_rise = ((number / 4) % 2 == 0) ? ENTRY_SPACING : ENTRY_SPACING + $urandom_range(0, 3000);

        random_offset();
        if (reset_through) begin
            rst_n = 1'b0;
            run_cycles(4);
        end

        // Entry
        if (entry_kind >= 2) begin
            stop_core();
            #(1.0 + $urandom_range(0, 2000));
        end else begin
            core_phase(entry_kind == 0);
        end
        name = $sformatf("scan %0d in %s, out %s, %0d shifts", number, entry_name(entry_kind),
                         exit_name(exit_kind), shifts);
        if (reset_through) begin
            name = {name, ", rst_n low"};
        end
        scan_mode = 1'b1;
        scan_en   = 1'b1;
        open_event(name, 1'b1);
        session_shifts = shifts;
        if (entry_kind == 2) begin
            restart = 100.0 + $urandom_range(0, shifts * 4000);
            fork
                begin
                    #(restart);
                    start_core();
                end
            join_none
        end

        // Shift
        #(first_rise);
        repeat (shifts) begin
            scan_pulse();
        end

        // Exit
        if (exit_kind == 2) begin
            stop_core();
            #(1.0 + $urandom_range(0, 2000));
        end else begin
            start_core();
            core_phase(exit_kind == 0);
        end
        scan_mode = 1'b0;
        scan_en   = 1'b0;
        arm_window();
        if (exit_kind == 2) begin
            #(100.0 + $urandom_range(0, 10000));
            start_core();
        end
        run_cycles(WINDOW_END + 8);

        if (reset_through) begin
            random_offset();
            rst_n = 1'b1;
            open_event("rst_n release after scan", 1'b0);
            arm_window();
            run_cycles(WINDOW_END + 8);
        end
    endtask

    initial begin
        for (int i = 0; i < CLOCKS; i++) begin
            edges[i]        = 0;
            last_rise[i]    = 0.0;
            last_source[i]  = NO_SOURCE;
            last_core[i]    = 0;
            last_mode[i]    = 0;
            min_period[i]   = 1.0e9;
            max_period[i]   = 0.0;
            short_count[i]  = 0;
            off_grid[i]     = 0;
            bad_width[i]    = 0;
            wrong_source[i] = 0;
            early[i]        = 0;
            missed[i]       = 0;
        end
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
        open_event("rst_n release at power-up", 1'b0);
        arm_window();
        run_cycles(WINDOW_END + 8);

        // Resets of the minimum and other lengths
        pulse_rst_n(4);
        pulse_rst_n($urandom_range(5, 12));
        pulse_rst_n($urandom_range(13, 60));

        // Every entry kind with every exit kind, and the shortest sessions
        for (int s = 0; s < SESSIONS; s++) begin
            scan_session(s, (s % 5 == 1) ? MIN_SHIFTS + s / 5 : $urandom_range(MIN_SHIFTS + 3, 20),
                         s % 5 == 4);
            if (s % 6 == 5) begin
                pulse_rst_n(4);
            end
        end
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
        $display("%-16s %7s %6s %8s %8s %6s %7s %6s %6s %6s %6s", "clock", "nominal", "edges",
                 "min ns", "max ns", "short", "offgrid", "width", "source", "early", "missed");
        for (int i = 0; i < CLOCKS; i++) begin
            $display("%-16s %7.4f %6d %8.4f %8.4f %6d %7d %6d %6d %6d %6d", names[i],
                     divide_ratio(i) * CORE_PERIOD / 1000.0, edges[i], min_period[i] / 1000.0,
                     max_period[i] / 1000.0, short_count[i], off_grid[i], bad_width[i],
                     wrong_source[i], early[i], missed[i]);
            bad = bad + short_count[i] + off_grid[i] + bad_width[i] + wrong_source[i]
                + early[i] + missed[i];
            if (edges[i] < 100) begin
                bad++;
            end
        end
        $display("");
        if (bad == 0) begin
            $display("DIVIDER PHASE PASS (%0d events)", event_count);
        end else begin
            $display("DIVIDER PHASE FAIL (%0d problems)", bad);
        end
    endtask

endmodule
