// ============================================================================
// four_state_reset_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ps/100fs

module four_state_reset_tb;

    localparam realtime CORE_PERIOD = 941.2;

    // Edges after the power-up release before the outputs are judged
    localparam int SETTLED = 40;

    `include "slice_ports.svh"

    xbar_slice dut (.*);

    initial begin
        ck_core = 1'b0;
        forever begin
            #(CORE_PERIOD / 2.0);
            ck_core = ~ck_core;
        end
    end

    // ------------------------------------------------------------------------
    // Checked outputs
    // ------------------------------------------------------------------------

    localparam int PORT_CHECKS   = 3;
    localparam int GROUP_CHECKS  = 6;
    localparam int INNER_CHECKS  = 14;
    localparam int OUTPUT_CHECKS = 4 * PORT_CHECKS + 4 * GROUP_CHECKS + 2;
    localparam int CHECKS        = OUTPUT_CHECKS + INNER_CHECKS;

    wire [3:0] req_ready    = {host3_req_ready, host2_req_ready, host1_req_ready, host0_req_ready};
    wire [3:0] rsp_valid    = {host3_rsp_valid, host2_rsp_valid, host1_rsp_valid, host0_rsp_valid};
    wire [3:0] cmd_valid    = {dg3_cmd_valid, dg2_cmd_valid, dg1_cmd_valid, dg0_cmd_valid};
    wire [3:0] wdata_valid  = {dg3_wdata_valid, dg2_wdata_valid, dg1_wdata_valid, dg0_wdata_valid};
    wire [3:0] rdata_credit = {dg3_rdata_credit, dg2_rdata_credit, dg1_rdata_credit, dg0_rdata_credit};
    wire [3:0] link_ready   = {dg3_link_ready, dg2_link_ready, dg1_link_ready, dg0_link_ready};
    wire [3:0] tsv_out      = {ck_tsv_out3, ck_tsv_out2, ck_tsv_out1, ck_tsv_out0};

    wire [3:0][136:0] response = {
        {host3_rsp_last, host3_rsp_tag, host3_rsp_data},
        {host2_rsp_last, host2_rsp_tag, host2_rsp_data},
        {host1_rsp_last, host1_rsp_tag, host1_rsp_data},
        {host0_rsp_last, host0_rsp_tag, host0_rsp_data}
    };

    wire [3:0][63:0]  command = {dg3_cmd, dg2_cmd, dg1_cmd, dg0_cmd};
    wire [3:0][255:0] wdata   = {dg3_wdata, dg2_wdata, dg1_wdata, dg0_wdata};

    string names [CHECKS];
    int    x_samples [CHECKS];
    bit    unknown [CHECKS];
    int    edge_count;
    int    powerup_unknown;

    // One sample of every check, data judged only where its valid is high
    task automatic sample();
        int i;
        i = 0;
        for (int p = 0; p < 4; p++) begin
            unknown[i]     = $isunknown(req_ready[p]);
            unknown[i + 1] = $isunknown(rsp_valid[p]);
            unknown[i + 2] = (rsp_valid[p] !== 1'b0) && $isunknown(response[p]);
            i = i + PORT_CHECKS;
        end
        for (int g = 0; g < 4; g++) begin
            unknown[i]     = $isunknown(cmd_valid[g]) || ((cmd_valid[g] !== 1'b0) && $isunknown(command[g]));
            unknown[i + 1] = $isunknown(wdata_valid[g]) || ((wdata_valid[g] !== 1'b0) && $isunknown(wdata[g]));
            unknown[i + 2] = $isunknown(rdata_credit[g]);
            unknown[i + 3] = $isunknown(link_ready[g]);
            unknown[i + 4] = $isunknown(tsv_out[g]);
            unknown[i + 5] = 1'b0;
            i = i + GROUP_CHECKS;
        end
        unknown[i]      = $isunknown(scan_out);
        unknown[i + 1]  = $isunknown(pass_east);
        unknown[i + 2]  = $isunknown(dut.clk_root);
        unknown[i + 3]  = $isunknown(dut.tsv_next_early);
        unknown[i + 4]  = $isunknown(dut.mgt_next_early);
        unknown[i + 5]  = $isunknown(dut.output_hold);
        unknown[i + 6]  = $isunknown(dut.core_reset);
        unknown[i + 7]  = $isunknown(dut.tsv_reset);
        unknown[i + 8]  = $isunknown(dut.mgt_reset);
        unknown[i + 9]  = $isunknown(dut.map_reset);
        unknown[i + 10] = $isunknown(dut.host_hold);
        unknown[i + 11] = $isunknown(dut.tsv_quiesce);
        unknown[i + 12] = $isunknown(dut.reset_done);
        unknown[i + 13] = $isunknown(dut.u_config.rsp_valid) || $isunknown(dut.u_config.map_write)
                        || $isunknown(dut.u_balance.throttle) || $isunknown(dut.map_entries);
        unknown[i + 14] = $isunknown(dut.window) || $isunknown(dut.share) || $isunknown(dut.count);
        unknown[i + 15] = $isunknown(dut.rst_sync_n);
        for (int c = 0; c < CHECKS; c++) begin
            if (unknown[c]) begin
                x_samples[c]++;
            end
        end
    endtask

    // The forwarded clocks must also run
    int tsv_edges [4];

    for (genvar g = 0; g < 4; g++) begin : g_forwarded
        always @(posedge tsv_out[g]) begin
            if (edge_count > SETTLED) begin
                tsv_edges[g]++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reset lengths
    // ------------------------------------------------------------------------

    // Edges are counted from the first edge after the pin rises, and the
    // result is the first edge at which the watched output is high again
    // after it has been seen low.
    function automatic logic watched(bit link);
        return link ? dg0_link_ready : host0_req_ready;
    endfunction

    // Rows: rst_n to host ready, rst_n to link_ready, rst_tsv_n, rst_mgt_n
    int    lengths [4][2];
    string pin_names [3] = '{"rst_n    ", "rst_tsv_n", "rst_mgt_n"};

    task automatic record(int row, int value);
        if (value < lengths[row][0]) begin
            lengths[row][0] = value;
        end
        if (value > lengths[row][1]) begin
            lengths[row][1] = value;
        end
    endtask

    task automatic set_pin(int pin, logic value);
        if (pin == 0) begin
            rst_n = value;
        end else if (pin == 1) begin
            rst_tsv_n = value;
        end else begin
            rst_mgt_n = value;
        end
    endtask

    task automatic pulse(int pin, int low_cycles, int delay, bit link);
        int  count;
        int  ready_edge;
        bit  dropped;
        repeat (delay) begin
            @(posedge ck_core);
        end
        #300;
        set_pin(pin, 1'b0);
        dropped = 1'b0;
        repeat (low_cycles) begin
            @(negedge ck_core);
            dropped = dropped | (watched(link) === 1'b0);
        end
        @(posedge ck_core);
        #300;
        set_pin(pin, 1'b1);
        count      = 0;
        ready_edge = -1;
        while (ready_edge < 0 && count < 64) begin
            @(negedge ck_core);
            count++;
            if (watched(link) === 1'b0) begin
                dropped = 1'b1;
            end else if (dropped && watched(link) === 1'b1) begin
                ready_edge = count;
            end
        end
        record((pin == 0) ? int'(link) : pin + 1, ready_edge);
        $display("%s low %2d cycles, offset %0d: %s high at edge %0d after release",
                 pin_names[pin], low_cycles, delay, link ? "dg0_link_ready" : "host0_req_ready", ready_edge);
        repeat (24) begin
            @(posedge ck_core);
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    initial begin
        int i;
        i = 0;
        for (int p = 0; p < 4; p++) begin
            names[i]     = $sformatf("host%0d_req_ready", p);
            names[i + 1] = $sformatf("host%0d_rsp_valid", p);
            names[i + 2] = $sformatf("host%0d_rsp_data/tag/last", p);
            i = i + PORT_CHECKS;
        end
        for (int g = 0; g < 4; g++) begin
            names[i]     = $sformatf("dg%0d_cmd_valid, dg%0d_cmd", g, g);
            names[i + 1] = $sformatf("dg%0d_wdata_valid, dg%0d_wdata", g, g);
            names[i + 2] = $sformatf("dg%0d_rdata_credit", g);
            names[i + 3] = $sformatf("dg%0d_link_ready", g);
            names[i + 4] = $sformatf("ck_tsv_out%0d", g);
            names[i + 5] = $sformatf("ck_tsv_out%0d running", g);
            i = i + GROUP_CHECKS;
        end
        names[i]      = "scan_out";
        names[i + 1]  = "pass_east";
        names[i + 2]  = "(inner) clk_root";
        names[i + 3]  = "(inner) tsv_next_early";
        names[i + 4]  = "(inner) mgt_next_early";
        names[i + 5]  = "(inner) output_hold";
        names[i + 6]  = "(inner) core_reset";
        names[i + 7]  = "(inner) tsv_reset";
        names[i + 8]  = "(inner) mgt_reset";
        names[i + 9]  = "(inner) map_reset";
        names[i + 10] = "(inner) host_hold";
        names[i + 11] = "(inner) tsv_quiesce";
        names[i + 12] = "(inner) reset_done";
        names[i + 13] = "(inner) config, balance, tables";
        names[i + 14] = "(inner) window, share, count";
        names[i + 15] = "(inner) rst_sync_n";
        for (int c = 0; c < CHECKS; c++) begin
            x_samples[c] = 0;
        end
        for (int g = 0; g < 4; g++) begin
            tsv_edges[g] = 0;
        end
        for (int row = 0; row < 4; row++) begin
            lengths[row][0] = 1000;
            lengths[row][1] = -1;
        end
        edge_count      = 0;
        powerup_unknown = 0;

        // Every register and every undriven input starts unknown
        drive_idle_inputs();
        pass_west = {9{32'h5A3C_96E1}};
        scan_in   = '0;
        scan_clk  = 1'b0;
        scan_mode = 1'b0;
        scan_en   = 1'b0;
        rst_tsv_n = 1'b1;
        rst_mgt_n = 1'b1;
        rst_n     = 1'b0;
        #1;
        sample();
        for (int c = 0; c < CHECKS; c++) begin
            powerup_unknown += unknown[c];
            x_samples[c] = 0;
        end
        repeat (8) begin
            @(posedge ck_core);
        end
        #300;
        rst_n = 1'b1;
        repeat (SETTLED) begin
            @(posedge ck_core);
        end

        // Each reset alone at the minimum and a longer length, released at
        // four phases of the divider
        for (int pin = 0; pin < 3; pin++) begin
            for (int delay = 0; delay < 4; delay++) begin
                pulse(pin, 4, delay, pin == 1);
                pulse(pin, 20, delay, pin == 1);
                if (pin == 0) begin
                    pulse(pin, 4, delay, 1'b1);
                end
            end
        end
        repeat (16) begin
            @(posedge ck_core);
        end
        report();
        $finish;
    end

    // Judged on both phases of every core cycle once the first reset is done
    always @(posedge ck_core) begin
        edge_count++;
        if (edge_count > SETTLED + 8) begin
            #100;
            sample();
        end
    end

    always @(negedge ck_core) begin
        if (edge_count > SETTLED + 8) begin
            #100;
            sample();
        end
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    function automatic string padded(string text, int width);
        string result;
        result = text;
        while (result.len() < width) begin
            result = {result, " "};
        end
        return result;
    endfunction

    task automatic report();
        int bad;
        int i;
        bad = 0;
        i = 4 * PORT_CHECKS;
        for (int g = 0; g < 4; g++) begin
            if (tsv_edges[g] < 100) begin
                x_samples[i + g * GROUP_CHECKS + 5]++;
            end
        end
        $display("");
        $display("output                               unknown samples  result");
        for (int c = 0; c < CHECKS; c++) begin
            $display("%s %15d  %s", padded(names[c], 36), x_samples[c], (x_samples[c] == 0) ? "ok" : "UNKNOWN");
            if (x_samples[c] != 0) begin
                bad++;
            end
        end
        $display("");
        $display("reset      measured at           edges after the pin rises (min, max)");
        $display("rst_n      host0_req_ready high  %2d %2d", lengths[0][0], lengths[0][1]);
        $display("rst_n      dg0_link_ready high   %2d %2d", lengths[1][0], lengths[1][1]);
        $display("rst_tsv_n  dg0_link_ready high   %2d %2d", lengths[2][0], lengths[2][1]);
        $display("rst_mgt_n  host0_req_ready high  %2d %2d", lengths[3][0], lengths[3][1]);
        $display("");
        if (bad == 0) begin
            $display("FOUR STATE PASS (%0d checks from %0d edges on, %0d unknown at power-up)", CHECKS,
                     SETTLED + 8, powerup_unknown);
        end else begin
            $display("FOUR STATE FAIL (%0d checks unknown, %0d unknown at power-up)", bad, powerup_unknown);
        end
    endtask

endmodule
