// ============================================================================
// scan_shift_tb.sv : flush of every scan chain of a netlist
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

    localparam int SCAN_PERIOD = 4000;
    localparam int MARGIN      = 16;

    // CHAINS, LONGEST, LENGTH and INVERTS, traced from the netlist
    `include "chains.svh"

    localparam int HALF   = LONGEST + MARGIN;
    localparam int SHIFTS = 2 * HALF + LONGEST;

    logic              ck_core;
    logic              scan_clk;
    logic              rst_n;
    logic              rst_tsv_n;
    logic              rst_mgt_n;
    logic              scan_mode;
    logic              scan_en;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    xbar_slice dut (
        .ck_core   (ck_core),
        .scan_clk  (scan_clk),
        .rst_n     (rst_n),
        .rst_tsv_n (rst_tsv_n),
        .rst_mgt_n (rst_mgt_n),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    // Each chain gets its own pseudo-random stream for HALF shifts and then
    // its complement, so every register passes both values and a chain that
    // is swapped, shorted to another or off by one register is caught.
    logic [CHAINS-1:0] pattern [SHIFTS];

    initial begin
        logic [31:0] state [CHAINS];
        for (int chain = 0; chain < CHAINS; chain++)
            state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
        for (int shift = 0; shift < SHIFTS; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shift < HALF) begin
                    state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
                    pattern[shift][chain] = state[chain][0];
                end else if (shift < 2 * HALF) begin
                    pattern[shift][chain] = ~pattern[shift - HALF][chain];
                end else begin
                    pattern[shift][chain] = pattern[shift - 2 * HALF][chain];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    logic [CHAINS-1:0] history [SHIFTS];
    int errors [CHAINS];
    int first_error [CHAINS];
    int checked;

    initial begin
        ck_core   = 1'b0;
        scan_clk  = 1'b0;
        rst_n     = 1'b1;
        rst_tsv_n = 1'b1;
        rst_mgt_n = 1'b1;
        scan_mode = 1'b1;
        scan_en   = 1'b1;
        scan_in   = '0;
        checked   = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors[chain] = 0;
            first_error[chain] = -1;
        end
        #(SCAN_PERIOD);

        // Inputs change after the falling edge and outputs are sampled just
        // before the next rising edge, so shift k shows the bit that entered
        // LENGTH shifts earlier.
        for (int shift = 0; shift < SHIFTS; shift++) begin
            scan_in = pattern[shift];
            #(SCAN_PERIOD / 2 - 10);
            history[shift] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shift >= LENGTH[chain]) begin
                    checked++;
                    if (scan_out[chain] !== (pattern[shift - LENGTH[chain]][chain] ^ INVERTS[chain])) begin
                        errors[chain]++;
                        if (first_error[chain] < 0)
                            first_error[chain] = shift;
                    end
                end
            end
            #10;
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2);
            scan_clk = 1'b0;
        end

        report();
        $finish;
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    // A failing chain is searched for the delay and polarity that it shows,
    // which tells a break from a wrong length or a lost inversion.
    function automatic string observed(int chain);
        for (int delay = 0; delay <= LONGEST + MARGIN; delay++) begin
            for (int invert = 0; invert < 2; invert++) begin
                bit match = 1'b1;
                for (int shift = delay; shift < SHIFTS && match; shift++)
                    match = history[shift][chain] === (pattern[shift - delay][chain] ^ invert[0]);
                if (match)
                    return $sformatf("delay %0d%s", delay, invert ? ", inverted" : "");
            end
        end
        return "no delay matches";
    endfunction

    task automatic report();
        int failed = 0;
        $display("chain  length  polarity   errors  first  observed");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%5d  %6d  %s  %6d  %5d  %s", chain, LENGTH[chain],
                     INVERTS[chain] ? "inverting" : "direct   ", errors[chain], first_error[chain],
                     errors[chain] ? observed(chain) : "as traced");
            if (errors[chain])
                failed++;
        end
        if (failed == 0 && checked > 0)
            $display("SCAN SHIFT PASS: %0d chains, %0d shifts, %0d bits checked", CHAINS, SHIFTS, checked);
        else
            $display("SCAN SHIFT FAIL: %0d of %0d chains wrong", failed, CHAINS);
    endtask

endmodule
